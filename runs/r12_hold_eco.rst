Hold ECO of release 1.1
=======================

Release 1.0 (commit aadf6cf) was signed off with a worst hold slack of
+2.0 ps at FF, +4.5 ps at TT and +5.7 ps at SS. A chip-level run that times
the block flat reads hold inside a block 4 to 6 ps worse than the block
alone, and the timing models are up to 3.8 ps optimistic, so the block must
carry at least 10 ps of hold slack itself. Release 1.1 adds it as an ECO on
the finished 1.0 database (``make hold_eco``, scripts in ``eco/``), judged
by its own sign-off configuration ``signoff/uoq_eco.toml`` with the same
limits, a ``[frozen]`` table and goals of 10 ps hold and 0 setup.

The 1.0 scripts and settings are unchanged, and ``make`` rebuilt the 1.0
database from commit 6211594 with the same final DEF and netlist, byte for
byte, as the release 1.0 build.

.. image:: r12_layout.png

Hold endpoints of release 1.0
-----------------------------

Counted by ``scripts/hold_table.py`` from the timing facts of the release
1.0 sign-off run (``timing/MODE/CORNER/sta.tsv``). Input port means that
the path starts at a port, scan shift that it ends at a scan input or a
lockup latch, and register the other paths between flops. No output port
and no macro input was under 10 ps. The macro inputs, with their 50 ps
hold, kept at least 30.1 ps at FF.

::

    =======  ======  =========  ==========  ===========  ==========  ========  ===========  ===  ==========
    Mode     Corner  Endpoints  Input port  Output port  Scan shift  Register  Macro input  All  Worst (ps)
    =======  ======  =========  ==========  ===========  ==========  ========  ===========  ===  ==========
    func     SS      16292      1           0            0           0         0            1    5.7
    func     TT      16292      3           0            0           0         0            3    4.5
    func     FF      16292      94          0            38          0         0            132  2.0
    shift    SS      16290      1           0            0           0         0            1    5.7
    shift    TT      16290      3           0            0           0         0            3    4.5
    shift    FF      16290      94          0            38          0         0            132  2.0
    capture  SS      16292      1           0            0           0         0            1    5.7
    capture  TT      16292      3           0            0           0         0            3    4.5
    capture  FF      16292      94          0            38          0         0            132  2.0
    mbist    SS      15001      0           0            0           0         0            0    21.9
    mbist    TT      15001      0           0            0           0         0            0    10.5
    mbist    FF      15001      78          0            38          0         0            116  2.6
    tap      SS      16292      1           0            0           0         0            1    5.7
    tap      TT      16292      3           0            0           0         0            3    4.5
    tap      FF      16292      94          0            38          0         0            132  2.0
    =======  ======  =========  ==========  ===========  ==========  ========  ===========  ===  ==========

The 38 scan shift endpoints are flop outputs into the next flop's scan
input. At FF 4,539 endpoints were under 20 ps.

Cause
-----

Four differences between the flow's repair and sign-off each took part of
the 10 ps margin that the flow repairs to at global route.

- **Reference register of the port budgets.** Port budgets count from the
  register nearest the mean clock arrival, chosen when the constraints are
  read. The flow reads them before any parasitics are loaded, so it chose
  ``u_fill.stage2[438]``, whose clock arrives at 157.3 ps at FF on the
  routed wires. Sign-off reads the constraints after its parasitics, with
  one corner loaded, and chose ``skid_uop_q[160]`` of rename quarter 2 at
  147.5 ps. Every input path therefore read about 10 ps more hold slack in
  the flow than in sign-off. This accounts for the 94 input-port endpoints
  at FF (81 ``fill_in``, 10 ``scan_in``, 3 ``dec_uop`` and ``dec_side``)
  and for the single endpoints at TT and SS.
- **Extraction.** The router's own extraction splits the routed wires into
  other segments than sign-off's. On the same layout the worst FF hold path
  read 4.89 ps with the router's parasitics and 2.50 ps with sign-off's,
  both in the router's timer. The open OpenROAD extracts the written DEF
  exactly as sign-off does.
- **Estimated wires.** The flow repairs hold at global route. Its own worst
  hold fell from 10.09 ps there to 6.53 ps after detailed routing and to
  6.15 ps after the slew ECO. The 38 scan shift endpoints, between 7.2 and
  10 ps at sign-off, lost their margin this way.
- **Corners.** The flow repairs the slow and the fast corner only, so TT
  was never repaired.

What remains is the router's timer, which read the worst path 0.53 ps
better than sign-off's timer on the same parasitics.

The ECO
-------

