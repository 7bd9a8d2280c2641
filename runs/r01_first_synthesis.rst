First synthesis and the window depth
====================================

Synthesis at the SS corner (LVT and SLVT, registers kept with their names and
polarity) of the full RTL at three window depths. Depths 16 and 20 come from
commit fe1c2bd, depth 24 from commit b11260a, which changes only the default
depth. Command: ``make synth WINDOW_DEPTH=N SYNTH_DIR=build/synth_dN``.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Cells
     - Registers
     - Area (um2, macros included)
     - SLVT share
   * - 16
     - 27,868
     - 6,364
     - 6,159.7
     - 0.9%
   * - 20
     - 31,474
     - 6,665
     - 6,658.7
     - 0.9%
   * - 24
     - 32,622
     - 6,961
     - 6,875.0
     - 1.1%

Cells by unit at depth 16 and 24, against the plan's estimate at 16:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan at 16
     - Measured at 16
     - Measured at 24
   * - queue datapath (``u_queue``)
     - 33,900
     - 19,293
     - 24,020
   * - fill pipe (``u_fill``)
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
   * - total
     - about 41,000
     - 27,868
     - 32,622

Decision
--------

The plan sets ``WINDOW_DEPTH`` after the first synthesis to come nearest
48,000 cells within 12 to 24. Every depth is below that, so the depth is 24,
the largest the architecture accepts. The size stays short of the plan: 32,622
cells is 68% of 48,000. The design is neither padded nor cut. The difference
is mostly in the queue datapath, for two reasons that come from the timing
work on the window loop:

- The window keeps each micro-op where it was written and reads the slots
  through a rotation by a head pointer, so the 1,136-bit payload has no shift
  multiplexer in front of it.
- Rename slot k can only take window slots k to 2k, since every survivor
  before it consumes one or two slots. The crossbar builds only those 36
  inputs instead of a full 24-to-8 array.

Synthesis reported the 1,111 ps clock met within 2 ps of its own layout
estimate at every depth, and the window loop itself met with 150 ps of
margin in a separate run of the queue alone. The placed timing at depth 24
is in the trial placement record.
