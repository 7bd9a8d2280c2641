Interface specification
=======================

Osakaite-UOQ accepts groups of eight 64-bit micro-ops from decode, keeps
them in nine 64x64 two-port register-file macros, fuses dependent
compare-and-branch and address-forming pairs into 96-bit micro-ops, and
sends packed groups of up to eight micro-ops to rename. A 600-bit fill bus
of the fetch unit passes through the block in two register stages. This
document defines everything that can be seen at the ports and registers,
and is the reference for the testbench and the reference model.

All signals are active high unless the name ends in ``_n``. A transfer on
a valid/ready interface happens on a rising edge of ``clk`` at which both
valid and ready are high. Decode may change or withdraw a group that has
not been transferred.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, asserted low, asynchronous assertion
   * - ``dec_valid``
     - in
     - 1
     - ``clk``
     - decode offers a group
   * - ``dec_ready``
     - out
     - 1
     - ``clk``
     - queue takes a group; driven from a register
   * - ``dec_uop``
     - in
     - 512
     - ``clk``
     - slot s is ``dec_uop[64*s+63:64*s]``, slot 0 oldest
   * - ``dec_side``
     - in
     - 64
     - ``clk``
     - side field of slot s is ``dec_side[8*s+7:8*s]``
   * - ``ren_valid``
     - out
     - 1
     - ``clk``
     - a rename group is offered; driven from a register
   * - ``ren_ready``
     - in
     - 1
     - ``clk``
     - rename takes the group
   * - ``ren_uop``
     - out
     - 768
     - ``clk``
     - rename slot k is ``ren_uop[96*k+95:96*k]``, slot 0 oldest
   * - ``ren_side``
     - out
     - 64
     - ``clk``
     - side field of rename slot k is ``ren_side[8*k+7:8*k]``
   * - ``fill_in``
     - in
     - 600
     - ``clk``
     - fill bus from the L2 side
   * - ``fill_out``
     - out
     - 600
     - ``clk``
     - fill bus to the instruction cache, ``fill_in`` two cycles later
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, asserted low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - access error
   * - ``tap_tck``
     - in
     - 1
     -
     - test clock, 40 ns, asynchronous to the other clocks
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - TAP reset, asserted low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - ``tap_tck``
     - sampled on the rising edge of ``tap_tck``
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck``
     - changes on the falling edge of ``tap_tck``
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in the scan test modes
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 1 while the chains shift
   * - ``scan_in``
     - in
     - 24
     - ``clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 24
     - ``clk``
     - chain outputs; tied low in the RTL and stitched in the layout

Port timing
~~~~~~~~~~~

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with
10 fF. Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``dec_*``
     - ``clk``
     - 440 ps
     - 440 ps
   * - ``ren_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``fill_in``, ``fill_out``
     - ``clk``
     - 555 ps
     - 555 ps
   * - ``apb_*``
     - ``apb_pclk``
     - 4 ns
     - 4 ns
   * - ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - ``tap_tck`` rising
     - 10 ns
     -
   * - ``tap_tdo``
     - ``tap_tck`` falling
     -
     - 10 ns
   * - ``scan_in``, ``scan_en``
     - ``clk`` in shift mode (10 ns)
     - 4 ns
     -
   * - ``scan_out``
     - ``clk`` in shift mode (10 ns)
     -
     - 4 ns
   * - ``scan_in``
     - ``clk`` in the other modes (1.111 ns)
     - 444 ps
     -
   * - ``scan_out``
     - ``clk`` in the other modes (1.111 ns)
     -
     - 444 ps

``rst_n`` and ``apb_presetn`` are asynchronous and enter through reset
synchronizers. ``tap_trst_n`` clears the TAP asynchronously and is timed
for recovery and removal against ``tap_tck``. ``scan_mode`` is static in
every mode.

Micro-op and side fields
------------------------

