Design plan
===========

Osakaite-UOQ is the micro-op queue between decode and rename of the server
core, with one copy in each core. Decode hands it a group of eight
64-bit micro-ops each cycle. The queue keeps the groups in program order in
nine 64x64 two-port register-file macros, fuses dependent
compare-and-branch and address-forming pairs into single 96-bit micro-ops,
and packs the survivors into eight-slot rename groups. The 600-bit fill bus
of the fetch unit crosses the block in two register stages. The block is
built flat in ASAP7 for 900 MHz at the SS corner. It was estimated at about
48,000 instances, and the routed block holds 45,280 placed instances
(45,003 before the hold ECO of release 1.1) from 32,798 cells at synthesis
(see Size).

What is seen at the ports and registers is defined in the Interface
specification and is not repeated here.

Data flow
---------

A decode group is first captured in the input register. When the store
holds no row and no bank read is in flight, the group goes straight on to
staging. Otherwise it is written as one 576-bit row across the nine banks,
and the row FIFO reads the rows back in order, one per cycle.

Staging holds two rows. It drops invalid slots and forms a candidate bit
for each adjacent pair, which says that the pair could fuse. This includes
the pair formed with the newest micro-op already in the window, so the
register comparators stay outside the window's loop.

The fusion window holds ``WINDOW_DEPTH`` slots (24, the largest of the
allowed 12 to 24). Each cycle it chooses pairs greedily from the oldest
micro-op, counts the survivors, offers up to eight of them to the
compactor, drops the slots it sends and appends the staging row behind the
rest. A merge unit at each slot builds the fused format of a pair that
starts there. The compactor's prefix-sum select and crossbar put the
survivors into rename slots 0 to 7, and the rename output register, with
one skid entry, drives the port.

Around the datapath sit the APB registers, the event counters with their
snapshot handshake, an IEEE 1149.1 TAP, the March C- BIST controller for
the nine banks, and the fill pipe. The fill pipe shares only the clock with
the rest.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Contents
   * - decode input
     - ``uoq_queue``
     - input register for one group, held while the store is full, and
       ``dec_ready`` from a flop
   * - row FIFO
     - ``uoq_queue``
     - head and tail pointers, bypass decision, read issue
   * - banks (9)
     - ``uoq_bank``
     - one ``fakeregfile_64x64`` as ``u_ram``, BIST multiplexers, enables
       held off while ``scan_en`` or the core reset is high,
       ``wmask_in`` tied high, BIST compare of the read data with the
       expected word and a registered mismatch bit
   * - staging
     - ``uoq_queue``
     - two row entries, invalid-slot drop, pair candidate bits
   * - fusion window
     - ``uoq_queue``
     - ``WINDOW_DEPTH`` slots, pair selection, survivor count, head
       pointer and append
   * - merge units (``WINDOW_DEPTH`` - 1)
     - ``uoq_queue``
     - the 96-bit fused micro-op of the pair starting at each slot
   * - compactor
     - ``uoq_queue``
     - prefix-sum select and a crossbar of 36 inputs (window slots k to
       2k into rename slot k)
   * - rename output
     - ``uoq_queue``
     - output register with a one-group skid entry, ``ren_valid`` from a
       flop
   * - fill pipe
     - ``uoq_fill_pipe``
     - two stages of 600 flops, no reset, no enable
   * - APB and counters
     - ``uoq_apb_regs``, ``uoq_counters``
     - ``CTRL``, snapshot request, five 32-bit counters, holding registers
   * - TAP
     - ``uoq_tap``
     - state machine, 4-bit instruction register and the four data
       registers
   * - memory BIST
     - ``uoq_mbist``
     - March C- on the nine banks in parallel, expected word sent to the
       banks, fail bit and first failing row for each bank
   * - wrappers
     - ``uoq_clock_gate``, ``uoq_sync``, ``uoq_reset_sync``
     - clock gate on ``ICGx1_ASAP7_75t_L``, two-flop synchronizer, reset
       synchronizer with a scan-mode bypass

Pipeline
--------

Edges are counted from the ``clk`` edge that completes the decode transfer
(edge 0). A bank samples its read address on one edge and delivers the row
218 ps after it, so the row is taken into registers on the next edge.

====  ======================================  ======================================
Edge  Through the banks                       Empty queue (bypass)
====  ======================================  ======================================
0     input register                          input register
1     row written                             staging
2     read address sampled                    window
3     staging                                 output register, ``ren_valid`` high
4     window                                  rename transfer
5     output register, ``ren_valid`` high
6     rename transfer
====  ======================================  ======================================

Latency
~~~~~~~

A group that meets an empty queue takes the bypass path, and its last
micro-op reaches rename on edge 4. The row-boundary hold (see Fusion
window) can keep the newest micro-op of the group for one more cycle, which
gives 5 edges, the limit. The bypass path therefore has no room for another
register, and the compactor must get from the window to the output register
in one cycle. On the bank path a row is read at the earliest one cycle
after it is written, so no row is read and written in the same cycle.

Decode rate and the ``dec_ready`` rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dec_ready`` is a register, so it shows the store as it stood a cycle
earlier. When it is computed, three groups can still be on their way into
the store without having been counted:

- the group in the input register,
- the group transferred on the next edge under the old value of
  ``dec_ready``,
- the group that the new value lets in.

``dec_ready`` is therefore high only while at most 61 of the 64 rows are
occupied. With ``dec_valid`` held high and rename stalled, decode fills the
store to 64 rows and no group is lost.

Window and bank rate
~~~~~~~~~~~~~~~~~~~~

While rename takes a group each cycle, the window offers up to eight
survivors each cycle. A survivor occupies one or two slots, so a send frees
at least eight slots or empties the window apart from a held head. A
staging row brings at most eight valid micro-ops and always fits behind the
slots that remain, so the window takes one row per cycle.

The row FIFO issues a read when staging will have room on the next edge,
and it counts, from flops, the staging row that leaves in this cycle. A
credit that waits until it sees the entry free gives only two reads in
three cycles, or 5.33 micro-ops a cycle. With the leaving row counted, the
banks deliver one row each cycle, and the bank path also runs at eight
micro-ops a cycle. With one row written and one read in each cycle the
store count stays constant, ``dec_ready`` stays high, and decode runs at
the full rate too.

Late inputs
~~~~~~~~~~~

``ren_ready`` arrives 500 ps after the clock and ``dec_valid`` 440 ps,
which leaves 581 ps and 641 ps after the 30 ps uncertainty. Each drives only
a few clock-gate enables or the skid entry, never a wide multiplexer
select. The window offers a group whenever the skid entry is free, which is
known from flops, so the window's shift does not wait for ``ren_ready``.

Fusion window
-------------

The pair rules, the greedy choice and the row-boundary rule are defined in
the Interface specification, section Fusion. In the design they work as
follows.

- Candidate bits travel with the micro-ops from staging into the window,
  so the loop works on stored bits only.
- A possible head in the newest window slot is held for one cycle when the
  first micro-op in staging is its tail, which staging knows from its
  stored candidate bit. With staging empty the head is sent unfused.
  Cross-row pairs then fuse at full rate, and the empty-queue latency stays
  within five edges.
- A pair forms only between micro-ops that are in the window in the same
  cycle, and it does not span two rename groups.

The window loop
~~~~~~~~~~~~~~~

The loop is a one-cycle recurrence. The shift amount depends on this
cycle's selection and survivor count, and it drives the input multiplexer
of every window flop. Registering the shift select would let the window
move only every other cycle (four micro-ops a cycle), so the loop cannot be
pipelined. It runs through these steps:

1. pair selection on the stored candidate bits,
2. survivor prefix count, up to eight,
3. count of consumed slots, with the row-boundary hold,
4. one-hot shift select, combined with the state of the skid entry,
5. fan-out of the select to the slot multiplexers of all window flops.

The budget below is an estimate for ``WINDOW_DEPTH`` 16 at SS (0.63 V,
100 C) with a 1.111 ns clock. We assume 40 ps for each gate level, for a mix
of LVT and SLVT cells with a fan-out of about three and placed wire. The
kit's ``NAND2xp5`` gives 50 ps in LVT and 41 ps in SLVT at a 40 ps input
slew and 5 fF. The window flops are ``SDFHx1`` scan flops, with 85 ps from
clock to output at 4 fF and 25 ps setup. The 5% derate applies to the data
path and to the clock paths below their common point, which we take as
100 ps on each side.

