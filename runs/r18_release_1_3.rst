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

.. image:: layout.png

The 900 MHz ECO's finished layout, with the gates in red, drawn by
``make cg_picture`` (README picture).

Runs
----

RUNS_TABLE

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

RELEASE_RUN

CI
--

CI_TEXT
