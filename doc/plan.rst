Design plan
===========

Osakaite-UOQ is the micro-op queue between decode and rename of the server
core, with one copy in each core. Decode hands it a group of eight
64-bit micro-ops each cycle. The queue keeps the groups in program order in
nine 64x64 two-port register-file macros, fuses dependent
compare-and-branch and address-forming pairs into single 96-bit micro-ops,
and packs the survivors into eight-slot rename groups. The 600-bit fill bus
of the fetch unit crosses the block in two register stages. The block is
built flat in ASAP7 for 900 MHz at the SS corner, at about 48,000 cells.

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

The fusion window holds ``WINDOW_DEPTH`` slots (16 by default, 12 to 24
allowed). Each cycle it chooses pairs greedily from the oldest micro-op,
counts the survivors, offers up to eight of them to the compactor, shifts
the rest down and appends the staging row behind them. A merge unit at each
slot builds the fused format of a pair that starts there. The compactor's
prefix-sum select and crossbar put the survivors into rename slots 0 to 7,
and the rename output register, with one skid entry, drives the port.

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
       ``wmask_in`` tied high
   * - staging
     - ``uoq_queue``
     - two row entries, invalid-slot drop, pair candidate bits
   * - fusion window
     - ``uoq_queue``
     - ``WINDOW_DEPTH`` slots, pair selection, survivor count, shift and
       append
   * - merge units (``WINDOW_DEPTH`` - 1)
     - ``uoq_queue``
     - the 96-bit fused micro-op of the pair starting at each slot
   * - compactor
     - ``uoq_queue``
     - prefix-sum select and the ``WINDOW_DEPTH``-to-8 crossbar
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
     - March C- on the nine banks in parallel, fail bit and first failing
       row for each bank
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
slot multiplexer gains a level and the fan-out a buffer stage. We estimate
about 220 ps more, so the loop would miss by about 90 ps at depth 24. The
size estimate points at a depth near 22 (see Size), so we plan the fallback
now. Staging precomputes for each row the greedy selection and the
survivor counts for both states of the row's first slot (free, or paired
with the previous row). The window then combines two or three row results
instead of running a prefix over all slots, which we estimate saves about
200 ps. The count and one-hot logic is replicated so that no select drives
more than about 150 multiplexer legs. If the loop still does not close,
the largest depth that closes is used and the size miss is reported with
its figures.

The path from the window flops through selection, survivor count and the
crossbar to the output register shares the first two steps. It then needs
a destination decode and a 16-to-1 select over 104 bits for each rename
slot, which makes it about as long as the loop, so we time the two
together.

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
- Of about 6,600 flops, some 130 are TAP or synchronizer flops, which
  leaves about 6,470 on the chains, or about 270 a chain (estimate, the
  netlist fixes it). Lengths stay within two flops of each other, and one
  load at 10 ns takes about 2.7 us.
- A ``DLLx1`` lockup latch sits wherever a chain passes between ``clk`` and
  ``apb_pclk`` flops, or between distant branches of the clock tree.
- Chains ordered by location keep most hops short. A hop across the macro
  row or out of a fill column runs up to about 30 um. That helps hold, but
  it can change clock branch, and then it gets a lockup latch.
- Shift is hold-bound at the FF corner with 8 ps uncertainty. We expect
  about 1,800 hold buffers on the chains (estimate, 0.27 a flop).

Memory BIST
~~~~~~~~~~~

The controller applies March C- (w0, up r0 w1, up r1 w0, down r0 w1, down
r1 w0, r0) to all nine banks in parallel at the ``clk`` rate. It repeats the
test with the seven data backgrounds of the Interface specification,
section BIST run, so a bridge between two bits of a word is found as well
as a stuck bit. The controller compares each read one cycle after its
address, as the bank delivers it, and keeps a fail bit and the first
failing row for each bank.

==============================================  ==============================
Quantity                                        Value
==============================================  ==============================
operations for each address and background      10
operations for a run (7 x 10 x 64)              4,480
run time at 1.111 ns                            4.98 us
``bist_run`` into ``clk`` and set-up            under 20 cycles (estimate)
done back into ``tap_tck``                      up to 3 TCK cycles
Update-DR to the first capture with done set    about 128 TCK cycles (5.12 us)
==============================================  ==============================

The synchronized ``bist_run`` level puts the bank multiplexers in BIST
position and clears the queue when it rises and when it falls, so no
traffic is held while a run goes on.

Floorplan
---------

The block is wire-bound, so we plan 46% utilization. The cell area is
estimated at 48,000 cells as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Count
     - um2
   * - macros, 8.36 x 28 um
     - 9
     - 2,107
   * - scan flops, ``SDFHx1`` at 0.3645 um2
     - about 7,000
     - 2,552
   * - other synthesized cells at about 0.085 um2
     - about 41,000
     - 3,485
   * - port, macro hold and shift hold buffers at about 0.065 um2
     - about 8,060
     - 524
   * - **total**
     -
     - **about 8,700**

At 46% this needs 18,900 um2, which at 1.7:1 is 180 x 105 um. The outline
is fixed at RTL freeze from the synthesized area. Coordinates below are in
um from the lower left corner of the core.