.. list-table::
   :header-rows: 1
   :widths: 60 15 15

   * - Step
     - Gate levels
     - ps
   * - clock to output of a window flop
     -
     - 85
   * - pair selection over 16 candidate bits (parallel prefix)
     - 4
     - 160
   * - survivor prefix count, thermometer code to eight
     - 6
     - 240
   * - consumed count and row-boundary hold
     - 2
     - 80
   * - one-hot shift select with the skid state
     - 1
     - 40
   * - select fan-out to about 1,170 legs, at most 150 legs a copy
     - 2
     - 80
   * - slot input multiplexer, up to 17 shift legs and the append legs
     - 3
     - 120
   * - wire between steps, window about 60 um across
     -
     - 60
   * - setup of the scan flop
     -
     - 25
   * - **data path**
     -
     - **890**
   * - 5% derate on the data path
     -
     - 43
   * - setup uncertainty
     -
     - 30
   * - clock derate below the common point
     -
     - 10
   * - **total against 1,111 ps**
     -
     - **973**
   * - **margin**
     -
     - **138**

At depth 20 or 24 both prefix steps need one more level of doubling, the
slot multiplexer gains a level and the fan-out a buffer stage. We estimated
about 220 ps more, a miss of about 90 ps at depth 24, so the RTL was built
with the fallback from the start.

- Staging precomputes for each row the greedy selection for both states of
  the row's first slot (free, or paired with the previous row), and the
  window picks one of the two.
- The window keeps each micro-op in the place where it was written. Only
  the valid and tail bits move, and the payload is read through a rotation
  by a head pointer, so the shift select never drives the wide registers.

At depth 24 the loop met with 150 ps of margin in a synthesis run of the
queue alone (run record First synthesis and the window depth). In the
trial placement at that depth it is not among the five worst paths of
``clk``, whose worst slack is +138 ps at SS (run record Trial placement at
WINDOW_DEPTH 24).

The path from the window flops through selection, survivor count and the
crossbar to the output register shares the first two steps. It then needs
a destination decode and a select over 104 bits for each rename slot.
Rename slot k can only take window slots k to 2k, because every survivor
ahead of it uses one or two slots, so the select is at most 8-to-1 and the
crossbar has 36 inputs in all. We time this path together with the loop.

Memories
--------

Bank s (0 to 7) holds micro-op slot s of each row, and bank 8 holds the
eight side fields, slot s at bits 8s+7:8s. A row is one address in all nine
banks, so one write enable, write address, read enable and read address
serve the nine. ``wmask_in`` is tied high because rows and BIST words are
always written whole.

The macro is ``fakeregfile_64x64``, 8.36 x 28 um, with its 208 signal pins
on the west edge on M4 and its supply stripes on M4 across the macro. Its
blockage covers M1 to M3 and nearly all of M4, so M5 to M7 are free above
it. The kit gives one typical Liberty view (0.7 V, 25 C) with 218 ps from
clock to output and 50 ps setup and hold on each input, and no GDS or
usable model. We write a behavioural model whose pins match the LEF. Any
figure that rests on this view is an estimate, which covers timing through
the macros at SS and FF and their power (2.0 mW each, as the specification
sets).

- Hold. The 50 ps hold applies at all corners. A bank has 78 timed inputs
  (two enables, two 6-bit addresses and 64 data bits). With about five
  hold buffers on each, the nine banks need roughly 3,510 (estimate).
- Read path. With the 10% late derate that the constraints put on the
  macro, the row is at the macro's pins about 240 ps after the clock. The bypass
  select and the invalid-slot drop in staging add about eight gate levels,
  so the path takes about 700 ps of the 1,111 ps (estimate).
- The design does not read and write one row in the same cycle. The model
  returns the old contents in that case and flags it as an error.

Clocks, resets and crossings
----------------------------

Three clocks enter the block, each asynchronous to the other two:
``clk`` (1.111 ns), ``apb_pclk`` (10 ns) and ``tap_tck`` (40 ns). In shift
mode the tester drives ``clk`` and ``apb_pclk`` in phase at 10 ns. The banks
take ``clk`` on both ``wclk`` and ``rclk``. All clock gates are
``uoq_clock_gate`` instances with ``scan_en`` on the test enable.

Resets
~~~~~~

``rst_n`` and ``apb_presetn`` enter reset synchronizers that assert at once
and release on a clock edge. In scan mode the raw port drives the
synchronized reset, so the tester controls it. Registers use the
synchronized reset synchronously, so all registers except the
synchronizer stages and the TAP can be scan flops. The TAP is cleared
asynchronously by ``tap_trst_n`` with ``tap_tck`` stopped, as IEEE 1149.1
requires, and ``tap_trst_n`` is timed for recovery and removal against
``tap_tck``. The APB reset and the TAP reset also have synchronized copies
in ``clk`` for the state they own there.

While a domain is in reset its ports take nothing. ``dec_ready`` and
``ren_valid`` are gated combinationally with the synchronized core reset
and with the BIST level, and ``apb_pready`` with the synchronized APB
reset, so they fall at once.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - State
     - Core reset
     - APB reset
     - TAP reset
   * - queue (input register, pointers, staging, window, output and skid)
     - cleared
     - kept
     - cleared when it aborts a run
   * - event counters
     - cleared
     - kept
     - kept
   * - ``CTRL``
     - kept
     - 0x3
     - kept
   * - snapshot request toggle and busy (``apb_pclk``)
     - kept
     - cleared
     - kept
   * - snapshot request synchronizer, acknowledge toggle, holding
       registers (``clk``)
     - kept
     - cleared through its copy in ``clk``
     - kept
   * - ``bist_run`` and the rest of the TAP
     - kept
     - kept
     - cleared asynchronously (``bist_run`` also by Test-Logic-Reset)
   * - ``bist_run`` synchronizer, run-completed flag, done, fail bits and
       rows (``clk``)
     - kept
     - kept
     - cleared through its copy in ``clk``
   * - BIST sequencer (element, address, background)
     - returned to idle, which aborts a run
     - kept
     - returned to idle
   * - fill pipe
     - no reset
     - no reset
     - no reset

Two rules follow from the state that the core reset keeps.

- Only the reset that clears the registers behind a clock gate is ORed into
  that gate's enable. The core reset therefore stays out of the gates of
  the holding registers and the BIST results, which would otherwise open
  and load zeros.
- The snapshot request synchronizer, the acknowledge toggle and the
  run-completed flag are reset by the APB or TAP reset through its copy in
  ``clk``, not by the core reset. A core reset alone then cannot see a
  request toggle or a high ``bist_run`` as new, so it starts neither a
  snapshot nor a BIST run, and kept results survive. After a core reset
  that aborted a run, the run starts again only if none completed since
  ``bist_run`` rose.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Signal
     - From, to
     - Scheme
   * - fusion enables (``CTRL`` bits 0 and 1)
     - ``apb_pclk``, ``clk``
     - two-flop synchronizer each, quasi-static
   * - snapshot request toggle
     - ``apb_pclk``, ``clk``
     - two-flop synchronizer, change detected in ``clk``
   * - acknowledge toggle
     - ``clk``, ``apb_pclk``
     - two-flop synchronizer, busy while request and acknowledge differ
   * - holding registers (160 bits)
     - ``clk``, ``apb_pclk``
     - read only while busy is low
   * - ``bist_run``
     - ``tap_tck``, ``clk``
     - two-flop synchronizer, level
   * - done
     - ``clk``, ``tap_tck``
     - two-flop synchronizer, level
   * - fail bits and rows (63 bits)
     - ``clk``, ``tap_tck``
     - captured only while the synchronized done is high
   * - APB reset, TAP reset
     - into ``clk``
     - reset synchronizer

No edge detector spans two domains that are reset separately. A qualified
word is stable for at least one period of the receiving clock before its
qualifier arrives, because the qualifier needs that long to pass its
synchronizer. The constraints bound each crossing path to one ``clk``
period, well inside that, and take off its hold check.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.111 ns, ``apb_pclk`` 10 ns, ``tap_tck`` 40 ns
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``apb_pclk`` 10 ns from the tester, in phase,
       ``tap_tck`` 40 ns
   * - ``capture``
     - 1
     - 0
     - ``clk`` 1.111 ns, ``apb_pclk`` 10 ns, ``tap_tck`` 40 ns
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with the bank multiplexers held in BIST position
   * - ``tap``
     - 0
     - 0
     - as ``func``, with the TAP ports timed against ``tap_tck``

Scan
~~~~

- Plain flops are swapped for ``SDFH`` scan flops after the floorplan, and
  24 chains are stitched by location after a first global placement. The
  ``SDFH`` cells have only an inverted output, so the chains invert.
- The TAP flops and the synchronizer stages stay off the chains.
- The trial placement at ``WINDOW_DEPTH`` 24 had 6,863 scan flops on 24
  chains of 285 or 286 elements (run record Trial placement at
  WINDOW_DEPTH 24). Lengths stay within two flops of each other, and one
  load at 10 ns takes about 2.9 us. The frozen RTL adds the BIST compare
  flops, so the final chains are a few flops longer.