``eco/hold_rounds.py`` runs ``eco/hold.tcl`` at FF, then TT, then SS, in
each of the five modes. Each session loads one corner, reads the routed
database and the parasitics of its written DEF (extracted by
``eco/extract.tcl`` in the open OpenROAD), and then the mode's constraints,
so that the reference register is chosen as sign-off chooses it. Where the
worst hold is under 11 ps (the 10 ps goal and 1 ps for the timer), the
fill cells are removed, the start cells are locked, the router's hold
repair pads only the endpoints under the margin, the new cells are
legalized, the nets of changed cells lose their wires and are routed again,
and the database and DEF are written and extracted. A corner and mode gets
up to three such rounds. All fifteen are then timed again on the final
wires, and ``eco/finish.tcl`` fills the rows, checks the routing rules and
the placement, and writes the final database, DEF and netlist.

The ECO run of the record build (``build/eco/hold_rounds.log``), with the
router's figures before each round::

    pass 1 step 1: FF func hold 2.50 ps, setup 353.74 ps, 232 endpoints under 11 ps
    pass 1 step 2: FF func hold 10.35 ps, setup 353.19 ps, 31 endpoints under 11 ps
    pass 1 step 3: FF func hold 11.05 ps, setup 353.18 ps, 0 endpoints under 11 ps
    pass 1 step 6: FF mbist hold 11.05 ps, setup 354.56 ps, 0 endpoints under 11 ps
    pass 1 step 8: TT func hold 16.83 ps, setup 295.79 ps, 0 endpoints under 11 ps
    pass 1 step 13: SS func hold 24.95 ps, setup 96.86 ps, 0 endpoints under 11 ps
    PASS hold_rounds: 15 corners and modes at or above 11.0 ps hold and 0 setup

Only FF in the functional mode needed repair. The first round added 242
buffers for 232 endpoints. Routed, 31 of them fell back under 11 ps by up to
0.7 ps, because the new nets had been estimated from placement, and a
second round added 35 more. The other modes at FF, and TT and SS, were
already clear once FF was. All 277 cells are ``HB1xp67`` and ``HB2xp67``
hold buffers; no start cell was resized or moved. The run took 8 minutes
on 8 threads, and a second run from another clean clone gave the same
final DEF and netlist, byte for byte.

Sign-off runs
-------------

============  ====================================  ==========================  ======  ========
Commit        Sign-off, ECO configuration           Own checks on ECO netlist   Status  Time
============  ====================================  ==========================  ======  ========
3c0337e       SIGNOFF FAIL: frozen, record          all five pass               1       65 min
6211594       SIGNOFF PASS, 30 checks (--record)    all five pass               0       82 min
eb6d039       SIGNOFF PASS, 31 checks (--release)   all five pass               0       77 min
============  ====================================  ==========================  ======  ========

The first run, on the working build of the ECO's first version (its final
DEF equals that of the 6211594 build), failed frozen only because its
exception for fill cells matched no change (fill came back as it was), and
record because ``runs/signoff.csv`` had no rows for the ECO's
configuration yet. Commit 6211594 drops the exception. Its run is ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean clone: synthesis,
the 1.0 layout, the ECO, its GDS and views, sign-off, and the own checks.
It wrote the ``uoq-eco`` rows of ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 490 s
    PASS  electrical   31 of 31 items passed, 968 s
    PASS  slack        120 of 120 items passed, 971 s
    PASS  ir           2 of 2 items passed, 1152 s
    PASS  routing      6 of 6 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 1441 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: synth_cells=32789 cell_area_um2=6169.7 wire_length_um=5.8592e+05 power_mw=72.155 setup_slack_ns=0.10559 hold_slack_ns=0.011014
    SIGNOFF PASS uoq-eco: 30 passed; not applicable: antenna, levels, faults, record
    PASS own checks: check-scan-shift check-reset-x check-mbist-gates check-slvt check-shift-ir

The release run, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12``
on a clean clone of commit eb6d039, compared its figures with those rows and
passed the record check::

    PASS  frozen       6 of 6 items passed, 489 s
    PASS  slack        120 of 120 items passed, 698 s
    PASS  ir           2 of 2 items passed, 1130 s
    PASS  exceptions   3 of 3 items passed, 3544 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=32789 cell_area_um2=6169.7 wire_length_um=5.8592e+05 power_mw=72.155 setup_slack_ns=0.10559 hold_slack_ns=0.011014
    SIGNOFF PASS uoq-eco: 31 passed; not applicable: antenna, levels, faults
    PASS own checks: check-scan-shift check-reset-x check-mbist-gates check-slvt check-shift-ir

All three runs judged the same final DEF, byte for byte.

Release 1.0's configuration was run on the 1.0 database of the 6211594
build with ``--only lock,rebuilt,frozen,slack,goals,record``. Slack passed
(120 of 120, setup +0.1056 ns, hold +0.001969 ns, as in release 1.0) and
record passed (4 of 4). Goals failed only because that selection measures
neither the bench figures nor the die area that the goals name. The whole
of ``make signoff_1_0`` was not run again.

