Mutant bench that would not build
=================================

The first mutant run (commit f9027d0, ``signoff
run signoff/uoq.toml --only mutants,coverage -j 4``) passed coverage and then
failed mutants before any mutant was drawn::

    PASS  coverage     3 of 3 items passed, 76 s
    ERROR mutants      0 of 1 items passed, 78 s
            error run: the bench does not build: %Error-ASSIGNIN: mutated.v:6328:26:
            Assigning to input/const variable: 'dec_side'

Cause
-----

The netlist that the sign-off tool builds from the RTL tied the Q outputs of
the decode input register's valid bits to the ``dec_side`` port bits::

    assign { _2096_[15:9], dec_side[8], _2096_[7:1], dec_side[0] } = _6177_;

``uoq_decode_input`` calls its static function ``count_valid`` from two
always blocks, once on the registered valid bits and once on the valid bits
of the port. A static function has one argument variable for all its calls,
and the front end joined the two nets through it. A reduced copy of the
module with the same front-end commands showed the fault, and the same copy
with ``function automatic`` did not. Simulators give each call its own
arguments, which is why the bench had passed.

Fix
---

Every function in the RTL is now automatic (commit 1e53951). After the change
the front end's netlist of the whole design ties no register output to an
input port, and the mutant run passes:

.. list-table::
   :header-rows: 1

   * - Run
     - mutants
     - coverage
   * - before
     - error, bench does not build
     - pass
   * - after (commit 1e53951, ``--only mutants -j 4``, 241 s)
     - pass, 7 survivors
     - not rerun

Synthesis gave the same 32,622 cells at depth 24 before and after, and the
equivalence check passed on both netlists, so the synthesis front end was not
affected. The survivors are listed in the trial placement record with the
tests still to write for them.
