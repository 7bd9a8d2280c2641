Release 1.1 timed at 1.0 GHz
============================

The 1.0 GHz grade starts from the paths of the signed-off 900 MHz layout.
We timed the release 1.1 database (the hold ECO of ``build/eco``, built from
commit eb6d039) under the grade's constraints, with sign-off's own slack
check and nothing else changed::

    signoff run signoff/uoq_1000.toml --only slack -D layout=build/eco/final \
      -D netlist=build/synth/uoq.v -j 6 --out build/signoff/g1000-on-1.1

The constraints are those of ``constraints/uoq_1000``: the core clock at
1.000 ns in func, capture, mbist and tap, the port budgets at their 900 MHz
figures in picoseconds, and the register file derated by the kit's own
spread between TT and SS or FF (late delays 1.68 and setup checks 1.62 at
SS, early delays 0.63 at FF). The endpoints were counted by class with
``scripts/slack_table.py`` from the timing facts of that run
(``timing/MODE/CORNER/sta.tsv``). Each endpoint counts once, in the class
of its worst path.

Setup
-----

Five endpoints miss, all of them macro inputs at SS, by 36.4 ps at worst.
Shift keeps its 10 ns clock and has no miss. TT and FF have none.

::

    signoff: fail setup/func/SS: -0.03641 ns (at least 0),
      u_queue.u_decode_input.g_input[0].side_q[0]$_DFF_P_/QN to u_bank5.u_ram/wdata_in[34];
      5 of 14736 endpoints miss, by 0.1142 ns in all
    signoff: fail setup/mbist/SS: -0.022807 ns (at least 0),
      u_mbist.element[2]$_SDFFE_PP0P_/QN to u_bank4.u_ram/wdata_in[11];
      2 of 13451 endpoints miss, by 0.03706 ns in all

.. list-table:: Setup endpoints at SS, by class
   :header-rows: 1

   * - Mode
     - Endpoints
     - Under 0 ps
     - Under +50 ps
     - Worst (ps)
   * - func, capture, tap
     - 16,976
     - 5 macro inputs
     - 97 macro inputs, 1 macro output, 1 window, 1 other register
     - -36.4
   * - mbist
     - 15,557
     - 2 macro inputs
     - 29 macro inputs, 1 macro output
     - -22.8
   * - shift
     - 16,907
     - 0
     - 0
     - +4,780.3

The worst slack of each class over all modes at SS was: macro input -36.4,
macro output +25.5, window and compactor +46.7, other registers +29.2,
decode inputs +89.3, rename outputs +111.8, fill bus +130.7, APB and TAP
+205.4 and scan shift +280.3 ps. The five failing ends are write data of
banks 5, 4 and 2, from the decode side registers of input 0 and from the
BIST data register.

The worst path runs through 22 cells from ``side_q[0]`` (fanout 39) to
``u_bank5.u_ram/wdata_in[34]``. Its last two stages cost 232 ps at SS: an
AO32x1 in the bank wrapper drives its net with a 201 ps slew, and a hold
buffer (HB2xp67, 120 ps) added at the macro pin stands behind it. The
release 1.1 layout was repaired against 1.111 ns, so nothing sized these
stages for more. The derate adds 31 ps to the macro's setup check.

Hold
----

No endpoint is under 10 ps in any mode or corner. The worst are 11.0 ps at
FF, 16.8 ps at TT and 24.5 ps at SS, as in release 1.1, since the period
moves no hold check. The macro inputs keep at least 30.1 ps at FF and the
macro outputs 88.8 ps with the FF derate.

The derates on release 1.1
--------------------------

``make macro_derate_study`` times release 1.1 at its own 1.111 ns in the
timer that sign-off uses, one corner a session, without and with the
grade's derates. Release 1.1 itself is not changed.

.. list-table::
   :header-rows: 1

   * - Paths
     - SS setup without (ps)
     - SS setup with (ps)
     - FF hold without (ps)
     - FF hold with (ps)
   * - to macro inputs
     - 105.59
     - 74.59
     - 30.09
     - 30.09
   * - from macro outputs
     - 262.96
     - 136.52
     - 147.67
     - 88.81
   * - whole block
     - 105.59
     - 74.59
     - 11.01
     - 11.01

Release 1.1 would keep positive setup and its 10 ps of hold with the
derates at 900 MHz. The macro's setup check grows from 50 to 81 ps, and its
output delay from 240 to 366 ps at SS and from 196 to 137 ps at FF. The
derate takes 31 ps from the worst macro input and 126 ps at SS and 59 ps at
FF from the worst macro output.

::

    STUDY SS max with to macro inputs: 74.59 ps at u_bank5.u_ram/wdata_in[34]
    STUDY SS max with from macro outputs: 136.52 ps at u_bank5.bist_mismatch$_SDFF_PP0_/D
    STUDY FF min with from macro outputs: 88.81 ps at u_queue.u_staging.entry1[104]$_DFF_P_/D

Choice of fixes
---------------

One class misses, by at most 36.4 ps, and every other class keeps 25 ps or
more. The release 1.1 layout was built and repaired against 1.111 ns, so
its synthesis, placement repair and tree repair never saw the grade's
targets or the derated macro. The first attempt therefore builds the grade
with the flow's scripts and the grade's constraints alone, from synthesis
on, and judges it at placement and global route:

- Synthesis maps for 1.000 ns and the derated macro.
- Placement and clock tree repair size the bank wrappers' last stages and
  the decode side registers' fanout for the macro inputs.
- Hold repair runs after detailed routing, in every mode at every corner
  with the constraints read after the extracted wires, as the 1.1 ECO
  did. Only the ends that miss are padded, so the hold buffer that now
  stands at the worst macro pin is placed only where hold needs it.

The floorplan, the macro places and the clock tree stay as they are. A
later clock to the macros would help the macro inputs, but the macro
outputs keep only 25.5 ps with the derates, so useful skew is held back
unless the repaired layout still misses at the macros.