.. code-block:: text

    north    decode pins, slot s above bank s
    y 94-105  input register band
    y 86-94   fill bus band, upper part
    y 58-86   B0 B1 B2 B3 S B4 B5 B6 B7, each with an 8 um pin channel to its west
    y 46-58   fill bus band, lower part
    y 8-46    staging, window, merge units, compactor and crossbar
    y 0-8     rename output register
    south    rename pins, slot k in the k-th eighth of the edge

    west strip x 0-20       ports for clk, rst_n, APB, TAP and scan,
                            APB and TAP logic, fill stage 1
    east strip x 168.5-180  fill stage 2

Macros
~~~~~~

The nine macros sit in one row from y 58 to 86 at a pitch of 16.5 um, in
the order ``u_bank0`` to ``u_bank3``, ``u_bank8``, ``u_bank4`` to
``u_bank7``. The side bank is in the middle because all eight slots use
it. Each macro is placed in R0, so its pin edge faces west into an 8.14 um
channel (16.5 - 8.36) that holds the bank's wrapper and hold buffers. The
row spans 8 x 16.5 + 8.36 = 140.4 um.

=========  ===============  =============
Macro      Channel x (um)   Macro x (um)
=========  ===============  =============
B0         20.0             28.1
B1         36.5             44.6
B2         53.0             61.1
B3         69.5             77.6
S          86.0             94.1
B4         102.5            110.6
B5         119.0            127.1
B6         135.5            143.6
B7         152.0            160.1
=========  ===============  =============

A channel is 228 um2 and holds about 610 cells (the wrapper and about 390
hold buffers), about 40 um2. Its 128 vertical data wires use 43% of the M5
and M7 tracks across 8.14 um. The channel rows are cut short by the
macros, and each row segment gets a tap cell at either end. The BIST
controller compares the read data of all nine banks, so its logic is left
free to sit along the macro row rather than in the west strip.

Pins
~~~~

Pins are on M5 and M7 on the north and south edges and on M4 and M6 on the
west and east edges. Signals route on M1 to M7. The LEF pitches are 48 nm on
M4 and M5 and 64 nm on M6 and M7.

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
     - 180 um
     - decode
     - 578
     - 3,750 + 2,812
     - 9%
   * - south
     - 180 um
     - rename
     - 834
     - 3,750 + 2,812
     - 13%
   * - west
     - 105 um
     - ``fill_in``, clock, resets, APB, TAP, scan
     - 740
     - 2,187 + 1,640
     - 19%
   * - east
     - 105 um
     - ``fill_out``
     - 600
     - 2,187 + 1,640
     - 16%

The local density decides more than the totals do.

- On the north edge the 72 pins of slot s sit over the 16.5 um of bank s,
  one pin every 0.23 um (4.8 M5 tracks). ``dec_valid`` and ``dec_ready``
  sit over the side bank.
- On the south edge the 104 pins of rename slot k sit in its 22.5 um
  eighth, one pin every 0.22 um (4.5 M5 tracks).
- On the west and east edges the 600 fill pins are spread over y 46 to 94,
  alternating M4 and M6, one pin every 0.16 um on each layer (3.3 M4 or
  2.5 M6 tracks). That is 34% of the edge tracks in the stretch. Bit i of
  ``fill_in`` is at the height of bit i of ``fill_out``. The other 140 west
  pins share the remaining 57 um.

Fill bus
~~~~~~~~

Stage 1 sits in a column at the west edge and stage 2 at the east edge, so
the whole cycle between them is spent on the crossing. A 150 um wire on M6
has about 1.8 kohm and 26 fF, or about 18 ps of wire delay, and the
stage-to-stage path takes about 200 ps of the 1,111 ps. No repeaters are
needed over the macros, where none could be placed. From ``fill_in`` to
stage 1 and from stage 2 to ``fill_out`` the port budgets leave 526 ps
each for short local wires.

The bus runs in the band from y 46 to 94, above the window and crossbar,
which keep M4 and M6 below y 46. Across the macro row only M6 can carry it,
because the macros block M1 to M4 and the other free layers run north to
south. Beside the row both M4 and M6 are free. Each M6 supply strap pair
of 0.288 um straps takes about 12 tracks, and the router's usual derating
of 25% leaves three quarters of the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 12 12 10 8 8

   * - Part of the band
     - Height
     - Layers
     - Tracks
     - Less straps
     - Usable
     - Bits
     - Use
   * - over the macros, y 58-86
     - 28 um
     - M6
     - 437
     - 425
     - 319
     - 290
     - 91%
   * - beside them, y 46-58 and 86-94
     - 20 um
     - M4, M6
     - 416 + 312
     - 704
     - 528
     - 310
     - 59%
   * - whole band
     - 48 um
     -
     - 1,165
     - 1,129
     - 847
     - 600
     - 71%

