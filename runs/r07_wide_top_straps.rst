Wider M8 and M9 straps, stopped
===============================

After the frozen design's sign-off run (r06) the drop was 8 to 12 mV all over
the lower half of the block and 15 to 23 mV in the macro row and above it,
so part of the drop is common to every point and sits in the top layers
between the four bumps of each rail. A trial widened the M8 and M9 straps
from 1.6 um at an 8 um pitch to 2.0 um (the layers' maximum width) at a
5.6 um pitch, from commit 9b9b7e0, in a scratch build folder. A first try
at 3.2 um was refused by the grid generator (PDN-0107, maximum width 2.0 um).

Detailed routing did not converge: after the ninth optimization pass 25
violations were left, most of them metal spacing on M6::

    Viol/Layer          M2     M3     M5     M6     M7
    Metal Spacing        1      3      5     13      3

The run was stopped there, before the flow's own drop estimate, and the
change was not kept. The denser via arrays from M7 up to the wider M8 straps
are the likely cause; they take M6 and M7 tracks that the router needs in
the macro row. This was not confirmed.

Not checked: the drop of this grid; any other strap width or pitch.
