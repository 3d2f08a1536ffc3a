=================================
Macro channels kept free of logic
=================================

1 Cause
=======

Once every stage sourced the router's hook that aims timing at sign-off,
placement pulled logic into the channels between facing macro pin edges.
Setup slack fell from 21.9 to 10.6 ps, repair added about 450 buffers, and
the global route of the slice grew crowded at the channel mouths::

    [WARNING GRT-9012] 23% of the die asks for more than detailed routing can fill,
    up to 139% near (45.6, 28.5) um ... and 5 gcell edges short of free tracks

Placement that was not timing driven spread the logic further (10% of the die
over, 36.0 ps of slack) but added 500 more buffers. A placement blockage of
50% density in a band under the row could not be legalised, because the taps
in it are fixed.

2 Fix
=====

The channel between every pair of facing pin edges now carries a soft
placement blockage. Global placement keeps out of it, and the legaliser may
still put cells there. The same rule applies to the admission partition,
whose channels were never crowded.

The table compares the slice with the hook, before and after the blockages.

========================== =========== ======== =====================
Run                        Setup slack Overflow Edges short of tracks
========================== =========== ======== =====================
``slice_router_aim``       +10.6 ps    4,176    5
``slice_channel_blockage`` +7.6 ps     2,493    0
========================== =========== ======== =====================

3 Not checked
=============

Detailed routing was not run. The remaining overflow is over the reduced
capacity, with free tracks on every edge.
