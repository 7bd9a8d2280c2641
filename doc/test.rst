Test access
===========

The queue is tested in two ways. An IEEE 1149.1 TAP on ``tap_tck`` starts
the March C- memory BIST of the nine register-file macros
(``u_bank0.u_ram`` to ``u_bank8.u_ram``) and reads back its result. The
logic is covered by 24 scan chains, which are stitched in the layout and
shifted at 10 ns from the scan ports. The TAP and the BIST run with
``scan_mode`` and ``scan_en`` low, and the queue takes no traffic while
``bist_run`` is high.

The TAP, its instructions and the BIST behaviour are defined in the
Interface specification, section Memory BIST and TAP. The tables below
repeat the codes and layouts so that a pattern can be read against them.

TAP
---

The TAP has a 4-bit instruction register and four data registers
(identification, BIST control, BIST status and bypass), which share one
64-bit shift register. Data enter at ``tap_tdi`` and leave at
``tap_tdo`` least significant bit first. TMS and TDI are sampled on the
rising edge of ``tap_tck`` and ``tap_tdo`` changes on the falling edge, as
do the instruction and ``bist_run`` in the update states.

- ``tap_trst_n`` clears the TAP asynchronously, together with ``bist_run``
  and the BIST done bit and results.
- Five TCK cycles with TMS high reach Test-Logic-Reset from any state. That
  selects IDCODE and clears ``bist_run``, but keeps done and the results.
- ``tap_tdo`` is driven 0, not released, outside Shift-IR and Shift-DR. A
  chip-level TAP that chains this one must select its TDO.
- There is no boundary-scan register. EXTEST, SAMPLE and PRELOAD are not
  decoded and select the bypass register like every other unused code.

Instructions
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Length
     - Capture-DR loads
   * - ``IDCODE``
     - 0b0001, selected by reset
     - identification
     - 32
     - 0x10051001
   * - ``BIST_CTRL``
     - 0b1000
     - BIST control
     - 1
     - the present ``bist_run``
   * - ``BIST_STATUS``
     - 0b1001
     - BIST status
     - 64
     - the status word, all zero while done is 0
   * - ``BYPASS``
     - 0b1111 and every other code
     - bypass
     - 1
     - 0

Capture-IR loads 0b0101 into the instruction register, so the first four
TDO bits of every IR scan are 1, 0, 1, 0.

Data registers
~~~~~~~~~~~~~~