The straps counted are one pair across the middle of the macro row and one
pair in each side part. The table assumes 290 bits over the macros. The plan
allows at most about 310 there, which would fill 97% of the usable M6. The
share beside the row leaves room for the local routing of the cells placed
there. These figures must be confirmed by the congestion map of the first
global route.
If the band overflows, the bus is spread over the full height of the west
and east edges. That raises the tracks beside the row to about 2,800 but
takes M4 and M6 from the window and crossbar below y 46, so we use it only
if the band fails.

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
     - straps over the core and across the macros, where they pick up the
       macros' M4 supply stripes
   * - M6
     - horizontal
     - straps, at a wider pitch inside the fill bus band, with one VDD and
       VSS pair kept across the middle of the macro row
   * - M7
     - vertical
     - straps up to the mesh
   * - M8, M9
     - horizontal, vertical
     - mesh fed from the bumps

The M5 straps over a macro reach the upper layers only through M6. Without
the pair across the macro row they would be fed only from the edges of the
48 um band, and the drop there would exceed its share.

Bumps
~~~~~

The chip has one bump array at a 50 um pitch, and VDD and VSS alternate in
it in a checkerboard. Each rail thus has a bump every 100 um along a row or
column and every 70.7 um along the diagonals, one bump per 5,000 um2. About
four bumps of each rail land on the 18,900 um2 of the block. How many, and
where, depends on the block's place in the chip's array, which chip
integration fixes. The sign-off sources are points on the
M9 straps spread over each bump's pad footprint. A single point at the pad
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
- A project script takes the scan-shift power, scales it by 1.25 and
  holds the drop to 3%.

We split the 2.4% between the parts of the grid.

==================================  ===================  ==============
Part                                At workload power    At 1.25 times
==================================  ===================  ==============
bumps, M8 and M9                    1.0%                 1.25%
M5 to M7 straps and vias            0.8%                 1.0%
M1 and M2 rails and their vias      0.6%                 0.75%
**total**                           **2.4%**             **3.0%**
==================================  ===================  ==============

Each bump of the checkerboard carries twice the current that two separate
50 um grids would give it, so the M8 and M9 straps are sized for a 100 um
spacing between same-rail bumps to keep their part at 1.0%.

The macros count 2.0 mW each, 18 mW in all. With new random words each
cycle the fill bus wires alone take about 2.0 mW (600 bits of about 30 fF,
half of them switching, at 0.7 V and 900 MHz), before its 1,200 flops. The
rest of the workload power comes from the activity of the workload run.

Size
----

The size is counted as the cells of the synthesized netlist, macros
included, before scan, clock tree and repair. The final instance count is
reported beside it.

=====================================  ============  ============  ========================================
Unit                                   Flops (plan)  Cells (plan)  Flops and cells (measured)
=====================================  ============  ============  ========================================
decode input and row FIFO              650           1,900         to be measured at the first synthesis
bank wrappers                          0             2,000         to be measured at the first synthesis
staging                                1,170         4,500         to be measured at the first synthesis
window, pair selection, merge units    1,170         16,000        to be measured at the first synthesis
compactor and crossbar                 0             9,000         to be measured at the first synthesis
rename output with skid                1,670         2,500         to be measured at the first synthesis
fill pipe                              1,200         1,300         to be measured at the first synthesis
APB, counters, TAP, BIST               700           3,500         to be measured at the first synthesis
total at ``WINDOW_DEPTH`` 16           about 6,600   about 41,000  to be measured at the first synthesis
=====================================  ============  ============  ========================================

The flop counts follow from the widths: one 576-bit row in the input
register, two in staging, 16 slots of 73 bits in the window, two 832-bit
groups at the output and 1,200 fill flops.

``WINDOW_DEPTH`` is set after the first synthesis to the depth whose count
comes nearest 48,000 cells, and the window loop must close at that depth.
Window and crossbar grow with the depth, about 5,000 cells for four slots
(estimate). From 41,000 at depth 16 that points at a depth of about 22.

- Chosen ``WINDOW_DEPTH``: to be measured at the first synthesis.
- Cell count at that depth: to be measured at the first synthesis.

The layout adds cells on top of that count.

============================  ============  ==================================
Cells added in the layout     Count         Basis
============================  ============  ==================================
port buffers                  2,752         one for each port
macro hold buffers            about 3,510   78 inputs x 9 banks x 5 buffers
shift hold buffers            about 1,800   about 0.27 a scan flop (estimate)
============================  ============  ==================================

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
       and BIST results kept and no new snapshot or run started
   * - ``reset_apb``
     - ``apb_presetn`` alone in mid-traffic, ``CTRL`` back to 0x3, holding
       registers cleared, queue unaffected, an access right after release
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
     - a stuck bit in bank 3 (row 37, bit 12, stuck at 1) and a bridge in
       bank 6 (bits 10 and 11), fail bits and first failing rows as the
       model predicts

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
   * - floorplan and scan rules (also in CI)
     - utilization, keep-outs, pin sides, macro orientation, chain count
       and lengths, routing layers
   * - SLVT share
     - at most 28% of the cells
   * - shift IR drop
     - drop at 1.25 times the scan-shift power within 3%

Each script must be seen to fail once on a bad input, and a script that
cannot run fails. Flat timing across a hierarchy does not apply, because the
block is signed off as one level.
