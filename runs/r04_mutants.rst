Surviving mutants and the stronger bench
========================================

The mutant check passed at its first full run (commit 1e53951) with seven
survivors out of the 30 general and 20 control mutants. Each survivor got a
closer look and, where one could be found, a test in the bench. The bench
change is commit 15f9b6c (``tb/uoq_tb.sv`` only). The result, from
``signoff run signoff/uoq.toml --only bench,mutants -j 4``::

    PASS  bench        17 of 17 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 258 s

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
     - Test or reason
   * - TAP next state from Update-DR with TMS high (``uoq_tap.v``)
     - survived
     - caught
     - ``reset_tap`` chains scans from Update-IR and Update-DR straight
       to Select-DR, as IEEE 1149.1 allows, and checks IDCODE and BYPASS
   * - bit 3 of the window head index (``uoq_window.v``)
     - survived
     - caught
     - ``backpressure`` adds bursts that leave the window at many fill
       levels, so that sixteen slots leave in one cycle from many head
       positions
   * - BIST sequencer active flag (``uoq_mbist.v``)
     - survived
     - caught
     - ``mbist`` runs a second BIST after a completed one and checks that
       the results are cleared and done again
   * - staging chain terms at slot 6, two mutants (``uoq_staging.v``)
     - survived
     - survive
     - They change only greedy terms for a run of two adjacent pairs ending
       at slot 6, which needs one micro-op to be both a head and a tail
       class. A Yosys equivalence run (``equiv_simple``, ``equiv_induct``)
       of ``uoq_staging`` with each mutant against the original proved all
       outputs equal; the same change at slot 4, as a control, was not
       proved and was caught by 11 of the 12 runs. The proof scripts were
       scratch work and are not kept in the project.
   * - clear of the second head index copy (``uoq_window.v``)
     - survived
     - survives
     - The second copy can lag the first only in the cycle after a clear,
       while the window is empty, so no output reads it. An induction proof
       of that property (Yosys ``sat -tempinduct``) passed, and the same
       property without the empty-window condition failed as a control.
       The proof was scratch work and is not kept.
   * - bank 2 enables not held off in scan shift or reset (``uoq_bank.v``)
     - survived
     - survives, listed miss
     - The hold-off acts only while ``scan_en`` is high or during the first
       edge of a core reset. Driving ``scan_en`` in a bench run was tried
       and caught the mutant on the RTL, but in the stitched netlist
       ``scan_en`` shifts every chain, so the same run would fail the
       gate-level simulation; that test was taken out again. No port shows
       a bank access during a core reset. No test covers this mutant.

The bench also gained the checks that the design review asked for: three
snapshots (an odd number) before a core reset, with the holding registers
compared exactly afterwards and no new snapshot; a core reset alone after a
completed BIST with a planted fault, after which the status must read the
same fail bits and rows and no new run may start; and an exact snapshot
before the APB reset.