CI (``.ci/run`` on a clean clone with an empty home) passed in 12 min 12 s
on commit eb6d039.

Results
-------

From the ECO configuration's sign-off run of commit 6211594 with
``--record``, against release 1.0's release run of commit aadf6cf.
Hold endpoints under 10 ps after the ECO::

    =======  ======  =========  ==========  ===========  ==========  ========  ===========  ===  ==========
    Mode     Corner  Endpoints  Input port  Output port  Scan shift  Register  Macro input  All  Worst (ps)
    =======  ======  =========  ==========  ===========  ==========  ========  ===========  ===  ==========
    func     SS      16292      0           0            0           0         0            0    24.5
    func     TT      16292      0           0            0           0         0            0    16.8
    func     FF      16292      0           0            0           0         0            0    11.0
    shift    SS      16290      0           0            0           0         0            0    24.5
    shift    TT      16290      0           0            0           0         0            0    16.8
    shift    FF      16290      0           0            0           0         0            0    11.0
    capture  SS      16292      0           0            0           0         0            0    24.5
    capture  TT      16292      0           0            0           0         0            0    16.8
    capture  FF      16292      0           0            0           0         0            0    11.0
    mbist    SS      15001      0           0            0           0         0            0    28.4
    mbist    TT      15001      0           0            0           0         0            0    16.8
    mbist    FF      15001      0           0            0           0         0            0    11.0
    tap      SS      16292      0           0            0           0         0            0    24.5
    tap      TT      16292      0           0            0           0         0            0    16.8
    tap      FF      16292      0           0            0           0         0            0    11.0
    =======  ======  =========  ==========  ===========  ==========  ========  ===========  ===  ==========

At FF 4,284 endpoints remain under 20 ps, against 4,539 before. The worst
hold is now a scan shift path at FF (``skid_uop_q[36]`` into
``skid_uop_q[99]`` across rename quarters 1 and 2, +11.0 ps), the removal
of ``tap_trst_n`` at TT (+16.8 ps) and ``dec_uop[91]`` at SS (+24.5 ps).

=======================================  =================  =================
Figure                                   Release 1.0        ECO
=======================================  =================  =================
hold slack, worst, FF                    +2.0 ps            +11.0 ps
hold slack, worst, TT                    +4.5 ps            +16.8 ps
hold slack, worst, SS                    +5.7 ps            +24.5 ps
setup slack, worst (SS, to u_bank5)      +105.60 ps         +105.59 ps
cells placed                             45,003             45,280
standard-cell area                       6,153.5 um2        6,169.7 um2
utilization of the core                  49.8%              49.9%
wire length, vias                        585.1 mm, 606,833  585.9 mm, 608,617
router violations                        0                  0
power at the workload                    72.11 mW           72.16 mW
static drop, VDD and VSS                 1.89%, 1.87%       1.89%, 1.87%
drop at 1.25 times shift power           0.69%, 0.74%       0.69%, 0.74%
SLVT share                               1.29%              1.28%
=======================================  =================  =================

The ECO spends none of release 1.0's setup margin on its worst path, which
ends at ``u_bank5.u_ram`` and is untouched. The hold buffers cost up to
61 ps of setup at SS on the ``fill_in`` paths into ``u_fill.stage1``,
which keep at least 299 ps, and 55 ps on the scan input of
``u_fill.stage1[22]``, which keeps 924 ps. In the functional
mode 1,330 endpoints lost more than 1 ps of setup at SS, most of them
input paths whose reference register changed with the new wires, and the
least of them still has 232 ps.

The frozen check compared the final layout with the 1.0 final DEF::

    PASS  frozen       6 of 6 items passed
    logic 0 changes, pins 0, pin_order 0, outline 0, clock_tree 0, placement 0
    cells_added=277 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=597

The fill cells came back as they were, since the buffers went into sites
that no filler had taken. ``make check-views`` on the views rebuilt from
the ECO's database passed in 3 min 34 s. The timing models differ from the
timer by up to 7.7 ps on the safe side (hold of ``ren_ready`` at SS) and by
up to 3.1 ps on the other (late clock-to-output of ``tap_tdo`` at SS). The
own checks passed on the ECO's netlist: scan shift through all 24 chains,
reset from all-X on the netlist, memory BIST through the TAP with and
without faults, SLVT share and the drop at scan-shift power.

Not checked
-----------

- The hold margin is judged against the block alone. The 4 to 6 ps that
  flat timing at the chip may take is the reason for the 10 ps goal, but
  no chip-level run was made.
- The macros' interiors, and their timing and power, rest on the register
  file's typical-only view, as in release 1.0.
- The router's timer is still 0.53 ps more optimistic than sign-off's on
  the worst hold path, and the ECO's 1 ps allowance was set from that one
  path.
