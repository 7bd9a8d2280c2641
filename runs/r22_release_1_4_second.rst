Release 1.4 second build
========================

The second build of release 1.4 adds the spare clusters to each grade's
release 1.3 database with every net of release 1.3 kept (run record
Release 1.4 held leaf nets). It replaces the first build of commits
3c0c2ee and a5a4a5c (run record Release 1.4). ``make signoff`` builds each
grade's release, its clock-gating ECO and then its spares, side by side,
and judges the spare database by its sign-off configuration
(``signoff/uoq_sp.toml``, ``signoff/uoq_sp_1000.toml``) beside the own
checks on its netlist, the spare reach, its equivalence with the patched
RTL (``make sp_equiv``), ``make check-views`` on its views and the
average power of release 1.3 and release 1.4 with its own check.

.. image:: layout.png

The 900 MHz spare layout of the record run, with the spares in red, drawn
by ``make sp_picture`` (README picture). The 1.0 GHz grade is in
``r21_layout_1000.png``.

Runs
----

=======================  =======  ==========================================  ==========================================
Run                      Commit   Command                                     Result
=======================  =======  ==========================================  ==========================================
record run               ffb773d  ``make signoff SIGNOFF_FLAGS=--record``     SIGNOFF PASS on both spare configurations,
                                                                              30 checks each; own checks, spare reach,
                                                                              equivalence, views and average power pass
                                                                              on both grades; exit 0 after 76 min 17 s
release run              53fadd8  ``make signoff SIGNOFF_FLAGS=--release``    SIGNOFF PASS on both spare configurations,
                                                                              31 checks each with record 19 of 19; own
                                                                              checks, spare reach, equivalence, views
                                                                              and average power pass on both grades;
                                                                              exit 0 after 85 min 10 s
CI                       cad66ce  ``.ci/run``                                 pass, 12 min 30 s on the idle machine
=======================  =======  ==========================================  ==========================================

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
ffb773d, with ``build`` linked to an empty folder. The hold rounds ran
once in each of the four grade stages that use them (release 1.1, the
1.2 grade and the two clock-gating ECOs); in the two spare ECOs they
timed every mode and corner once and repaired nothing. The spare
placement took 6 attempts at 900 MHz and 4 at 1.0 GHz, as in the trial
builds.

- **900 MHz.** ``SIGNOFF PASS uoq-sp: 30 passed; not applicable:
  antenna, levels, faults, record``.
- **1.0 GHz.** ``SIGNOFF PASS uoq-sp-1000: 30 passed; not applicable:
  antenna, levels, faults, record``.

Sign-off, in full, 900 MHz (``signoff/uoq_sp.toml``), the same counts at
1.0 GHz but goals 8 of 8::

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
    PASS  crossings     16 of 16     PASS  rebuilt        3 of 3
    PASS  frozen        10 of 10     N/A   levels
    PASS  placement      4 of 4      PASS  goals          7 of 7
    PASS  macros         7 of 7      N/A   faults
    PASS  grid           7 of 7      N/A   record
    PASS  routing        6 of 6      N/A   antenna
    PASS  power          4 of 4
    PASS  ir             2 of 2

Excerpts of the 900 MHz report::

    frozen    netlist: 0 changes; note: netlist: frozen.except allows 1097 changes
              clock_tree: 0 changes; note: clock_tree: frozen.except allows 53 changes
              listed: 0 frozen.except names that match no change
    goals     hold_slack_ns 0.01029 (at least 0.01); setup_slack_ns 0.098871 (at least 0)
              power_mw 74.815 (at most 75.5)
    ir        drop/VDD 1.8811 % (at most 2.4); drop/VSS 1.9114 % (at most 2.4)
    slack     hold/func/FF 0.01029 ns (at least 0), fill_in[584] to u_fill.stage1[584]$_DFF_P_/D
    clocks    slew/func/TT 34.051 ps (at most 60), scan_lockup_chain18_223/CLK
    rebuilt   signoff/uoq_spares.csv equals build/sp/spares.csv

The frozen table excepts only ``spare_*``: no hold buffer was added. The
1.0 GHz report gives hold 0.010784 ns, setup 0.09709 ns, 82.364 mW, drop
1.9964% (VDD) and 1.9516% (VSS), and its worst clock-pin slew at TT is
30.995 ps. Its frozen check allows 1,096 netlist changes and 52 on the
clock tree.

