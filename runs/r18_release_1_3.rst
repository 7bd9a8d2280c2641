Release 1.3
===========

Release 1.3 adds the register-file clock gates to each grade's released
database (run record Release 1.3 clock gates) and judges power and IR drop
at full drain (run record Power window). ``make signoff`` builds each
grade's release and then its ECO, side by side, and judges each ECO by its
sign-off configuration (``signoff/uoq_cg.toml``,
``signoff/uoq_cg_1000.toml``) beside the own checks on its netlist, its
equivalence with the patched RTL (``make cg_equiv``), ``make
check-views`` on its views and the average-power measurement of the
released and the ECO database with its own check.

.. image:: r18_layout.png

The 900 MHz ECO's finished layout, with the gates in red, drawn by
``make cg_picture`` (the README picture of release 1.3).

Runs
----

=======================  =======  ==========================================  ==========================================
Run                      Commit   Command                                     Result
=======================  =======  ==========================================  ==========================================
re-judgement             5621251  ``signoff run --record --only power,ir``    releases 1.0, 1.1 and the 1.2 grade pass
                                  on each released configuration's rebuilt    at full drain: 74.89, 74.93 and 82.49 mW,
                                  database (run record Power window)          drop 1.93%, 1.93% and 2.08%
record run               5621251  ``make signoff SIGNOFF_FLAGS=--record``     1.0 GHz: SIGNOFF PASS, 30 checks;
                                                                              900 MHz: killed for memory, judged again
                                                                              alone: SIGNOFF FAIL on electrical (test
                                                                              enables' slew), 29 checks pass
release run              217e8c3  ``make signoff SIGNOFF_FLAGS=--release``    SIGNOFF PASS on both ECO configurations,
                                                                              31 checks each with record 19 of 19; own
                                                                              checks, equivalence, views and average
                                                                              power pass on both grades; 88 min 20 s
full re-judgement        217e8c3  ``signoff run`` of ``uoq``, ``uoq-eco``     SIGNOFF PASS on all three under the
                                  and ``uoq-1000`` on the release run's       window, record 19 of 19 each
                                  databases
CI                       9fc3f47  ``.ci/run``                                 pass, 69 min 49 s on a loaded machine
CI                       432cbf8  ``.ci/run``                                 pass, 19 min 31 s beside sign-off runs
CI                       c4c15ae  ``.ci/run``                                 pass, 9 min 54 s on the idle machine
=======================  =======  ==========================================  ==========================================

The re-judgement used ``--only power,ir``: the full runs on the rebuilt
released databases were stopped or ran out of memory beside the record
run, and the two checks that the window changes were judged alone, with
``--record`` writing their ``power_mw`` figures to ``runs/signoff.csv``.
After the release run, on the idle machine, all three were judged in
full under the window on the release run's databases, and each gave
SIGNOFF PASS (run record Power window, Full sign-off runs under the
window).

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
5621251, with ``build`` linked to an empty folder. Both grades' releases
and ECOs, with GDS and views, were built in 24 minutes. The machine was
shared: the first re-judgement runs of the power window, a CI run at
lowest priority and the clock-gate timing reports ran beside it.

- **1.0 GHz.** ``SIGNOFF PASS uoq-cg-1000: 30 passed; not applicable:
  antenna, levels, faults, record``, and ``PASS grade 1000 checks: own
  checks, equivalence with the patched RTL, views, average power``. The
  constraint audits (``sdc``, 7,666 s) took most of the two hours.
- **900 MHz.** The sign-off run was killed when the machine ran out of
  memory, 25 minutes in (four power runs, two sign-off runs and the
  re-judgement runs at once). Its own checks, equivalence, views and
  average power passed (``PASS grade 900 checks``). The sign-off run was
  made again alone, in a clean checkout of the same commit with a copy of
  the record run's build (``make judged_900 SIGNOFF_FLAGS=--record
  SIGNOFF_JOBS=4``): ``SIGNOFF FAIL uoq-cg: 29 passed; failed:
  electrical``, the slew of the gates' test enables (run record Release
  1.3 clock gates, Test-enable slew of the record run). Every other check
  passed, and its figures were recorded.

``make signoff`` therefore ended with exit code 2 after 159 min 33 s. Of
the commits that followed before the release run, three change what
``make signoff`` builds or how it runs; the others add reports, tables,
own cases and documents:

- a54480e makes the patched sources once for both grades. In the record
  run each grade's first make found no stamps of its own for
  ``build/cg_src`` and copied the sources again, the 900 MHz grade while
  the 1.0 GHz grade was in its hold rounds; nothing read the copy at that
  moment, but the next run might.