Decode micro-op fields (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - destination register
   * - 11:6
     - source register 1
   * - 17:12
     - source register 2
   * - 31:18
     - opcode
   * - 63:32
     - immediate

Decode side field (8 bits per slot):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 3:1
     - fusion class (table below)
   * - 4
     - branch marker
   * - 6:5
     - tag, carried to rename unchanged
   * - 7
     - reserved; stored with the row and otherwise ignored

Fusion classes:

.. list-table::
   :header-rows: 1

   * - Code
     - Class
     - Pair kind
   * - 0
     - none
     -
   * - 1
     - compare head
     - compare-and-branch
   * - 2
     - branch tail
     - compare-and-branch
   * - 3
     - address head
     - address-forming
   * - 4
     - memory tail
     - address-forming
   * - 5 to 7
     - none (reserved)
     -

Rename micro-op (96 bits). An unfused micro-op is sent as bits 63:0 with
bits 95:64 zero. A fused pair is sent as:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - head micro-op, unchanged
   * - 69:64
     - tail destination register
   * - 75:70
     - tail source that the head does not feed
   * - 76
     - operand position: 0 when the head feeds source 1 of the tail, 1 when
       it feeds source 2 only
   * - 83:77
     - tail opcode bits 6:0
   * - 95:84
     - tail immediate bits 11:0

When the head's destination equals both tail sources, position 0 is used
and bits 75:70 carry source 2 of the tail.

Rename side field (8 bits per slot):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 3:1
     - fusion class of the micro-op, of the head for a fused pair
   * - 4
     - branch marker, the OR of both markers for a fused pair
   * - 5
     - fused
   * - 7:6
     - tag of the micro-op, of the head for a fused pair

A slot that is not valid is sent as all zeros, micro-op and side field.

Normal operation
----------------

Program order
~~~~~~~~~~~~~

Groups are in program order in the order in which decode transfers them,
and within a group slot 0 is the oldest. Slots whose valid bit is 0 are
dropped. A group in which no slot is valid is accepted and sends nothing.
Rename receives the valid micro-ops in program order, fused pairs in the
place of their head, with rename slots filled from slot 0 without gaps. A
rename group holds between one and eight micro-ops (``ren_valid`` is never
high with no valid slot).

Fusion
~~~~~~

Two valid micro-ops are adjacent when no valid micro-op lies between them
in program order, within a group or across the boundary between two
groups. An adjacent pair (H, T) is fusible when:

- H is a compare head and T a branch tail, with compare-and-branch fusion
  enabled, or H is an address head and T a memory tail, with address
  fusion enabled, and
- the destination register of H equals source register 1 or source
  register 2 of T.

Pairs are chosen greedily from the oldest micro-op: walking in program
order, a micro-op that is not already the tail of a chosen pair forms a
pair with its successor when the two are fusible. A micro-op belongs to
one pair at most.

A pair forms only when both micro-ops are held in the queue's fusion
window in the same cycle. Both micro-ops of a group always meet there, so
every fusible pair inside one group is fused. A pair across a group
boundary is fused whenever the group of the tail has reached the staging
register before the head is sent. When the head is the newest micro-op in
the window and the staging register holds the tail, the head is held for
one cycle so that the two fuse. When the staging register is empty the head
is sent unfused, so that no micro-op waits for a successor that has not
arrived. This happens only after a cycle without a decode transfer or with
a transfer of a group in which no slot is valid, or when the queue has just
emptied. With ``dec_valid`` and ``ren_ready`` held high every cross-group
pair is fused unless such a group lies between its head and its tail.

A changed fusion enable reaches the queue through a synchronizer, two to
four ``clk`` cycles after the APB write completes. A pair is judged when the
row of its tail enters the fusion window. Rows that enter the window in
those cycles may follow either setting, and later rows follow the new one.
Rows already in the window keep the outcome they were given, even through
a long rename stall.

Rate and latency
~~~~~~~~~~~~~~~~

With ``ren_ready`` high the queue accepts a group every cycle and sends up
to eight micro-ops a cycle, a fused pair taking one rename slot. Decode and
rename therefore both run at eight micro-ops a cycle, whether groups pass
through the banks or bypass them.

A group that arrives at an empty queue bypasses the banks. With
``ren_ready`` high its last micro-op reaches rename at most five rising
edges after the edge that completed the decode transfer, counted to the
edge that completes the rename transfer. The normal figure is four edges,
and five when the held head of the row-boundary rule applies.

``dec_ready`` is driven from a register. It is high only while the queue
has room for the group in its input register, the group that may be
accepted in this cycle and one more, so no group is ever lost when
``dec_valid`` is held high. The 64-row store holds up to 64 groups.

The rename interface holds ``ren_uop`` and ``ren_side`` stable while
``ren_valid`` is high and ``ren_ready`` is low, and ``ren_valid`` stays high
until the transfer, unless a core reset or the BIST level discards the
group.

Fill bus
~~~~~~~~

``fill_out`` equals ``fill_in`` of two ``clk`` cycles earlier, bit for bit.
The two stages have no reset and no enable, so the bus keeps flowing
during a core reset, during memory BIST and while the queue is stalled.
Its value in the first two cycles after power-up is unknown.

APB registers
-------------

``apb_pready`` is high in every access phase while the APB domain is out
of reset, so an access waits only when its access phase begins while the
synchronized APB reset is still asserted. ``apb_prdata`` and
``apb_pslverr`` keep their values through every access cycle in which
``apb_pready`` is low, and are sampled in the cycle in which it is high.
``apb_paddr[11:2]`` selects the register.
An access to an address that is not in the table, or with
``apb_paddr[1:0]`` not zero, completes with ``apb_pslverr`` high, reads
zero and writes nothing. Writes to a read-only register are ignored
without an error. Write data bits that the table does not name are
ignored, and read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x3
     - bit 0: compare-and-branch fusion enable; bit 1: address fusion
       enable
   * - 0x004
     - ``SNAPSHOT``
     - RW
     - 0x0
     - write 1 to bit 0: take a counter snapshot; read bit 0: snapshot
       busy
   * - 0x010
     - ``UOPS_IN``
     - RO
     - 0x0
     - held count of valid micro-ops accepted from decode
   * - 0x014
     - ``RENAME_SLOTS``
     - RO
     - 0x0
     - held count of valid rename slots sent
   * - 0x018
     - ``FUSED_COMPARE``
     - RO
     - 0x0
     - held count of compare-and-branch pairs sent
   * - 0x01C
     - ``FUSED_ADDRESS``
     - RO
     - 0x0
     - held count of address-forming pairs sent
   * - 0x020
     - ``STALL_CYCLES``
     - RO
     - 0x0
     - held count of ``clk`` cycles with ``ren_valid`` high and
       ``ren_ready`` low

Counters
~~~~~~~~

The five event counters are 32 bits wide, count in ``clk`` and wrap. A
micro-op is counted into ``UOPS_IN`` at the decode transfer and into the
other counters at the rename transfer. After the queue has drained,
``UOPS_IN`` equals ``RENAME_SLOTS + FUSED_COMPARE + FUSED_ADDRESS``
(modulo 2^32). The counters are cleared by the core reset only.

APB never reads the live counters. A write of 1 to ``SNAPSHOT`` bit 0
while the snapshot is not busy starts a snapshot: all five counters are
copied in one ``clk`` cycle into holding registers, and the busy bit reads
1 until the copy has been acknowledged back in the ``apb_pclk`` domain:
busy reads 1 in every read that completes up to three ``apb_pclk`` edges
after the edge that completes the write, and 0 from the fourth edge on,
with ``clk`` at its rated period. A write while busy is ignored. With
``clk`` at its rated period, a write of 1 that completes on the second
edge after the edge that completes the starting write is ignored, and one
that completes on the third edge or later starts a new snapshot. The
counter registers return the holding registers. A counter read while the
snapshot is busy returns zero.

Memory BIST and TAP
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It is
cleared asynchronously by ``tap_trst_n`` and synchronously by five
``tap_tck`` cycles with ``tap_tms`` high (Test-Logic-Reset). In
Capture-IR the instruction register loads 0b0101. Data shift in at
``tap_tdi`` and out at ``tap_tdo`` least significant bit first. ``tap_tdo``
is 0 outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Width
   * - ``IDCODE``
     - 0b0001 (selected by reset)
     - device identification, 0x10051001
     - 32
   * - ``BIST_CTRL``
     - 0b1000
     - bit 0: ``bist_run``; Capture-DR loads its present value, Update-DR
       sets it
     - 1
   * - ``BIST_STATUS``
     - 0b1001
     - BIST status (table below), read only
     - 64
   * - ``BYPASS``
     - 0b1111 and every other code
     - bypass register, captures 0
     - 1

BIST status register:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done
   * - 9:1
     - fail, one bit for each bank; bank 8 is the side bank
   * - 63:10
     - first failing row of bank b at bits ``10+6*b+5:10+6*b``

Fail bits and rows read as zero while done is 0. The first failing row of
a passing bank reads zero.

BIST run
~~~~~~~~

``bist_run`` is a level. It is cleared by ``tap_trst_n`` and by
Test-Logic-Reset. Its synchronized copy in ``clk`` changes on the second
``clk`` edge after ``bist_run`` changes (on a falling ``tap_tck`` edge, or
with ``tap_trst_n``), so a group transferred on the first two edges after
the Update-DR that sets it is discarded, and ``dec_ready`` rises on the edge
after the copy falls. While the copy is high:

- ``dec_ready`` and ``ren_valid`` are low and the queue holds no traffic;
  everything held in the queue, including a group waiting at rename, is
  discarded when the level rises and again when it falls;
- the rising level starts a run: done, fail bits and rows are cleared, and
  March C- runs on all nine banks in parallel at the ``clk`` rate;
- a run that completes sets done, which stays set after ``bist_run`` is
  cleared;
- clearing ``bist_run`` before done aborts the run, and done stays 0.

A run applies March C- (w0; up r0, w1; up r1, w0; down r0, w1; down r1, w0;
r0) to every 64-bit word seven times, with the data backgrounds solid and
then alternating groups of 1, 2, 4, 8, 16 and 32 bits. In background n
(n = 0 to 6) the "0" word is 0 for n = 0, and for n of 1 or more has bit i
set when ``(i >> (n - 1)) & 1`` is 1. The "1" word is its complement. Every
pair of bits in a word therefore differs in at least one background, so a
bridge between two bits of a word is found as well as a stuck bit. A run
takes 7 x 10 x 64 = 4,480 operations, about 5.0 us at 900 MHz plus a few
cycles of set-up.

A read that differs from the expected word sets the bank's fail bit, and
the first such read of a bank stores its row. Done and the results are
cleared only by a new run or by the TAP reset. The TAP captures them in
the ``tap_tck`` domain when done, synchronized back, is high.

Resets
------

``rst_n``
  Clears the queue and the event counters. ``dec_ready`` and ``ren_valid``
  fall at once (combinationally from the synchronized reset) and no
  transfer happens while it is asserted. The fill bus keeps flowing. APB
  registers, the counter holding registers, the snapshot handshake, BIST
  done and results and ``bist_run`` are kept. A BIST run in progress is
  aborted by a core reset; when ``bist_run`` is still high after the core
  reset ends the run starts again from the beginning, and only if no run
  had completed since ``bist_run`` rose. A snapshot requested during a core
  reset completes and copies zeros.
``apb_presetn``
  Returns ``CTRL`` to 0x3, clears the holding registers and leaves the
  snapshot handshake idle. ``apb_pready`` is low while it is asserted.
  The queue keeps running; the fusion enables in ``clk`` follow ``CTRL``
  through the synchronizer.
``tap_trst_n``
  Clears the TAP, ``bist_run``, BIST done and results. A run in progress
  is aborted and the queue is cleared as at the end of any run.

The first transfer after a reset can happen in the first cycle in which
ready is high again: ``dec_ready`` rises within three ``clk`` edges of the
release of ``rst_n``, and ``apb_pready`` within three ``apb_pclk`` edges of
the release of ``apb_presetn``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A bank row read and written in the same cycle
     - Never happens: a row is read only after its write, and written
       again only after its read. The bank model flags it as an error.
   * - A group arrives while a bank read is in flight or the store holds
       rows
     - The group is written to the store; it bypasses the banks only when
       the store holds no row and no read is in flight, so order is kept.
   * - Head at the window's tail, tail in staging
     - The head is held one cycle and the pair fuses.
   * - Fusion enable changed during traffic
     - Either outcome for pairs whose tail row enters the window within
       four ``clk`` cycles of the write; the new setting for rows that
       enter later.
   * - Snapshot requested while busy
     - Ignored.
   * - Snapshot across a core reset
     - Completes; copies the counters as they stand (zero while in reset).
   * - Snapshot across an APB reset
     - The APB reset clears the request and holding registers; busy reads
       0 after it.
   * - ``bist_run`` set during traffic
     - The queue is cleared and stops; groups held in it are lost.
   * - ``bist_run`` cleared during a run
     - The run aborts, done stays 0, the queue is cleared and resumes.
   * - BIST status read during a run
     - Reads zero (done is 0).
   * - Core reset alone after a completed run
     - Done and results are kept and no new run starts.
   * - Core reset alone after a snapshot
     - The holding registers keep their values.
   * - Each reset alone, then an access in the first cycle after it ends
     - Accepted in the first cycle in which ready is high; ready rises
       within three edges of the port's own clock.

Scan
----

In scan shift (``scan_mode`` and ``scan_en`` high) the 24 chains shift
from ``scan_in[c]`` to ``scan_out[c]`` on ``clk``. Every register is on a
chain except the TAP registers and the synchronizer stages. The chain
order is generated from the layout. The bank write and read enables are
held off while ``scan_en`` is high.

In capture (``scan_mode`` high, ``scan_en`` low) the block works as in
function mode, with ``rst_n``, ``apb_presetn`` and the copy of
``tap_trst_n`` in ``clk`` acting without their synchronizers. To return to
function mode, assert the three resets, set ``scan_mode`` to 0 and release
them as at power-up.