- A ``DLLx1`` lockup latch sits wherever a chain passes between ``clk`` and
  ``apb_pclk`` flops, or between distant branches of the clock tree.
- Chains ordered by location keep most hops short. A hop across the macro
  row or out of a fill column runs up to about 30 um. That helps hold, but
  it can change clock branch, and then it gets a lockup latch.
- Shift is hold-bound at the FF corner with 8 ps uncertainty. We expect
  about 1,800 hold buffers on the chains (estimate, 0.27 a flop).
- Every hold check keeps 10 ps of slack above the 8 ps uncertainty, in
  every mode and corner, because flat timing at the chip reads hold inside
  a block 4 to 6 ps worse than the block alone and the timing models may
  be a few ps optimistic. Release 1.0 met hold with 2 ps, and the hold ECO
  of release 1.1 adds the margin (run record Hold ECO of release 1.1).

Memory BIST
~~~~~~~~~~~

The controller applies March C- (w0, up r0 w1, up r1 w0, down r0 w1, down
r1 w0, r0) to all nine banks in parallel at the ``clk`` rate. It repeats the
test with the seven data backgrounds of the Interface specification,
section BIST run, so a bridge between two bits of a word is found as well
as a stuck bit.

The reads are checked in the banks. For each read the controller registers
the expected word and broadcasts it with a compare strobe. The bank
delivers the row in the cycle after the read address, its wrapper compares
the row with the expected word in that cycle and registers one mismatch
bit. The controller records the nine mismatch bits on the next edge and
keeps a fail bit and the first failing row for each bank. A read is thus
recorded two edges after it is issued, and a run ends one ``clk`` cycle
later than with the compare in the controller (done rises one edge later).

The compare moved into the wrappers because the first global route
overflowed over the middle of the macro row, where the 576 bits of read
data running to one controller met the fill bus. In the netlist the row
now carries 9 mismatch bits, the 64-bit expected word and the strobe
instead. No placement region holds a wrapper's compare at its macro,
though, and in the routed layout the compare registers sit beside the
controller, so the read data still run along the row to them. Their
timing meets (245.6 ps of setup slack at SS into ``bist_mismatch`` in the
sign-off run of the frozen design), so the placement is left free.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - operations for each address and background
     - 10
   * - operations for a run (7 x 10 x 64)
     - 4,480
   * - run time at 1.111 ns
     - 4.98 us
   * - ``bist_run`` into ``clk`` and set-up
     - under 20 cycles (estimate)
   * - done back into ``tap_tck``
     - up to 3 TCK cycles
   * - Update-DR to the first capture with done set
     - 127 TCK cycles (5.10 us), from the Update-DR state to the Capture-DR
       state of the pattern, that is 127.5 periods from the falling edge that
       sets ``bist_run`` to the rising edge that captures

The synchronized ``bist_run`` level puts the bank multiplexers in BIST
position and clears the queue when it rises and when it falls, so no
traffic is held while a run goes on.

Floorplan
---------

The block is wire-bound, so it is laid out at 46% utilization. The first
estimate, about 8,700 um2 for 48,000 cells, gave a core of 180 x 105 um.
The outline was instead fixed at RTL freeze from the trial placement at
``WINDOW_DEPTH`` 24 (run record Trial placement at WINDOW_DEPTH 24). Its
placed area already holds the scan flops and the buffers of placement
repair, which the synthesized area (6,875 um2) does not.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Value
   * - placed cells and macros of the trial
     - 7,733 um2
   * - core area at 46%
     - 16,811 um2
   * - core at 1.7:1, in whole sites and rows
     - 3,131 sites by 368 rows, 169.074 x 99.36 um (1.70:1)
   * - die, two rows (0.54 um) around the core
     - 170.154 x 100.44 um, 17,090.3 um2

Coordinates below are in um from the lower left corner of the core.

.. code-block:: text

    north    decode pins, slot s above bank s
    y 94-99.4     input register band
    y 85.8-94     fill bus band, upper part
    y 57.8-85.8   B0 B1 B2 B3 S B4 B5 B6 B7, 8.16 um pin channel west of each
    y 46-57.8     fill bus band, lower part
    y 8-46        staging, window, merge units, compactor and crossbar
    y 0-8         rename output register
    south    rename pins, slot k in the k-th eighth of the edge

    west strip x 0-10.2       ports for clk, rst_n, APB, TAP and scan,
                              fill stage 1
    east strip x 158.9-169.1  fill stage 2

Macros
~~~~~~

The nine macros sit in one row from y 57.78 to 85.78 at a pitch of 16.52 um
(306 sites), in the order ``u_bank0`` to ``u_bank3``, ``u_bank8``,
``u_bank4`` to ``u_bank7``. The side bank is in the middle because all
eight slots use it. Each macro is placed in R0, so its pin edge faces west
into an 8.16 um channel (16.52 - 8.36) that holds the hold buffers of the
macro's inputs. No region keeps the rest of a wrapper in its channel, and
the placer puts the nine BIST compare registers together beside the BIST
controller, up to 103 um from their macros (see Memory BIST). The macros span 8 x 16.52 + 8.36 = 140.55 um, and with the
channel of B0 148.72 um. This row is centred in the core, so the west and
east strips are equal, about 10.2 um each.

The macros' M4 pins sit on the 48 nm pitch of the M4 tracks, counted from
the macro's lower edge, so that edge must lie on the M4 track grid. The
row therefore stands on the first row edge at or below y 58 that is on the
grid. At the row edge above it (58.59 um from the die edge) the router
found no access to 1,456 pins.

=========  ===============  =============
Macro      Channel x (um)   Macro x (um)
=========  ===============  =============
B0         10.20            18.36
B1         26.72            34.88
B2         43.24            51.41
B3         59.77            67.93
S          76.29            84.46
B4         92.82            100.98
B5         109.34           117.50
B6         125.86           134.03
B7         142.39           150.55
=========  ===============  =============

B7 ends at x 158.91. A channel is 229 um2 and was planned for about 610
cells (the wrapper and about 390 hold buffers), about 40 um2. The wrappers
came out smaller than planned (612 cells for all nine at the first
synthesis), and the BIST compare added since then is one 64-bit comparison
and one flop for each bank. The 128 vertical data wires of a channel use
43% of the M5 and M7 tracks across its 8.16 um. The channel rows are cut
short by the macros, and each row segment gets a tap cell at either end.

Along the row the BIST controller sends the addresses, enables and write
data to all nine banks. For the compare it sends the 64-bit expected word
and a compare strobe and gets back one mismatch bit from each bank, 74
wires in place of the 576 bits of read data that it took before (see
Memory BIST).

Pins
~~~~

Pins are on M5 and M7 on the north and south edges and on M4 and M6 on the
west and east edges. Signals route on M1 to M7. The LEF pitches are 48 nm on
M4 and M5 and 64 nm on M6 and M7. Edge lengths are those of the core.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 10 20 20

   * - Edge
     - Length
     - Ports
     - Pins
     - Tracks (both layers)
     - Use
   * - north
     - 169.07 um
     - decode
     - 578
     - 3,522 + 2,641
     - 9%
   * - south
     - 169.07 um
     - rename
     - 834
     - 3,522 + 2,641
     - 14%
   * - west
     - 99.36 um
     - ``fill_in``, clock, resets, APB, TAP, scan
     - 740
     - 2,070 + 1,552
     - 20%
   * - east
     - 99.36 um
     - ``fill_out``
     - 600
     - 2,070 + 1,552
     - 17%

The local density decides more than the totals do.

- On the north edge the 72 pins of slot s sit over the 16.52 um of bank s,
  one pin every 0.23 um (4.8 M5 tracks). ``dec_valid`` and ``dec_ready``
  sit over the side bank.
- On the south edge the 104 pins of rename slot k sit in its 21.13 um
  eighth, one pin every 0.20 um (4.2 M5 tracks).
- On the west and east edges the 600 fill pins are spread over y 46 to 94,
  alternating M4 and M6, one pin every 0.16 um on each layer (3.3 M4 or
  2.5 M6 tracks). That is 34% of the edge tracks in the stretch. Bit i of
  ``fill_in`` is at the height of bit i of ``fill_out``.
- The other 140 west pins share the remaining 51.4 um. Only 5.4 um of it
  lies above the band, for the TAP and twelve scan port pairs (29 pins).

Fill bus
~~~~~~~~

Stage 1 sits in a region at the west edge and stage 2 in one at the east
edge, each as wide as its strip less 1.2 um (8.98 um) and spanning y 46 to
94. The whole cycle between them is spent on the crossing. A crossing of
up to 169 um on M6 (the width of the core) has about 2.0 kohm and 29 fF,
or about 23 ps of wire delay, and the stage-to-stage path takes about
200 ps of the 1,111 ps. No repeaters are needed over the macros, where
none could be placed. From ``fill_in`` to stage 1 and from stage 2 to
``fill_out`` the port budgets leave 526 ps each for short local wires.