- 6122c1e joins the test enables to the nearest BUF-driven net of the
  ``scan_en`` tree, measured before any gate is added.
- 59e9d7f measures a grade's two average powers one after the other, to
  hold the memory of the judging part down.

``runs/signoff.csv`` took the figures of both ECO configurations from the
record run (commit 217e8c3). The 900 MHz figures come from the layout
whose test enables went to other nets; those nets are static in the
workload, and the release run compares its own layout with them within
the record check's 2%.

Release run
-----------

``time make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 217e8c3, with ``build`` linked to an empty folder, on an otherwise
idle machine: exit code 0 after 88 min 20 s (user 574 min). Both grades'
releases, ECOs, GDS and views were built in the first 20 minutes, the
two sign-off runs and the own checks took the rest, and the constraint
audits (``sdc``, 4,015 s and 4,207 s) most of it. An earlier release run
of the same commit was cut off by a restart of the machine in its
constraint audits, after every other check of both configurations had
passed; nothing of it is used here.

In the build phase the hold rounds of release 1.1 and then those of the
900 MHz ECO ran a second time: ``cg_views`` runs the views in a second
make with ``MODE_SDC_STEM`` set to the ECO's constraints, which the
release 1.1 stages read too, and ``make -o`` on the kept files does not
keep their prerequisites. Both came out as before, and every final DEF
below equals that of the record run or of the working builds.

Sign-off, in full, 900 MHz (``signoff/uoq_cg.toml``)::

    PASS  lock           2 of 2      PASS  drc            3 of 3
    PASS  design        14 of 14     PASS  lvs            7 of 7
    PASS  bench         17 of 17     PASS  corners       20 of 20
    PASS  coverage       3 of 3      PASS  parasitics     3 of 3
    PASS  mutants        2 of 2      PASS  slack        117 of 117
    PASS  gatesim       24 of 24     PASS  clocks        55 of 55
    PASS  size           2 of 2      PASS  electrical    31 of 31
    PASS  equiv          6 of 6      PASS  sdc          49 of 49
    PASS  rtl            6 of 6      PASS  constrained  40 of 40
    PASS  structure      7 of 7      PASS  exceptions    3 of 3
    PASS  crossings     16 of 16     PASS  rebuilt        2 of 2
    PASS  frozen         7 of 7      N/A   levels
    PASS  placement      4 of 4      PASS  goals          7 of 7
    PASS  macros         7 of 7      N/A   faults
    PASS  grid           7 of 7      PASS  record        19 of 19
    PASS  routing        6 of 6      N/A   antenna
    PASS  power          4 of 4
    PASS  ir             2 of 2
    figures: bench_uops_per_cycle=8 bench_power_from_ns=634.4 bench_power_to_ns=1346.1 bench_empty_queue_latency_cycles=5 synth_cells=32803 die_area_um2=17090 core_area_um2=16799 cell_area_um2=6175.6 wire_length_um=5.8625e+05 power_mw=74.751 period_ns=1.111 setup_slack_ns=0.09885 hold_slack_ns=0.011059 timed_endpoints=79683 exceptions=25 excepted_endpoints=7256 max_delays_ns=42.222
    SIGNOFF PASS uoq-cg: 31 passed; not applicable: antenna, levels, faults

1.0 GHz (``signoff/uoq_cg_1000.toml``): the same 31 checks passed and the
same three were not applicable::

    figures: bench_uops_per_cycle=8 bench_power_from_ns=574.5 bench_power_to_ns=1214.5 bench_empty_queue_latency_cycles=5 synth_cells=32883 die_area_um2=17090 core_area_um2=16799 cell_area_um2=6279.8 wire_length_um=5.5216e+05 power_mw=82.285 period_ns=1 setup_slack_ns=0.09734 hold_slack_ns=0.011028 timed_endpoints=79649 exceptions=25 excepted_endpoints=7244 max_delays_ns=42
    SIGNOFF PASS uoq-cg-1000: 31 passed; not applicable: antenna, levels, faults

The record check compared each figure with ``runs/signoff.csv`` within
2%. At 900 MHz those figures are from the record run's layout, with its
test enables on other nets: setup slack 0.098850 against 0.098799 ns,
hold 0.011059 against 0.011014 ns, power 74.751 against 74.749 mW, cell
area 6,175.6 against 6,175.5 um2 (the two hold buffers). At 1.0 GHz every
figure equals the record run's.

