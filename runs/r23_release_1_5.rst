Release 1.5
===========

Release 1.5 mends the APB registers, whose read data and error flag were
lost when an access waited for ``apb_pready`` (commit e82f50f), and lays
both grades out anew from the mended RTL by the stages of release 1.4:
synthesis, layout to GDS with the slew repair, the hold ECO (hold rounds at
1.0 GHz), the clock-gating ECO with its patched RTL, and the spare-cell
ECO. ``make signoff`` builds them and judges each grade's spare database by
``signoff/uoq_sp.toml`` and ``signoff/uoq_sp_1000.toml`` beside the own
checks, the spare reach, the equivalence with the patched RTL, ``make
check-views`` and the average power.

.. image:: layout.png

The 900 MHz layout of the record run, spares in red, drawn by ``make
sp_picture``. The 1.0 GHz grade is in ``r23_layout_1000.png``.

Runs
----

==================  =======  ==========================================  ===============================================
Run                 Commit   Command                                     Result
==================  =======  ==========================================  ===============================================
bench, RTL          e82f50f  ``signoff run ... --only lock,design,       bench 18 of 18 on the RTL and on the patched
                             bench`` and ``--only mutants,coverage``     RTL; mutants 100% of all and of control
first layout        e82f50f  ``make signoff SIGNOFF_FLAGS=--record``     900 MHz: views 5.1 ps optimistic at
                                                                         ``ren_uop[0]``; 1.0 GHz: 10.0 ps at
                                                                         ``tap_tdo``, hold at FF 9.56 ps in the spare
                                                                         stage, 28 hold buffers against the frozen table
all ports moved     db6851a  the same                                    slew repair after routing did not converge at
                                                                         900 MHz (2 pins left after 3 rounds)
outputs moved       d42a670  the same                                    spare flops' leaf-net rule found no flop (names
                                                                         compared with the DEF's escapes); stopped
rule mended         eca5f02  the same                                    1.0 GHz spare placement stopped: a tie net with
                                                                         its driver alone; 900 MHz: only ``rebuilt``
                                                                         failed, average power over release 1.4's bound
ties, bounds        e4f9d4f  ``make GRADE=1000 sp_layout`` and judge     1.0 GHz: test-enable slew 0.329 ns at SS on
                                                                         six clock-gate pins
record run          8956a22  ``make judge_900 judge_1000                 SIGNOFF PASS on both spare configurations,
                             SIGNOFF_FLAGS=--record`` on the build of    30 checks each; own checks, spare reach,
                             ``make -j 2 build_900 build_1000``          equivalence, views and average power pass
CI                  8956a22  ``.ci/run``                                 pass, exit 0 after 598 s, at lower priority
                                                                         beside the layout build
release run         82bb4df  ``make signoff SIGNOFF_FLAGS=--release``    SIGNOFF PASS on both, 31 checks each,
                                                                         record 19 of 19; exit 0 after 3,764 s
==================  =======  ==========================================  ===============================================

The APB fault
-------------

The locked bench's ``reset_apb`` test releases ``apb_presetn`` 1 ns after
an ``apb_pclk`` edge and starts, in that cycle, a read of ``CTRL``, a read
of 0x008 and a write to 0x00C, allowing one wait cycle. On the old RTL it
failed with three lines (read of 000 returned 0, and neither unmapped
access raised ``apb_pslverr``). The read data and error flag were loaded
at the end of the setup phase and cleared on the next edge, and an access
whose setup phase is sampled in the last cycle of the APB reset waits one
cycle. They are now kept on every edge of an access phase with
``apb_pready`` low. On the mended RTL and on the clock-gating patched RTL
the bench passes, and at 900 MHz the mutants reach 100% of all and of
control, with line coverage 99.6% and branch coverage 95.0%.

The fix needs a hold path for each of the 33 registers, at least one gate
each, and a full spare cluster has one AO22 and one AO32, so it was not
made with the spares on release 1.4; both grades were laid out anew.

Changes to the stages
---------------------

- **Output buffers beside their pins** (commits 1ccd3ea, d42a670). In the
  first layout, port buffers lay 9 um from their pins at the median and up
  to 44 um. ``make check-views`` found the models 5.1 ps optimistic at
  ``ren_uop[0]`` (900 MHz, buffer 12 um away) and 10.0 ps at ``tap_tdo``
  (1.0 GHz, 26.7 um; the timer gave 9.8 ps on the wire from the buffer to
  the pin), over the 5 ps bar; every input agreed with the timer. Taking
  every port buffer back to its pin lined the north edge with the decode
  inputs' 576 buffers, and the 900 MHz slew repair after routing then left
  2 pins over after 3 rounds: a rerouted net of the fill bus ran 270 um for
  a 32 um span under that edge. Only output buffers are now moved, the fill
  bus's into the east fill region; all 1,493 lie within 5 um of their pins.