The bus runs in the band from y 46 to 94, above the window and crossbar,
which keep M4 and M6 below y 46. Across the macro row only M6 can carry it,
because the macros block M1 to M4 and the other free layers run north to
south. Beside the row both M4 and M6 are free. The M6 supply straps keep
their 5.4 um pitch across the band (see Power grid), which puts five pairs
over the macros and four beside them. A pair of 0.288 um straps takes
about 12 tracks, and the router's usual derating of 25% leaves three
quarters of the rest.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 16 14 14

   * - Part of the band
     - Height
     - Layers
     - Tracks
     - Less straps
     - Usable
   * - over the macros, y 57.8-85.8
     - 28 um
     - M6
     - 437
     - 377
     - 283
   * - beside them, y 46-57.8 and 85.8-94
     - 20 um
     - M4, M6
     - 416 + 312
     - 680
     - 510
   * - whole band
     - 48 um
     -
     - 1,165
     - 1,057
     - 793

The 600 bits take 76% of the usable tracks of the band. The pins are
spread evenly over the band, so about 350 bits enter at the height of the
macro row, more than the 283 usable tracks over the macros. The rest must
run beside the row, which puts at least 317 bits on the 510 usable tracks
there (62%).

At the trial of the frozen outline the global route used 51% of the free
M6 tracks in the fill band and 54% over the macro row, where we expected
about 75%. Its overflow against the 25% reserve is not zero, though, with
5,581 tracks over on 5,001 gcell edges after the first pass, none of them
short of real tracks. The release layout ends global routing 4,152 tracks
over on 3,531 edges, half of them in the macro row and a quarter in the
band beside it, and its detailed routing ends clean at the eighth
iteration, so the overflow costs no convergence (run record Static drop on
the grid).

If the band fails, the bus is spread over the full height of the west and
east edges. That raises the tracks beside the row to about 2,600 but takes
M4 and M6 from the window and crossbar below y 46, so we use it only if
the band fails.

Power grid
----------

ASAP7 runs at 0.7 V typical. The grid is built as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - followpin rails on each 0.27 um row
   * - M5
     - vertical
     - straps over the core at a third of the macro pitch, also across the
       macros, where they pick up the macros' M4 supply stripes
   * - M5 over each macro
     - vertical
     - straps 0.504 um wide at a 2.88 um pitch, joined to the macro's M4
       stripes and to M6
   * - M6
     - horizontal
     - straps at a 5.4 um pitch over the whole core, the fill bus band
       included
   * - M7
     - vertical
     - straps at a 5.4 um pitch up to the mesh
   * - M8, M9
     - horizontal, vertical
     - straps 2 um wide at a 6 um pitch, a third of each layer for each
       net, fed from the bumps

A macro's current reaches the upper layers only through M5 and M6, because
the macro blocks M1 to M4. The first grid widened the M6 pitch inside the
fill band to leave tracks for the bus, with one VDD and VSS pair across the
middle of the macro row, and had M7 straps at a 10.8 um pitch. The first
whole sign-off run measured 7.3% static drop on VDD and 7.5% on VSS
against the 2.4% limit, most of it in the macro row, because the macros'
M5 straps were fed from that one M6 pair (run record of the first
sign-off run).

The grid in the table replaces it. M6 keeps its pitch across the band,
the M7 pitch is halved and every macro has wide M5 straps of its own. On a
trial of the frozen outline the flow's own vectorless estimate at SS fell
from 7.1% to 2.7% on VDD and 3.2% on VSS. The sign-off figure of the new
grid is kept in the run records from the first sign-off run on. The
denser M6 costs the fill bus 48 tracks over the macros (see Fill bus).

Bumps
~~~~~

The chip has one bump array at a 50 um pitch, and VDD and VSS alternate in
it in a checkerboard. Each rail thus has a bump every 100 um along a row or
column and every 70.7 um along the diagonals, one bump per 5,000 um2, or
about 3.4 of each rail on the 17,090 um2 of the die. An array centred on
the block has four columns and two rows of pads wholly on the die, four
bumps of each rail. How many there are, and where, depends on the block's
place in the chip's array, which chip integration fixes. The sign-off
sources are points on the M9 straps spread over each bump's pad
footprint. A single point at the pad
centre would read about twice the drop, because the current would crowd
into one short piece of the thin M9. The pad size is not given in the
requirements and must come from chip integration.

IR drop budget
~~~~~~~~~~~~~~

The limit is 3% static drop per rail at 1.25 times the larger of the
full-rate workload power and the scan-shift power, with 2.0 mW for each
macro. Static drop is linear in the current for a fixed grid and fixed
sources, which gives two checks.

- At the workload's own power the drop must stay within 3% / 1.25 = 2.4%.
  This is the sign-off limit, measured over the power window of the
  workload run.
- A project script solves the same grid with the same bump sources at each
  instance's scan-shift power and holds the drop at 1.25 times that power
  to 3%.

Each macro counts at the power of its Liberty view, about 5.0 mW at the
workload's full drain (45.1 mW for the nine in the sign-off run of the
frozen design), which is more than the 2.0 mW that the requirements give.
The shift check counts each macro at its Liberty power under the shift
activity, but never below 2.0 mW. With new random words each cycle the
fill bus wires alone take about 2.0 mW (600 bits of about 30 fF, half of
them switching, at 0.7 V and 900 MHz), before its 1,200 flops. The rest of
the workload power comes from the activity of the workload run.

We split the 2.4% between the parts of the grid. The measured columns come
from the flow's drop estimate with the instance power of the sign-off run
of the frozen design (71.9 mW), at the worst VSS pin, split by the drop of
the nearest node of each layer (``scripts/ir_split.py``; run record Static
drop on the grid).

==================================  ========  ==================  ==================
Part                                Budget    Straps 1.6 um at 8  Straps 2 um at 6
==================================  ========  ==================  ==================
bumps' spread in M8 and M9          1.0%      2.19%               1.35%
M2 to M7 straps and vias            0.8%      0.64%               0.61%
M1 and M2 rails                     0.6%      0.04%               0.00%
**total**                           **2.4%**  **2.88%**           **1.96%**
==================================  ========  ==================  ==================

The spread stays above its share, and the rails take far less than
theirs, so the total meets the limit with the wider straps. Sign-off
measured 1.89% on VDD and 1.87% on VSS at 72.1 mW on the layout with the
wider straps (run record First make signoff from a clean checkout), and
the shift check 0.69% and 0.74% at 1.25 times the shift power.

Each bump of the checkerboard carries twice the current that two separate
50 um grids would give it, and the four bumps of a rail stand 100 um apart
along a row. The spread through M8 and M9 is therefore the largest part,
and the straps of both layers take the layers' largest width (2 um) at the
spacing that width needs (1 um), a third of each layer for each net.

Size
----

The size is counted as the cells of the synthesized netlist, macros
included, before scan, clock tree and repair. The final instance count is
reported beside it. The first synthesis at the SS corner gave these counts
(run record First synthesis and the window depth).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Plan at 16
     - Measured at 16
     - Measured at 24
   * - queue datapath (decode input, row FIFO, staging, window, merge
       units, compactor, rename output)
     - 33,900
     - 19,293
     - 24,020
   * - fill pipe
     - 1,300
     - 1,800
     - 1,800
   * - APB, counters, TAP, BIST
     - 3,500
     - 2,738
     - 2,693
   * - bank wrappers
     - 2,000
     - 619
     - 612
   * - top level (inverters behind registers, synchronizers)
     -
     - 3,418
     - 3,497
   * - **cells**
     - **about 41,000**
     - **27,868**
     - **32,622**
   * - registers
     - about 6,600
     - 6,364
     - 6,961

At depth 20 the count is 31,474 cells. ``WINDOW_DEPTH`` is set to the
depth whose count comes nearest 48,000 cells, and every allowed depth is
below that, so ``WINDOW_DEPTH`` is 24, the largest the plan allows. The
design is 32,622 cells at that depth, 68% of the first estimate of 48,000.

The estimate of about 48,000 instances compares with the instances of the
routed block, which carry the clock tree, the repair and hold buffers, the
scan lockup latches and the taps on top of the synthesized cells. Release
1.0 places 45,003 instances and release 1.1, with the hold ECO, 45,280,
94% of the estimate, from 32,798 cells at synthesis with ``WINDOW_DEPTH`` already at the largest depth the
architecture allows. The 66,000 cells of the sign-off limits are a
ceiling, twice the 32,800 cells of the first synthesis at depth 24, and
not a planned size. The design is neither padded nor cut.