Beside the sign-off runs, each grade's own checks, equivalence, views
and average power::

    PASS check_scan_shift: 24 chains of 289 to 290 flops shift as the chain file says on build/cg/final.v (6940 flops, 17 lockup latches, 14 s)
    PASS check_scan_shift: 24 chains of 289 to 290 flops shift as the chain file says on build/g1000/cg/final.v (6940 flops, 15 lockup latches, 14 s)
    PASS check_slvt: SLVT share 1.28% of 45300 cells on build/cg/final.v (at most 28%)
    PASS check_slvt: SLVT share 2.01% of 46156 cells on build/g1000/cg/final.v (at most 28%)
    PASS own checks: check-scan-shift check-reset-x check-mbist-gates check-slvt check-shift-ir
    PASS own checks: check-scan-shift check-reset-x check-mbist-gates check-slvt check-shift-ir
    [eqcheck] Verdict: EQUIVALENT (exit 0) (each grade's ECO netlist against the patched RTL)
    PASS check_views: files abstract liberty sdc scan agree with the layout
    PASS check_views: files abstract liberty sdc scan agree with the layout
    PASS check_average_power: uoq-average-cg-1000 56.84 mW against uoq-average-released-1000 79.56 mW, 28.6% lower, limit 63.60 mW (at most 63.60 mW and 0.80 of the released)
    PASS grade 1000 checks: own checks, equivalence with the patched RTL, views, average power
    PASS check_average_power: uoq-average-cg-900 51.79 mW against uoq-average-released-900 72.16 mW, 28.2% lower, limit 57.70 mW (at most 57.70 mW and 0.80 of the released)
    PASS grade 900 checks: own checks, equivalence with the patched RTL, views, average power

Figures of the 900 MHz ECO that differ from the record run's layout (run
record Release 1.3 clock gates): setup at SS +98.9 ps (record run
+98.8), at TT +319.3 ps (+333.7) and at FF +370.9 ps (+392.0); hold at
FF +11.1 ps, TT +16.8 ps and SS +25.1 ps (+11.0, +16.8, +25.3); 45,300
placed cells (45,298); VSS drop 1.911% (1.907%). Full-drain power
(74.75 mW, macros 45.12), VDD drop (1.880%) and average power (51.79 mW)
are the same to the digits given.

Databases
~~~~~~~~~

The final DEFs of the release run, by sha256, against the record run of
commit 5621251 and against the working builds of the mend:

==========================  ================  ==============================================
DEF                         sha256 (start)    Same as
==========================  ================  ==============================================
``pnr/final.def`` (1.0)     170f1b3caf02...   record run, working builds
``eco/final.def`` (1.1)     23ad9d67f143...   record run, working builds
``g1000/eco/final.def``     f41b28d9c38e...   record run, working builds
``g1000/cg/gates.def``      ead0e10ff0f5...   record run, working build of the mend
``g1000/cg/final.def``      6f9a005c5a29...   record run, working build of the mend
``cg/gates.def``            d961800e8962...   working build of the mend (the record run's
                                              differs: test enables on other nets)
``cg/final.def``            e17f7ebbc26c...   working build of the mend, and the release run
                                              of the same commit that a restart cut off
==========================  ================  ==============================================

The layout picture of the README and of this record is drawn by ``make
cg_picture`` from the release run's ``build/cg/final.def``.

CI
--

``.ci/run`` passed on clean clones with an empty home folder, each run
calling ``make ci`` with its three parts side by side:

- commit 9fc3f47 (the first with the parts side by side), 69 min 49 s, at
  lowest priority beside the record run's build and the first
  re-judgement runs, with the machine loaded far past its 15 cores;
- commit 432cbf8, 19 min 31 s, with one sign-off run of four jobs and two
  power runs of two jobs on the machine (load about 6 to 8);
- commit c4c15ae, 9 min 54 s (user 39 min), on the machine idle after the
  release run, with ``HOME`` set to an empty folder. Sign-off's own groups
  on the released sources took 133 s for mutants and the two early
  sign-off runs 483 s and 486 s, their constraint audits most of it. A
  first try with the whole environment emptied (``env -i``) stopped at
  once in synthesis, which reads the platform's folder from
  ``FLOW_HOME``, a variable of the build machine (see Building in the
  README); it ran nothing else.

In the second run sign-off's own groups on the released and the patched
sources took 5 min (mutants 232 s), each grade's synthesis, layout to the
chain stitch, rule check and equivalence about 3 min, and the two early
sign-off runs the remaining 16 min, most of it their constraint audits
(``sdc``, 977 s and 997 s at two jobs each). On the idle machine CI
stays within its 20-minute aim. It leaves the ECO's layout,
its views and the patched netlist's equivalence to ``make signoff``,
since they start from each grade's finished release database, which CI
does not build.