Beside the sign-off runs, each grade's checks::

    PASS check_spare_reach: 45300 cells, 63 clusters (53 full, 10 channel), farthest cell u_bank6._333_ at 105.408, 57.105 is 19.575 um from cluster 30
    PASS check_spare_reach: 46156 cells, 64 clusters (52 full, 12 channel), farthest cell u_queue.u_rename_output._14746_ at 51.678, 34.155 is 19.737 um from cluster 21
    PASS check_slvt: SLVT share 1.25% of 46397 cells on build/sp/final.v (at most 28%)
    PASS check_slvt: SLVT share 1.97% of 47252 cells on build/g1000/sp/final.v (at most 28%)
    PASS check_shift_ir: both rails within 3%, worst rail VSS at 0.734%
    PASS check_shift_ir: both rails within 3%, worst rail VSS at 0.736%
    PASS check_views: files abstract liberty sdc scan agree with the layout
    PASS check_average_power: uoq-average-sp-900 51.85 mW against uoq-average-cg-900 51.79 mW, -0.1% lower, limit 52.31 mW (at most 52.31 mW and 1.01 of the released)
    PASS check_average_power: uoq-average-sp-1000 56.91 mW against uoq-average-cg-1000 56.84 mW, -0.1% lower, limit 57.40 mW (at most 57.41 mW and 1.01 of the released)
    PASS grade 900 checks: own checks, spare reach, equivalence with the patched RTL, views, average power
    PASS grade 1000 checks: own checks, spare reach, equivalence with the patched RTL, views, average power

The two shift-drop lines ran side by side, one for each grade, and the log
does not say which is which. The average-power check prints the change as
a saving, so an increase reads as a negative figure lower. The
equivalence of each spare netlist with the patched RTL ended ``Verdict:
EQUIVALENT (exit 0)`` with ``scan_en`` held at 0.

The mutant check caught 30 of 30 mutants and 19 of 20 controls at
900 MHz (survivor 90), and 28 of 30 and 19 of 20 at 1.0 GHz (survivors 3,
29 and 90). These are the three survivors of releases 1.0 to 1.3 that
``make mutant-proofs`` proves equivalent; the patched RTL and the bench
are those of release 1.3.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
53fadd8, which adds the record run's figures to ``runs/signoff.csv``:

- **900 MHz.** ``SIGNOFF PASS uoq-sp: 31 passed; not applicable:
  antenna, levels, faults``, with ``record`` 19 of 19.
- **1.0 GHz.** ``SIGNOFF PASS uoq-sp-1000: 31 passed; not applicable:
  antenna, levels, faults``, with ``record`` 19 of 19.

Every figure of the record lies where the record run put it, such as::

    record    hold_slack_ns 0.01029, recorded as 0.01029 (within 0.0222)
              setup_slack_ns 0.098871, recorded as 0.098871 (within 0.0222)
              power_mw 74.815, recorded as 74.815 (within 1.5)

The own checks, the spare reach, the equivalence, the views and the
average power (51.85 and 56.91 mW) passed on both grades as in the record
run, and the make ended with exit 0 after 85 min 10 s. The mutant check
drew differently at 900 MHz: 29 of 30 mutants (96.7%, survivor 29) and 19
of 20 controls (survivor 90). At 1.0 GHz it left survivors 3, 29 and 90
as in the record run. All are among the three that ``make
mutant-proofs`` proves equivalent.

CI
--

``.ci/run`` on a clean clone of commit cad66ce with ``HOME`` set to an
empty folder, after the release run, on the idle machine: pass, exit 0
after 750 s (12 min 30 s). CI runs ``signoff/uoq_cg.toml --only
design,bench`` on the patched RTL and model, which release 1.4 shares, and
builds no ECO layout, so the spare ECO's change does not reach it.

Databases
---------

The final DEFs of the record run, by sha256:

=============================  ================  ==========================================
DEF                            sha256 (start)    Same as
=============================  ================  ==========================================
``build/pnr/final.def``        170f1b3caf021adf  release 1.3's; release run
``build/eco/final.def``        23ad9d67f1432da4  release 1.3's; release run
``build/cg/final.def``         e17f7ebbc26c84f4  release 1.3's; release run
``build/sp/final.def``         708926b6ad833996  trial build; release run
``build/g1000/pnr/final.def``  6988713b9b292b46  release 1.3's; release run
``build/g1000/eco/final.def``  f41b28d9c38e8008  release 1.3's; release run
``build/g1000/cg/final.def``   6f9a005c5a29c70d  release 1.3's; release run
``build/g1000/sp/final.def``   32b0df34fdcdd912  trial build; release run
=============================  ================  ==========================================

"Release 1.3's" is the working build of release 1.3 and 1.4's first
build, whose DEFs equal release 1.3's release run. The change to
``eco/hold_rounds.py`` (a first check with its own goal) leaves the hold
rounds of releases 1.1 to 1.3 as they were.