The queue datapath is smaller than planned for two reasons, both from the
work on the window loop.

- The window payload stays in the place where it was written and is read
  through a rotation by the head pointer instead of shifting, so it has no
  shift multiplexer in front of it.
- Rename slot k only takes window slots k to 2k, so the crossbar has 36
  inputs instead of a full array.

After the BIST compare moved into the bank wrappers, the frozen RTL
synthesizes to 32,798 cells (7,038 registers, 6,886.9 um2).

The layout adds cells on top of that count.

.. list-table::
   :header-rows: 1
   :widths: 24 16 24 36

   * - Cells added in the layout
     - Plan
     - Measured
     - Basis
   * - port buffers
     - 2,752
     - 2,719 (trial of the frozen outline)
     - one for each switching port
   * - macro hold buffers
     - about 3,510
     -
     - 78 inputs x 9 banks x 5 buffers
   * - shift hold buffers
     - about 1,800
     -
     - about 0.27 a scan flop (estimate)

Every switching port has a buffer of its own, inserted at detailed
placement once the chains, and with them the scan ports, exist. The three
clock ports and the 30 ``apb_pwdata`` bits that drive nothing get none.
After the placement's repairs each output's buffer is set at its pin and
the legalizer gives it the nearest free site; the fill bus's output
buffers join the east fill region, which the legalizer keeps other cells
out of. The placement improvement keeps wire length, which is the same
wherever a buffer sits between its pin and its logic, and had left port
buffers up to 44 um inland. The timing models leave out the wire from an
output's buffer to its pin, and were then up to 10 ps optimistic at an
output. An input's arc starts at its pin and takes in its wire, so input
buffers stay where placement leaves them: taken to the north edge too,
they lined it, and the slew repair after routing did not converge at
900 MHz (run record Release 1.5).
The trial placement inserted 1,169 hold buffers with ideal clocks (run
record Trial placement at WINDOW_DEPTH 24), which does not yet show the
count after the clock tree.

RTL freeze
----------

The RTL was frozen at commit 264d224 (Compare BIST reads in the bank
wrappers), at ``WINDOW_DEPTH`` 24 and 32,798 cells, and the outline was
fixed then (see Floorplan). A later change to the RTL must cite the report,
the design review finding or the failing test that calls for it.

1.0 GHz grade
-------------

The block has a second speed grade at 1.0 GHz in the same outline, with
the same pins and the same M8 and M9 straps, so that the chip can swap its
views for those of the 900 MHz grade without a change to its floorplan or
bumps. The grade is a build variant (``make GRADE=1000``) of the frozen
RTL, built with the flow's scripts under its own constraints in
``constraints/uoq_1000``, into ``build/g1000``. Its sign-off configuration
is ``signoff/uoq_1000.toml`` with its own design description
(``designs/uoq_1000.json``), since the clock period differs.

Clocking and budgets
~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 1.000 ns in func, capture, mbist and tap, and at 10 ns in
shift as before. ``apb_pclk`` (10 ns), ``tap_tck`` (40 ns), the clock
uncertainties (30 ps setup, 8 ps hold) and every other limit are those of
the 900 MHz grade. The chip's wires to the block keep their lengths, so
the port budgets keep their picosecond figures, and the block keeps the
rest of the shorter cycle:

=====================  ==============  ==================================
Ports                  Outside (ps)    Inside, after 30 ps uncertainty (ps)
=====================  ==============  ==================================
decode                 440             530
rename                 500             470
fill bus, each way     555             415
APB                    4,000           5,970 of 10,000
scan ports (capture)   400             570
=====================  ==============  ==================================

The scan ports keep 40% of the period at the core rate, as in the 900 MHz
grade. The layout flow's own constraints run ``apb_pclk`` at ten core
periods in phase with ``clk``, which is its real 10 ns.

Register file derates
~~~~~~~~~~~~~~~~~~~~~

The register file has only a typical Liberty view, and the 900 MHz
constraints derate its delays by 10%. At 1.0 GHz the macro paths close
with only tens of picoseconds to spare, so the grade also derates the
macro by the kit's own spread between TT and the corner of each session,
on the safe side. ``scripts/macro_derates.py`` derives the factors from
the kit's LVT and SLVT Liberty (``make macro_derates``) and writes them into
``constraints/uoq_1000/macro_derates.tcl``:

- Delays are read at the middle of each table (40 ps input slew, the
  fourth load). The slowest 10% of the arcs at TT (2,059 of 20,582, at
  least 52.8 ps) reach up to 1.517 times their TT delay at SS and down to
  0.701 times at FF.
- Setup and hold are read from the flops' check tables at 40 ps data and
  clock slew, where both corners need at least 10 ps. Setup grows up to
  1.611 times at SS (291 tables). Hold needs at most 0.979 times its TT
  value at FF (12 tables), so the hold check is not scaled down.

=======  ==========  ===========  ===========  ==========
Corner   Late delay  Early delay  Setup check  Hold check
=======  ==========  ===========  ===========  ==========
SS       1.68        0.90         1.62         1.00
TT       1.10        0.90         1.00         1.00
FF       1.10        0.63         1.00         1.00
=======  ==========  ===========  ===========  ==========

Sign-off times one corner a session and names it, so each session takes
its own row. A session of the flow with both corners loaded takes the SS
late and the FF early factors at once, which is pessimistic at both. The
macro's output delay thus grows from 240 to 366 ps at SS and its setup
check from 50 to 81 ps, while its output delay at FF falls from 196 to
137 ps. Timing of macro paths remains an estimate, since the view is
typical only.

Floorplan, tree and hold
~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the floorplan, the macro places, the power grid, the pin
places and the clock tree settings of the 900 MHz grade. Timing of the
release 1.1 database at 1.0 GHz with the derates missed only at five
macro inputs, by 36.4 ps at worst (run record Release 1.1 timed at
1.0 GHz), which synthesis and repair against the grade's own targets
close. Hold is repaired after detailed routing, in every mode at every
corner, by the scripts of the release 1.1 hold ECO, which read the
constraints after the extracted wires, with one corner loaded, and extract
each written layout as sign-off does. The grade's flow ends there, with
10 ps or more of hold slack at SS, TT and FF.

Register-file clock gates
-------------------------

Each register file's Liberty view puts 1.345 pJ of internal energy on
every rising and every falling edge of ``wclk`` and of ``rclk``, with no
enable condition. Both pins took the free-running ``clk``, so the eighteen
pins drew 18 x 2 x 1.345 pJ x 0.9 GHz = 43.6 mW at 900 MHz (48.4 mW at
1.0 GHz) whether a bank was read, written or idle: nearly all of the
macros' 45.06 mW (49.90 mW) of average power over the workload run, of
which the data pins' own energy and the rest is about 1.5 mW. In the
bypass phase of the workload no bank is read or written, and over the
whole run the port enables are high about 53% of the time. Release 1.3
gates the two clocks of every bank by their port enables, as an ECO on
each grade's released database.

Gates and enables
~~~~~~~~~~~~~~~~~

In each bank wrapper, ``wclk`` comes from a ``uoq_clock_gate``
(``u_write_gate``) enabled by exactly the enable that reaches ``wen_in``,
mission or BIST and held off in shift and core reset as before, and
``rclk`` from a second gate (``u_read_gate``) enabled by the enable of
``ren_in``. The test enable is ``scan_en``, as for every gate, so the
macros are clocked in shift while their enables are held off. The macro
misses only edges on which it would do nothing, since its model and its
Liberty view keep the read data over an edge with ``ren_in`` low. Nothing
changes at the ports or in any register.

The frozen RTL and model stay as they are. The change is a pair of patches
(``eco/clock_gating_rtl.patch``, ``eco/clock_gating_model.patch``) that
``make cg_sources`` applies to copies in ``build/cg_src``. The model patch
opens and closes the model's hold-off, write and known-read windows at
their times, and counts enables only on the edges that occur. With the
old model, the ``reset_apb`` run with ``hold_by=core_reset`` opened its
hold window at the first write after the core reset, since ``wclk`` had
no edge before it, and failed.

Layout
~~~~~~

The ECO starts from the finished database of the grade's release, release
1.1 at 900 MHz and the grade of release 1.2 at 1.0 GHz, and runs in
``build/cg`` and ``build/g1000/cg`` in scripted stages with a database
after each (``make cg_layout``):

- ``eco/clock_gates.tcl`` adds the eighteen gates behind each macro's own
  clock buffer, joins their enables to the nets at the macro's enable pins
  and their test enables to the nearest net of the scan-enable tree, and
  legalizes them into free sites of the pin channel with every other cell
  locked.
