=====================================
Slice macro row and the routing strip
=====================================

1 Cause
=======

The first placed slice met setup with 32.7 ps to spare, but its global route
overflowed below the channel mouths of the holding buffer. The eight register
files formed one row flush with the north core edge. With signals on M1 to M5
that row closes both horizontal layers (M2 and M4) across the whole slice, so
every horizontal wire of the cutter and the cyclic redundancy check had to
pass below it, where the channels also let out their read and write data.

The router reported::

    [INFO EST-0332] In places all signal layers along x or y are closed.
    6% of the die asks for more than detailed routing can fill, up to 144% near (27.4, 33.1) um
    M4  138350  82807  59.85%   4 /  0 / 462
    Total  614597  292006  47.51%  10 /  9 / 2579

2 Fix
=====

The row now stops 15 rows (4.05 um) short of the north core edge, so that
horizontal wires can pass above it as well. The rows above the macros are
whole, so they keep their taps. Strips of 1.62 and 5.4 um were also run and
overflowed more than 2.7 and 4.05 um did, which shows how much the result
varies from one placement to the next.

The table gives the placed slice before and after, on the same netlist.
Overflow counts tracks over the capacity less 25%, which the router keeps
free for detailed routing.

===================== =========== ======== =====================
Run                   Setup slack Overflow Edges short of tracks
===================== =========== ======== =====================
``slice_first``       +32.7 ps    2,579    87
``slice_north_strip`` +21.9 ps    767      0
===================== =========== ======== =====================

3 Not checked
=============

Detailed routing was not run, so the overflow figures are global-route
estimates only.