Identification (32 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0x0051
   * - 11:1
     - manufacturer
     - 0x000
   * - 0
     - fixed
     - 1

BIST control (1 bit):

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Update-DR
   * - 0
     - ``bist_run``
     - A rising level starts a run. A falling level before done aborts the
       run and done stays 0. After done it leaves done and the results set.

Because Capture-DR loads the present ``bist_run``, every scan of this
register reads the level back and writes a new one. A scan that is only
meant to read it must shift the same value back in.

BIST status (64 bits, read only):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done
   * - 9:1
     - fail, bank b at bit 1+b
   * - 63:10
     - first failing row of bank b at bits 10+6b+5 to 10+6b

Bank 8 is the side bank. The fail bits and rows read as zero while done is
0, and the row of a passing bank reads zero.

BIST run
--------

``bist_run`` crosses into ``clk`` through a two-flop synchronizer. Its
rising level clears done and the results, clears the queue and starts
March C- on all nine banks in parallel, one operation in every ``clk``
cycle. The core reset must be released and ``clk`` running. A core reset
during the run aborts it, and the run starts again once the reset ends,
because no run has completed since ``bist_run`` rose.

A run is 7 backgrounds x 10 operations x 64 rows = 4,480 operations, 4.98 us
at 1.111 ns. With the two synchronizer edges, the start and the two edges
that record the last read, done rises about 4,485 ``clk`` cycles after
``bist_run``. Done returns to ``tap_tck`` through two more flops and is
seen by the first Capture-DR after them.

The shortest wait was found by playing patterns whose status capture
comes 126 and 127 TCK cycles after the Update-DR that sets ``bist_run``,
counted from the Update-DR state to the Capture-DR state of the pattern,
on the RTL and on the routed netlist ``build/pnr/final.v``. At 126 cycles
done reads 0, and at 127 the whole status reads as expected, on both. With
``clk`` at 1.111 ns, 127 cycles are 127.5 TCK periods from the falling edge
that sets ``bist_run`` to the rising edge that captures, 5.10 us, 2% above
the run itself. The pattern waits 160 cycles
(6.40 us). By the same count it holds for a core clock period up to about
1.40 ns (710 MHz), with one TCK cycle allowed for the synchronizer. That
limit is derived and has not been simulated.

Sequence
~~~~~~~~

Every scan starts and ends in Run-Test/Idle. A DR scan takes the register
length plus 5 TCK cycles and an IR scan takes 10.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 14 26

   * - Step
     - TAP operation
     - TCK cycles
     - Pattern cycles
     - Expected TDO
   * - reset
     - TMS high for 5 cycles, then Run-Test/Idle
     - 6
     - 0 to 5
     - X for the first five, then 0
   * - identify
     - DR scan of ``IDCODE``
     - 37
     - 6 to 42
     - 0x10051001
   * - select control
     - IR scan of ``BIST_CTRL``
     - 10
     - 43 to 52
     - 0b0101
   * - request
     - DR scan of 1
     - 6
     - 53 to 58
     - 0, the level before
   * - confirm
     - DR scan of 1
     - 6
     - 59 to 64
     - 1
   * - select status
     - IR scan of ``BIST_STATUS``
     - 10
     - 65 to 74
     - 0b0101
   * - busy read
     - DR scan of the status
     - 69
     - 75 to 143
     - 0
   * - wait
     - Run-Test/Idle
     - 72
     - 144 to 215
     - 0
   * - result read
     - DR scan of the status
     - 69
     - 216 to 284
     - the status, 0x1 when every bank passes
   * - release
     - IR scan of ``BIST_CTRL``, DR scan of 0
     - 16
     - 285 to 300
     - 0b0101, then 1
   * - kept read
     - IR scan of ``BIST_STATUS``, DR scan
     - 79
     - 301 to 379
     - 0b0101, then the same status
   * - end
     - Run-Test/Idle
     - 1
     - 380
     - 0

The Update-DR of the request is cycle 58 and the Capture-DR of the result
read is cycle 218. The whole pattern is 381 cycles, 15.24 us at 40 ns.
Outside the shift states the expected TDO is 0, as the TAP drives it.

Reading the result
------------------

The result read shifts the status word out with bit i in its i-th Shift-DR
cycle, which is cycle 219 + i of the pattern. A run passes when the status
is 0x1, that is done set and no fail bit. A done bit of 0 at the result
read means that the run has not finished. Then ``clk`` is stopped or too
slow for the wait, the core is held in reset, or ``bist_run`` never rose.

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro
     - Fail bit
     - Fail cycle
     - Row bits
     - Row cycles, low bit first
   * - 0
     - ``u_bank0.u_ram``
     - 1
     - 220
     - 15:10
     - 229 to 234
   * - 1
     - ``u_bank1.u_ram``
     - 2
     - 221
     - 21:16
     - 235 to 240
   * - 2
     - ``u_bank2.u_ram``
     - 3
     - 222
     - 27:22
     - 241 to 246
   * - 3
     - ``u_bank3.u_ram``
     - 4
     - 223
     - 33:28
     - 247 to 252
   * - 4
     - ``u_bank4.u_ram``
     - 5
     - 224
     - 39:34
     - 253 to 258
   * - 5
     - ``u_bank5.u_ram``
     - 6
     - 225
     - 45:40
     - 259 to 264
   * - 6
     - ``u_bank6.u_ram``
     - 7
     - 226
     - 51:46
     - 265 to 270
   * - 7
     - ``u_bank7.u_ram``
     - 8
     - 227
     - 57:52
     - 271 to 276
   * - 8
     - ``u_bank8.u_ram``, side bank
     - 9
     - 228
     - 63:58
     - 277 to 282

The row is that of the first failing read in time, not the lowest failing
row. In the two descending elements it is therefore the highest failing
row of that element. A stuck bit fails first at its own row in the solid
background. A bridge between two bits of a word reads as their AND, so it
is unseen in the solid background and fails at its first row (row 0 for a
bridge in every row) of the first alternating one. A coupling fault from a
lower row to a higher one is first seen in the last element, at the
higher row. A row of 0 means row 0 when the fail bit is set and
nothing when it is clear.

The kept read, after ``bist_run`` is cleared, must return the same word,
since done and the results stay until the next run or a TAP reset.

Pattern file
------------

``scripts/bist_pattern.py`` builds the sequence above from a model of the
TAP controller and writes it with one line for each TCK cycle. Make writes
it to ``build/own/mbist.pat`` for the gate-level BIST check. Its options
set the expected status (``--status``) and the wait, as the TCK cycles from
the request's Update-DR to the result's Capture-DR (``--run-cycles``,
160 by default).

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - cycle
     - TCK cycle, from 0
   * - tms, tdi
     - applied while ``tap_tck`` is low
   * - tdo
     - 0, 1 or X, compared just before the rising edge, X not compared
   * - state
     - TAP state during the cycle, ``reset`` before the state is known
   * - read
     - name of the register read that the bit belongs to, or ``-``
   * - bit
     - bit of that register, or ``-``

The pattern needs no TRST. In simulation the TAP starts unknown, so the
bench pulses ``tap_trst_n``, ``rst_n`` and ``apb_presetn`` before the first
cycle. The bench ``tests/mbist_tap_tb.sv`` plays the file as it is and
reports each register read as a word.

Gate-level check
~~~~~~~~~~~~~~~~

``make check-mbist-gates`` plays the pattern on the routed netlist in three
runs. The clean run plays the file unchanged. Each fault run plants faults
in the bank model and plays a copy in which only the expected TDO of the
result and kept reads differs, in the bits that its faults set. Results of
``make check-mbist-gates`` on ``build/pnr/final.v`` of the release build
(run record Release 1.0):

.. list-table::
   :header-rows: 1

   * - Run
     - Faults
     - Status read
     - Changed TDO bits
   * - ``clean``
     - none
     - 0x1
     - 0
   * - ``stuck1_bridge_side_couple``
     - bank 5 row 37 bit 12 stuck at 1, bank 8 bits 40 and 41 bridged in
       row 50, bank 2 bit 7 of row 45 set by a falling write of row 20
     - 0xc80025000b400249
     - 26
   * - ``stuck0_bridge_slot_couple``
     - bank 0 row 63 bit 63 stuck at 0, bank 3 bits 0 and 1 bridged in
       every row, bank 7 bit 62 of row 6 set by a falling write of row 5
     - 0x6000000000fd13
     - 22

The coupling faults fail first in the last March element (r0, up), where
two reads follow each other, so the first failing row shows whether the
row is recorded on the right edge.

The pattern has not been run on a tester, and the core clock has been
simulated at 1.111 ns only.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - shift
     - 1
     - 1
     - ``clk`` and ``apb_pclk`` at 10 ns, in phase from one tester clock
   * - capture
     - 1
     - 0
     - ``clk`` at 1.111 ns, ``apb_pclk`` at 10 ns

``scan_mode`` is static for a whole test. It makes every reset
synchronizer pass its raw port through, so the tester drives ``rst_n`` and
``apb_presetn`` directly. ``scan_en`` selects the scan input of every scan
flop, turns on every clock gate through its test enable and holds the bank
write and read enables off, so a shift never writes a macro. The TAP flops,
the synchronizer stages and the macros are not on the chains. The macros
are covered by the BIST.

In capture (``scan_mode`` high, ``scan_en`` low) the block works as in
function mode, with ``rst_n``, ``apb_presetn`` and the copy of
``tap_trst_n`` in ``clk`` acting without their synchronizers. To return to
function mode, assert the three resets, set ``scan_mode`` to 0 and release
them as at power-up.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
     - Shift timing (``clk`` at 10 ns)
   * - ``scan_mode``
     - 1
     - test mode
     - static
   * - ``scan_en``
     - 1
     - shift enable
     - 4 ns input delay
   * - ``scan_in``
     - 24
     - chain c starts at ``scan_in[c]``
     - 4 ns input delay
   * - ``scan_out``
     - 24
     - chain c ends at ``scan_out[c]``
     - 4 ns output delay

Chains
~~~~~~

The figures below come from the chain file that the chain stitch stage
writes, committed as ``signoff/uoq_scan_chains.txt`` for the 900 MHz
layout of release 1.5, and the two tables are written from it by
``scripts/chain_summary.py``. The stage's log gives the same totals: 24
chains, 6,940 flops, lengths 289 to 290, 11 lockup latches and 264 scan
enable buffers.

Every scan flop is an ``SDFH`` with only an inverted output, so a chain of
an odd number of flops returns its input inverted at ``scan_out``. Lockup
latches add no shift cycle. One load, overlapped with the unload of the
last pattern, takes 290 cycles, 2.90 us at 10 ns.

======  =====  ===============  ==========================
Chain   Flops  Lockup latches   ``scan_out`` against input
======  =====  ===============  ==========================
0       290    0                same
1       290    0                same
2       290    0                same
3       290    0                same
4       289    0                inverted
5       289    1                inverted
6       289    1                inverted
7       289    1                inverted
8       289    1                inverted
9       289    2                inverted
10      289    0                inverted
11      289    0                inverted
12      289    0                inverted
13      289    0                inverted
14      289    0                inverted
15      289    0                inverted
16      289    0                inverted
17      289    1                inverted
18      289    1                inverted
19      289    0                inverted
20      289    2                inverted
21      289    1                inverted
22      289    0                inverted
23      289    0                inverted
======  =====  ===============  ==========================

The 36 ``apb_pclk`` flops (APB read data, error, fusion enables and
snapshot request) sit at the heads of chains 5 to 9. Each of those chains
has a ``DLLx1`` lockup latch on ``apb_pclk`` where it passes to the ``clk``
flops. The other six latches are on ``clk`` and sit where a hop is longer
than 40 um, which the stitch takes as a change of clock branch. A latch is
clocked by the flop before it.

======  ============================  ===========  =========================
Chain   Position (elements from 0)    Clock        Reason
======  ============================  ===========  =========================
5       6                             apb_pclk     ``apb_pclk`` to ``clk``
6       3                             apb_pclk     ``apb_pclk`` to ``clk``
7       10                            apb_pclk     ``apb_pclk`` to ``clk``
8       14                            apb_pclk     ``apb_pclk`` to ``clk``
9       3                             apb_pclk     ``apb_pclk`` to ``clk``
9       138                           clk          long hop
17      206                           clk          long hop
18      208                           clk          long hop
20      106, 195                      clk          long hop
21      79                            clk          long hop
======  ============================  ===========  =========================

Hold and skew in shift, lockup latches included, are judged by sign-off
timing in the shift mode. The gate-level shift check holds every chain to
the flop count and polarity above.