- ``eco/clock_gates_route.tcl`` routes the changed nets again, globally
  and in detail, and keeps every other wire.
- The hold rounds of the release 1.1 ECO repair hold and time setup in
  every mode at SS, TT and FF, under the ECO's constraints.
- Fill, extraction, GDS and the hand-off views follow as in the hold ECO.

The placement, pins, pin order, outline and the M8, V8 and M9 layers are
compared with the released DEF by the ``[frozen]`` table of each ECO
configuration.

Gate size and clock tap
~~~~~~~~~~~~~~~~~~~~~~~

A macro clock pin loads 25 fF. The project's gate maps to ICGx1, which
gives about 200 ps of slew into that load at TT against sign-off's 60 ps
limit on clock pins, so the ECO places ICGx5, the same function sized for
the load. In release 1.3 the worst pin slew is 53.6 ps at SS, 36.4 ps at
TT and 27.5 ps at FF at 900 MHz, and 55.1, 37.6 and 28.5 ps at 1.0 GHz
(run record Release 1.3 clock gates, from which the figures below come
too).

The gates hang behind the macro's clock buffer, which now drives two gate
inputs in place of both pins. The latest pin is clocked 28.7 ps later at
SS (283.2 to 311.9 ps) and 15.3 ps later at FF at 900 MHz, which the macro
paths take:

- Launch from the macro outputs loses the delay at SS. At 900 MHz, timed
  with the 1.0 GHz grade's kit-spread derates of the register file
  (``constraints/uoq_cg``), the worst macro output goes from +136.5 to
  +108.2 ps; at 1.0 GHz from +194.1 to +164.6 ps.
- Capture at the macro inputs gains setup at SS and loses hold at FF. The
  worst input goes from +30.1 to +15.2 ps at 900 MHz, where nothing needs
  repair. At 1.0 GHz, from +23.4 ps, seven endpoints fell under the hold
  rounds' 11 ps target (worst +8.99 ps), and the rounds padded them with
  nine buffers in the pin channel; the worst input then keeps +11.3 ps.

In the buffer's place, on its feed net, the gates clocked the pins only
15 ps later at SS, but loaded a net that also clocks registers, left
5.3 ps of hold at FF there, and took nine cells of the release out, for
14 ps of the macro paths' margin that they did not need.

The gate's clock-gating check sees the enable at the macro pin, behind
its hold buffers, and the gate's clock about 30 ps ahead of the pin. It
keeps at least +203.4 ps of setup at SS at 900 MHz and +184.7 ps at
1.0 GHz. Taken ahead of the hold buffers, the read enable of the 1.0 GHz
grade loaded an AO32x1 with nine gates across the banks and lost 100 ps
of setup at ``ren_in``.

In shift, ``scan_en`` holds every gate's test enable at 1, and the timer
passes no clock edge through an ICG so held, so no macro path is timed in
shift after the ECO, by the flow or by sign-off. No macro works in shift,
since its enables are held off and every flop takes its scan input. With
the case analysis taken off ``scan_en``, a superset of the shift paths
keeps at least +12.2 ps of macro-input hold at FF at 900 MHz and +11.3 ps
at 1.0 GHz.

Power
~~~~~

Over the whole workload run a port's enable is high in a share *d* of the
cycles, and the gated pin then takes 2 x 1.345 pJ only in those cycles.
With *d* about 0.53 for both ports, the average falls by
(1 - *d*) x 43.6 mW, about 20.5 mW, at 900 MHz, and by about 22.7 mW at
1.0 GHz, 28% of the released grade's 72.16 mW and 79.56 mW. The gates add
their own clock pins' energy on the free-running ``clk``, and the gated
wires toggle less, which together move the clock group by less than
0.1 mW. Sign-off's power check measured, on the databases of the release
run of release 1.3, the same figures as on the record run's (run records
Release 1.3 clock gates and Release 1.3):

================  ==========  ===========  ==========  ===========
Figure, mW        900 MHz     900 MHz ECO  1.0 GHz     1.0 GHz ECO
================  ==========  ===========  ==========  ===========
whole run         72.16       51.79        79.56       56.84
of which macros   45.06       24.74        49.90       27.23
clock group       3.64        3.59         4.17        4.12
================  ==========  ===========  ==========  ===========

The macros fell by 20.32 and 22.68 mW, so *d* was 0.534 and 0.532.
Full-drain power cannot fall, because every bank is read and written in
every cycle of the bank phase (*d* = 1 there). It may rise by the gates'
own power, and each ECO configuration bounds it to 1.02 times the released
grade's full-drain figure (74.93 mW at 900 MHz, 82.49 mW at 1.0 GHz).
Sign-off's power check measures the average alone, in a configuration that
cannot include the locked window, on the released and on the ECO's
databases inside ``make signoff``, and ``scripts/check_average_power.py``
holds the ECO to 0.80 times the released figure and to 57.7 mW at
900 MHz and 63.6 mW at 1.0 GHz. The macro power rests on the register
file's typical-only view and is an estimate.

Spare cells
-----------

A functional fix after release needs new cells, and without spares in the
layout new cells mean new base-layer masks as well as metal. With spare
cells already placed, a fix that fits in them is made by rewiring, and
only the metal and via masks change. Release 1.4 adds
clusters of spare cells to each grade's finished release 1.3 database as
an ECO, with every cell of release 1.3 in its place.

Mix
~~~

A full cluster covers the common gates of the netlist, a scan flop and
hold buffers. Each function takes the drive that the release 1.3 netlist
uses most, and every spare is LVT (``_ASAP7_75t_L``) like the logic. The
counts in the reasons are cells of that kind in release 1.3 at 900 MHz.
The mix is in ``eco/spare_mix.txt``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 8 7 45

   * - Cell
     - Function
     - Drive
     - Flavour
     - Count
     - Reason
   * - INVxp33
     - inverter
     - xp33
     - LVT
     - 1
     - most used inverter (3,669)
   * - INVx2
     - inverter
     - x2
     - LVT
     - 1
     - a stronger inverter for a longer net or more loads
   * - NAND2xp5
     - 2-input NAND
     - xp5
     - LVT
     - 2
     - with the inverters, two NAND2 or two NOR2 give any two-input
       function
   * - NOR2xp33
     - 2-input NOR
     - xp33
     - LVT
     - 2
     - as NAND2
   * - AND2x2
     - 2-input AND
     - x2
     - LVT
     - 1
     - most used AND2 (1,109)
   * - OR2x2
     - 2-input OR
     - x2
     - LVT
     - 1
     - most used OR2 (169). With AO22 it forms an AO221 (1,123 in the
       netlist)
   * - XNOR2xp5
     - 2-input XNOR
     - xp5
     - LVT
     - 1
     - most used XNOR2 (323)
   * - AO22x1
     - AND-OR 2-2
     - x1
     - LVT
     - 1
     - with OR2 it forms an AO221
   * - AO32x1
     - AND-OR 3-2
     - x1
     - LVT
     - 1
     - the netlist's most used function (9,665)
   * - OAI22xp33
     - OR-AND-invert 2-2
     - xp33
     - LVT
     - 1
     - most used OAI22 (1,911)
   * - BUFx2
     - buffer
     - x2
     - LVT
     - 1
     - most used buffer (1,199)
   * - HB1xp67
     - hold buffer
     - xp67
     - LVT
     - 3
     - every change so far needed hold buffers (277 in release 1.1, 2 and
       9 in release 1.3)
   * - SDFHx1
     - scan flop
     - x1
     - LVT
     - 1
     - the only scan flop drive the netlist uses widely (6,128)
   * - TIELOx1
     - tie low
     - x1
     - LVT
     - 2
     - one for each row of the cluster, so inputs are tied locally
   * - **full cluster**
     -
     -
     -
     - **19**
     - **6.21 um of row, 1.677 um2**

A channel cluster sits in a macro pin channel. It carries gates, buffers
and hold buffers but no flop, because a flop needs free M2 over about
1.2 um (see Placement and routing) and the channels are narrow.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 8 7 45

   * - Cell
     - Function
     - Drive
     - Flavour
     - Count
     - Reason
   * - INVxp33
     - inverter
     - xp33
     - LVT
     - 1
     - as in a full cluster
   * - INVx2
     - inverter
     - x2
     - LVT
     - 1
     - as in a full cluster
   * - NAND2xp5
     - 2-input NAND
     - xp5
     - LVT
     - 1
     - as in a full cluster
   * - NOR2xp33
     - 2-input NOR
     - xp33
     - LVT
     - 1
     - as NAND2
   * - BUFx2
     - buffer
     - x2
     - LVT
     - 1
     - as in a full cluster
   * - HB1xp67
     - hold buffer
     - xp67
     - LVT
     - 3
     - as in a full cluster
   * - TIELOx1
     - tie low
     - x1
     - LVT
     - 1
     - one tie serves the small cluster
   * - **channel cluster**
     -
     -
     -
     - **9**
     - **1.89 um of row, 0.510 um2**