- **Spare flops off leaf nets with little hold** (commits db6851a,
  eca5f02). At 1.0 GHz the spare flops took hold at FF from 11.05 ps in
  the clock-gated stage to 9.56 ps, and the fallback hold rounds added 28
  buffers, which the frozen table does not except. A leaf net that clocks
  a flop with less than 13 ps of hold at FF in any mode now takes no spare
  flop: 188 of 477 flop-only leaf nets are left out at 900 MHz and 159 of
  283 at 1.0 GHz. The first version of the rule compared the timer's names
  with the database's, which keep the DEF's escapes, and found almost no
  flop.
- **Tie cells with no input** (commit 2c531fa). Two 1.0 GHz clusters had a
  tie cell nearest to no input; its net held the driver alone and was not
  routed. Such a tie cell's output is now left open.
- **One bank on a scan-enable net** (commit 8956a22). Five 1.0 GHz banks
  took one BUFx4's leaf net of the scan-enable tree for their clock gates'
  test enables, which reached 0.329 ns of slew at SS against 0.32 ns.

Record run
----------

``make -j 2 build_900 build_1000`` on commit 8956a22 rebuilt the
clock-gated and spare stages (synthesis and the earlier stages were those
of commit eca5f02, whose inputs they share), and ``make judge_900
judge_1000 SIGNOFF_FLAGS=--record`` judged them; the hold ECO added 83
buffers at 900 MHz and the 1.0 GHz hold rounds 157, the clock-gating ECO 6
and 2, and the spare stage's hold check repaired nothing. The spare
placement routed at attempt 6 (900 MHz) and 10 (1.0 GHz).

- **900 MHz.** ``SIGNOFF PASS uoq-sp: 30 passed; not applicable:
  antenna, levels, faults, record``.
- **1.0 GHz.** ``SIGNOFF PASS uoq-sp-1000: 30 passed; not applicable:
  antenna, levels, faults, record``.

Excerpts of the reports::

    900 MHz
    frozen    pins, pin_order, outline, placement, clock_tree, netlist, M8, V8, M9: 0 changes
    goals     hold_slack_ns 0.010385 (at least 0.01); setup_slack_ns 0.14384 (at least 0)
              power_mw 75.453 (at most 75.5)
    ir        drop/VDD 1.8054 % (at most 2.4); drop/VSS 1.808 % (at most 2.4)
    slack     hold/func/FF 0.010385 ns, u_fill.stage2[29]$_DFF_P_/QN to u_fill.stage2[22]$_DFF_P_/SI
              setup/func/SS 0.14384 ns, u_bank7.u_ram/rdata_out[55] to u_bank7.bist_mismatch$_SDFF_PP0_/D
    clocks    slew/func/TT 31.166 ps (at most 60)
    mutants   all 100 %, 30 of 30 caught; control 100 %, 20 of 20 caught
    1.0 GHz
    goals     hold_slack_ns 0.011042; setup_slack_ns 0.088978; power_mw 81.689 (at most 82.42)
    ir        drop/VDD 1.8749 %; drop/VSS 2.0574 % (at most 2.4)
    slack     setup/func/SS 0.088978 ns, dec_side[48] to u_counters.uops_in_event[2]$_SDFF_PP0_/D
    clocks    slew/func/TT 36.667 ps (at most 60)