No spare is SLVT, so the SLVT share can only fall. The own SLVT check
counts 1.25% of the 46,397 cells of the 900 MHz spare netlist, against
1.28% of release 1.3's 45,300 and the 28% limit.

Ties
~~~~

Every spare input is tied to the nearest TIELOx1 of its own cluster, on a
net ``spare_CC_tie_N``, and every output is left open. A spare SDFHx1 has
D, SI and SE tied low.

A spare flop with its clock tied would be an unclocked register in every
mode, which sign-off's ``constrained`` check fails. Its CLK therefore
joins the nearest qualifying leaf net of the ``clk`` tree. A leaf net
qualifies when it clocks flops alone, with no buffer, clock gate or macro
on it. Leaf nets behind the design's own clock gates count.

- A leaf net that also feeds a buffer or a clock gate passes the flop's
  load on to a whole branch. In a trial, spare flops on such a net took
  16.5 ps of hold at FF from the branch of the decode input's gates.
- The ungated leaf nets alone left spare flops up to 59 um from a sink.
  With the gated leaf nets included, the median distance is 1.6 um and the
  worst 19.8 um at 900 MHz (2.1 and 20.3 um at 1.0 GHz).
- Distances are measured on the sink positions of release 1.3 before any
  spare is added, so that no spare flop joins a net only because an
  earlier spare joined it.
- A leaf net that clocks a flop with less than 13 ps of hold slack at FF,
  in any mode of the database that the spares go into, does not qualify
  (``SPARE_LEAF_HOLD``). The spare flop's load makes every flop on its
  leaf net see the clock later, by up to 2.3 ps at FF, and without this
  rule the first layout of the mended RTL fell to 9.56 ps of hold at FF
  at 1.0 GHz.

Grid
~~~~

Every standard cell must have a whole cluster within R = 20 um, counted
Manhattan to the cluster's far corner. We keep an allowance A = 5.5 um of
that for the cluster's own extent and for the distance from its grid
point to the free sites in which it lands. The lattice radius is
r = R - A = 14.5 um. The placed clusters measure up to 3.5 x 3.8 um, with
their far corner up to 3.4 um from their centre. A spare flop may not lie
under held wiring (Placement and routing, below), so a cluster's centre
lies up to 10.7 um from its grid point at 900 MHz and 16.6 um at 1.0 GHz,
2.9 and 2.5 um at the median for the flops. The allowance does not cover
that, so the grid script adds fill-in clusters where cells fall beyond the
reach, and the reach is held on the final DEF by the project's own check.
It found the farthest cell 19.58 um from a whole cluster at 900 MHz and
19.74 um at 1.0 GHz (run record Release 1.4 held leaf nets).

A ball of radius r in this metric is a diamond. Rows at a spacing s of at
most r, with points 2r apart and alternate rows offset by r, cover the
plane with radius r. A point between two rows lies between a point of one
row and the offset point of the other, and its distances to the two add
up to at most r + s. That is at most 2r, and one of the two is within r.

Heights and places below are from the lower left corner of the core, as
elsewhere in this plan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Value
   * - south of the macro row, y 0 to 57.78
     - 5 rows at a spacing of 14.445 um (4 intervals, the fewest with a
       spacing within 14.5 um), points every 29 um, alternate rows offset
       by 14.5 um
   * - rows without the offset
     - points at x 0 to 145 end 24.1 um short of the core's east edge, so
       each takes one more point at the edge (x 169.07)
   * - north of the macro row, y 85.78 to 99.36
     - 2 rows, at the macro top and the core top (13.58 um apart)
   * - full clusters
     - 3 x 7 + 2 x 6 = 33 south, 6 + 7 = 13 north, 46 in all
   * - macro row, y 57.78 to 85.78
     - one channel cluster at mid-height (y 71.78) at the centre of each
       of the 10 gaps (west region, 8 pin channels, east region)
   * - lattice clusters
     - 56 (46 full, 10 channel)
   * - fill-in clusters
     - 7 full at 900 MHz; 6 full and 2 of the channel mix at 1.0 GHz
   * - clusters
     - 63 at 900 MHz (53 full, 10 channel), 64 at 1.0 GHz (52 full,
       12 channel)
   * - cells
     - 53 x 19 + 10 x 9 = 1,097 at 900 MHz, 2.4% of the 45,300
       instances; 52 x 19 + 12 x 9 = 1,096 at 1.0 GHz
   * - area
     - 53 x 1.677 + 10 x 0.510 = 94.0 um2 at 900 MHz, 1.52% of the
       6,175.6 um2 of cell area; 52 x 1.677 + 12 x 0.510 = 93.3 um2 at
       1.0 GHz
   * - row length
     - 53 x 6.21 + 10 x 1.89 = 348.0 um at 900 MHz, against fill over
       about 23% of the row length

The lattice cannot serve the macro row. A cell in the middle of a pin
channel is about 14 um from either end of the row (half the 28 um macro
height), and with the distance along the row to a lattice point and the
allowance, no open-area cluster reaches it. The channel clusters cover
the gaps instead.

The grid is computed by ``scripts/spare_grid.py``. The reach is checked on
the final DEF by ``scripts/check_spare_reach.py``, which counts each
cluster's placed extent.

Names
~~~~~

Spares are named ``spare_CC_FUNCTION_N``:

- ``CC`` is the two-digit cluster number, 00 to 55.
- ``FUNCTION`` is one of INV, NAND2, NOR2, AND2, OR2, XNOR2, AO22, AO32,
  OAI22, BUF, HB1, SDFH and TIELO.
- ``N`` counts that function in the cluster from 0, so ``INV_0`` is the
  INVxp33 and ``INV_1`` the INVx2.

Tie nets are ``spare_CC_tie_N``. Spare gates and ties carry dont_touch, so
that no repair step sizes, moves or removes them. Spare flops do not,
because a dont_touch flop stops the tree builder.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Each cluster goes into the free sites nearest its grid point, with fill
counted as free. The widest cell (the SDFHx1) is placed first and the rest
are gathered round it.

Only the spares' own nets are routed, and every net of release 1.3 keeps
its wiring, and with it the release's timing and parasitics.

- The placed database is written as DEF. A scratch session reads it and
  turns every net with wiring into special wiring, which the router keeps
  as it is and routes round. The tie nets are routed.
- A leaf net that gains a spare flop keeps its wiring too. Only a branch
  from the flop's clock pin to the nearest straight stretch of the leaf
  net's wire is routed, and one via joins the branch to that wire. In the
  scratch session the branch is a net of its own, ending at a pin shaped
  as the via's far pad on a track of the layer above or below the wire;
  the via's cut stands there as a blockage, so that the branch keeps its
  own cuts clear of it. The tap keeps 0.1 um from the net's own vias and
  0.15 um from other nets' cuts on its cut layer, and the far pad keeps
  clear of all metal on its layer.
- A spare flop has M2 of its own, pins and obstructions, on five of the
  row's tracks. A held M2 wire or V1 or V2 pad on one of those shapes, or
  within 36 nm of one along its track, would short it, as would held M1
  over the flop. The grid script therefore places a flop only where no
  held wire does so: each such wire costs a site a millimetre of distance.
- Where held M2 is dense, the nearest such site lies far from the grid
  point (a cluster's centre up to 10.7 um from it at 900 MHz and 16.6 um
  at 1.0 GHz), and the cluster gathered round the flop leaves cells
  beyond the reach. The grid script then adds a fill-in cluster
  with its grid point at the farthest such cell, and repeats until every
  cell is within 19.75 um of a whole cluster. A fill-in cluster is full if
  that brings the cell within reach, and otherwise of the channel mix,
  whose small cells find free sites nearer.
- A spare whose pins are shut in by held wires (no access point), a flop
  under a held wire and a spare in a violation with a held net give up
  their sites, and the grid script places the cluster again. A branch in
  a violation gives up its tap. No held net is routed again.
- ``scripts/def_splice.py`` puts the tie nets' wiring from the scratch DEF
  into the placed DEF, and adds each branch's wiring and its via to its
  leaf net's wiring, which stays word for word. The result is read into
  the routed database, where spare gates and ties get dont_touch.

The stages are ``eco/spare_place.py``, ``eco/spares_route.tcl`` and
``eco/spares_import.tcl``, run by ``make sp_layout`` into ``build/sp``
and ``build/g1000/sp``. Every mode (func, shift, capture, mbist, tap) is
then timed at SS, TT and FF. The hold rounds of the release 1.1 ECO run
only where a mode misses the 10 ps goal, as a fallback; in the build they
did not run in either grade. Fill, the DRC check, extraction, GDS and the
hand-off views follow as in release 1.3.

The first build of release 1.4 (commit a5a4a5c) routed each leaf net that
gained a flop again in full, released 60 and 47 held nets that crossed a
flop, and needed 43 and 32 hold buffers, whose router moved a few more
untouched nets. The method above replaced it (Design review, Review of
release 1.4).

Power and timing
~~~~~~~~~~~~~~~~

The spares' outputs are open and their inputs tied, so they add leakage,
and the 53 spare flops at 900 MHz (52 at 1.0 GHz) add their clock pins
on ``clk``. We bound both
power figures to 1.01 times those of the release run of release 1.3, and
the static drop stays within the limits of the earlier releases.

==================================  ==============  ========  ========================
Figure                              1.3             Bound     1.4
==================================  ==============  ========  ========================
full-drain power, 900 MHz           74.75 mW        75.50 mW  74.81 mW
full-drain power, 1.0 GHz           82.29 mW        83.11 mW  82.36 mW
average power, whole run, 900 MHz   51.79 mW        52.31 mW  51.85 mW
average power, whole run, 1.0 GHz   56.84 mW        57.41 mW  56.91 mW
static drop at full drain, 900 MHz  1.880%, 1.911%  2.4%      1.881%, 1.911%
static drop at full drain, 1.0 GHz  1.996%, 1.950%  2.4%      1.996%, 1.952%
==================================  ==============  ========  ========================

The drops are given for VDD, then VSS. The drop at 1.25 times the
scan-shift power stays within 3%.

Hold must stay at 10 ps or more and setup at 0 or more in all five modes
at SS, TT and FF. Release 1.3 at 900 MHz has +98.85 ps of setup at SS,
+319.3 ps at TT and +370.9 ps at FF, and 11.06 ps of hold at FF, 16.81 ps
at TT and 25.10 ps at SS. At 1.0 GHz its setup is +97.3 ps at SS. The
900 MHz grade therefore has 1.06 ps of hold to spare at FF, which is why
the spares route among held wires and the hold rounds are only a
fallback.

==============  ===========  ===========  ===========  ===========
Figure, ps      900 MHz 1.3  900 MHz 1.4  1.0 GHz 1.3  1.0 GHz 1.4
==============  ===========  ===========  ===========  ===========
setup, SS       +98.85       +98.87       +97.3        +97.09
setup, TT       +319.3       +318.68      +222         +223.21
setup, FF       +370.9       +371.30      +280         +281.34
hold, FF        11.06        10.29        11.0         10.78
hold, TT        16.81        16.89        17.2         17.25
hold, SS        25.10        25.38        29.6         29.62
==============  ===========  ===========  ===========  ===========

The release 1.4 figures of both tables are from the record run of commit
ffb773d (run record Release 1.4 second build), and those of release 1.3
from its release run. Setup is release 1.3's within a picosecond. Hold at
FF fell by 0.77 ps at 900 MHz, to 10.29 ps: the worst end is a fill-bus
input whose capture flop is on a leaf net that gained a spare flop, and
the sinks of such nets arrive up to 1.3 ps later at FF (run record
Release 1.4 held leaf nets).

Release 1.5 builds the same stages on the layout of the mended RTL, with
the leaf-net rule of 13 ps above. Its spare stage has 60 clusters (4
fill-in) and 1,030 spares at 900 MHz and 59 clusters (3 fill-in) and 1,011
spares at 1.0 GHz, the farthest cell 19.58 and 19.49 um from a whole
cluster. Hold at FF is 10.39 and 11.04 ps with no hold round, setup at SS
+143.8 and +89.0 ps, full-drain power 75.45 and 81.69 mW (bounds 75.50 and
82.42 mW) and average power 52.41 and 56.28 mW, each within 1.01 times
the clock-gated stage of the same layout (run record Release 1.5).

Verification
------------

The reference model (SystemVerilog) and the self-checking testbench are
written from the Interface specification alone, independently of the RTL.
Each run checks:

- the rename stream against the reference model, in order and content,
  with the fused format and the greedy choice,
- rename slots packed from slot 0, with invalid slots all zero,
- ``ren_uop`` and ``ren_side`` held while ``ren_valid`` is high and
  ``ren_ready`` low,
- ``fill_out`` against ``fill_in`` two cycles earlier, bit for bit, in
  each cycle after the first two, during core reset and BIST too.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``workload``
     - full rate from an empty queue through the bypass, rename stalled
       until the store is full, then both sides at full rate through the
       banks. Prints ``FIGURE uops_per_cycle``, the lower decode rate of the
       two steady phases (at least 8.0). The bank phase is the power window,
       with new random words on ``fill_in`` each cycle.
   * - ``latency``
     - groups into an empty queue, including a head in slot 7 followed at
       once by its tail. Prints ``FIGURE empty_queue_latency_cycles``, the
       worst case seen (at most 5).
   * - ``random`` (seeds 1 and 2)
     - random traffic, random valid slots and random stalls on both sides
   * - ``fusion``
     - dense fusion across slot and row boundaries at full rate, both
       kinds, greedy chains, both sources matching, operand position
   * - ``backpressure``
     - ``dec_valid`` always high with rename stalled past a full store, then
       drain, no group lost or repeated
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, during a rename stall and between
       edges, an access in the first cycle after release, holding registers
       and BIST results kept and no new snapshot or run started, and first
       the bank hold-off under ``scan_en``
   * - ``reset_apb``
     - ``apb_presetn`` alone in mid-traffic, ``CTRL`` back to 0x3, holding
       registers cleared, queue unaffected, an access right after release,
       and first the bank hold-off at the first edge of a core reset
   * - ``reset_tap``
     - ``tap_trst_n`` alone with ``tap_tck`` stopped, also during a run,
       IDCODE read from the first TCK edges after release, Test-Logic-Reset
       by TMS
   * - ``apb``
     - every register and reset value, errors, counters through snapshots
       against the model, fusion enables changed during traffic
   * - ``mbist``
     - a run through the TAP without faults, the queue cleared and working
       after it
   * - ``mbist_fault``
     - a stuck bit in bank 3 (row 37, bit 12, stuck at 1), a bridge in
       bank 6 (bits 10 and 11, row 22) and a coupling fault in bank 1 (bit
       33 of row 45 set by a falling write of row 18, first seen in the last
       March element), fail bits and first failing rows as the model
       predicts, and every read of the run known in four-state simulation

The sign-off command runs the bench on the RTL and on the netlists,
including gate-level starts from random and all-ones states, with coverage
and mutants, and it covers equivalence, crossings, timing in the five modes
at SS and FF, the electrical limits, the layout, the power grid and static
IR drop, DRC and LVS. The project's own scripts cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Script
     - Checks
   * - scan shift simulation
     - a pattern flushed through every chain of the final netlist in the
       simulator, with the expected length and inversion
   * - four-state reset simulation
     - no control output unknown after reset, with ``tap_tck`` stopped
       while ``tap_trst_n`` is low
   * - memory BIST simulation
     - BIST runs through the TAP on the final netlist, with and without
       planted faults, and the status read back as expected
   * - floorplan and scan rules (also in CI)
     - utilization, keep-outs, pin sides, macro orientation, chain count
       and lengths, routing layers
   * - SLVT share
     - at most 28% of the cells
   * - shift IR drop
     - drop at 1.25 times the scan-shift power within 3%

Each script must be seen to fail once on a bad input, and a script that
cannot run fails. Flat timing across a hierarchy does not apply, because
the block is signed off as one level.

The mutant check passes, with the survivors and the tests added for them
in the run record Surviving mutants and the stronger bench. The bank 2
hold-off survivor is now caught by the ``reset_core`` run, which raises
``scan_en`` in mid-traffic across a window in which the register file
model must see no stored row change, and clears the shifted state with the
resets before it judges outputs again.

The hold-off at the first edge of a core reset is tested by the
``reset_apb`` run, with windows of its own and ``+hold_by=core_reset``.
No port shows a bank access at that edge, so the run arranges one. With
the same traffic, ``rst_n`` falls after the last edge ahead of the hold
window, so the window opens at the first edge in reset. ``dec_ready`` falls
with ``rst_n``, and the group taken at the edge before is the only row that
still reaches the write port, at exactly that edge. The bench fails the run
unless that group was taken and the reference model has more micro-ops
due than fit outside the row store (88), since a row into an empty store
bypasses the banks. The register file model must then see no write enable in the
window. With ``core_reset`` taken out of the hold-off in a scratch copy of
the bank wrapper, the run fails at the end of the window with one write
enable and one changed row in bank 0. The test shares the ``reset_apb``
run because the sign-off command allows the bench twelve runs.