Beside the sign-off runs::

    PASS check_spare_reach: 46210 cells, 60 clusters (49 full, 11 channel), farthest cell u_queue.u_rename_output._14891_ at 118.422, 17.955 is 19.575 um from cluster 17
    PASS check_spare_reach: 46563 cells, 59 clusters (48 full, 11 channel), farthest cell hold8420 at 1.269, 81.675 is 19.494 um from cluster 39
    PASS check_slvt: SLVT share 1.49% of 47240 cells on build/sp/final.v (at most 28%)
    PASS check_slvt: SLVT share 1.05% of 47574 cells on build/g1000/sp/final.v (at most 28%)
    PASS check_scan_shift: 24 chains of 289 to 290 flops shift as the chain file says on build/sp/final.v (6940 flops, 11 lockup latches, 11 s)
    PASS check_scan_shift: 24 chains of 289 to 290 flops shift as the chain file says on build/g1000/sp/final.v (6940 flops, 8 lockup latches, 9 s)
    PASS check_shift_ir: both rails within 3%, worst rail VSS at 0.733%
    PASS check_shift_ir: both rails within 3%, worst rail VSS at 0.735%
    PASS check_views: files abstract liberty sdc scan agree with the layout
    PASS check_average_power: uoq-average-sp-900 52.41 mW against uoq-average-cg-900 52.35 mW, -0.1% lower, limit 52.87 mW (at most 52.87 mW and 1.01 of the released)
    PASS check_average_power: uoq-average-sp-1000 56.28 mW against uoq-average-cg-1000 56.20 mW, -0.1% lower, limit 56.76 mW (at most 56.76 mW and 1.01 of the released)
    PASS grade 900 checks: own checks, spare reach, equivalence with the patched RTL, views, average power
    PASS grade 1000 checks: own checks, spare reach, equivalence with the patched RTL, views, average power

The model figures of ``make check-views`` lie at most 1.3 ps on the
optimistic side (late clock-to-output of ``fill_out[0]`` at SS) and 6.4 ps
on the safe side (hold of ``ren_ready`` at SS), over both grades. The two
shift-drop lines ran side by side and do not say which grade is which.

Power
-----

Full-drain power of the clock-gated stages, by ``signoff run
signoff/uoq_cg.toml --only power`` (and ``uoq_cg_1000.toml``) on the
build of commit eca5f02, whose clock-gated stages differ from the record
run's only in the test-enable nets: 75.389 mW and 81.606 mW. Average power
over the whole workload run:

=====================  =========  =========  ===============================
Stage                  900 MHz    1.0 GHz    Build
=====================  =========  =========  ===============================
clock-gated, first     51.47 mW   56.59 mW   first layout, no buffer moved
clock-gated            52.35 mW   56.20 mW   record run
spare (release 1.5)    52.41 mW   56.28 mW   record run
release 1.4            51.85 mW   56.91 mW   release run of 53fadd8
=====================  =========  =========  ===============================

The spare stage's bounds are 1.01 times the clock-gated stage of the same
layout (52.87 and 56.76 mW); release 1.4's bound at 900 MHz, 52.31 mW, is
missed by 0.10 mW. At 1.0 GHz the figure fell. The 0.88 mW rise at
900 MHz comes from the clock tree, which the tree builder made of twice as
many buffers after the output buffers moved (run record Release 1.5
reports and the 900 MHz clock tree).

Pins and straps
---------------

The floorplan DEFs (``2_power_grid.def``) built at commit 53fadd8 and at
release 1.5 are equal, for both grades, in ``DIEAREA``, the ``PINS``
section (11,072 lines) and every special-net line on M8, V8 and M9
(1,013 lines); each later stage's frozen check keeps these to the final
DEF.

Databases
---------

Final DEFs of the record run, by sha256 (start):

=============================  ================
DEF                            sha256 (start)
=============================  ================
``build/pnr/final.def``        dfe94f0fbd148376
``build/eco/final.def``        7dd620fe4d15603d
``build/cg/final.def``         8a0c35d34a1d94a6
``build/sp/final.def``         dc9ab3cdb2b96f89
``build/g1000/pnr/final.def``  f4d442d8a2f1abc9
``build/g1000/eco/final.def``  7854897cd414c9eb
``build/g1000/cg/final.def``   3a48af17503f0cc5
``build/g1000/sp/final.def``   9a94f63b949f3cfb
=============================  ================

Not run for release 1.5: ``make sp_parasitics``, ``make
sp_leaf_arrivals``, ``make clock_gate_timing``, ``make cg_gate_cases`` and
the sign-off of the earlier stages (``make signoff_1_3`` and the like).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
82bb4df, which adds the record run's figures to ``runs/signoff.csv``,
with ``build`` linked to an empty folder:

- **900 MHz.** ``SIGNOFF PASS uoq-sp: 31 passed; not applicable:
  antenna, levels, faults``, with ``record`` 19 of 19.
- **1.0 GHz.** ``SIGNOFF PASS uoq-sp-1000: 31 passed; not applicable:
  antenna, levels, faults``, with ``record`` 19 of 19.

Both grades' checks passed (own checks, spare reach, equivalence with the
patched RTL, views, average power 52.41 and 56.28 mW), and the make ended
with exit 0 after 3,764 s (62 min 44 s). All eight final DEFs equal the
record run's by sha256.
