..
   ============================================================================
   handoff_trial.rst
   Trial hand-off on copies of the newest layouts
   ============================================================================

==============
Trial hand-off
==============

1 Run
=====

Run ``handoff_trial`` tried the hand-off on the flow of d793f38, on copies of
the layouts of ``slice_eco_inputs`` (flow of da94b5e), ``admit_eco`` (flow of
89fee83) and ``top_first_pass`` (flow of bc15501) in a scratch build folder.
The stage hashes of such copies name their first folder, so each step was run
with make's ``-o`` on every level's ``final.def`` and ``place/plan.tcl``,
which keeps make from rebuilding the layouts. The views of all three levels
were written again, the GDS of every level streamed again (the top's with
both partitions merged), both flat runs timed and the views collected::

    make -o ... build/LEVEL/views/written
    make -o ... build/aqm_top/final.gds
    make handoff-flat FLAT_FIRST_RUN_aqm_top=... FLAT_FIRST_RUN_aqm_slice=... FLAT_FIRST_RUN_aqm_admit=...
    make handoff-views HANDOFF_RUN=handoff_trial

The first flat run's inputs were the folders that its record names. The views
took 27 s (slice), 47 s (admission partition) and 86 s (top) on 2 threads for
three corners each, the flat runs 2 minutes 46 seconds, and the collection
10 s for 66 files. The collection was repeated on 7e115ad, whose pin
summaries give each bus's span.

2 Findings
==========

The top's first abstract blocked every layer from M1 to the pad layer over
the whole bounding box, the notch included, so the chip could have placed
nothing in the notch and dropped no bump onto the M9 straps. The views step
now cuts the blockages back to the die outline and drops those above the
supply pin layer. The excerpt shows M9 before and after::

    LAYER M9 ;
     RECT  0 0 244.944 392.04 ;

    LAYER M9 ;
     RECT  0 0 244.944 196.02 ;
     RECT  0 196.02 122.472 392.04 ;

The top's constraints set their input drivers with no test of the view
session, and one such command was skipped while they were read for the
views. The partitions' views came out byte for byte as before the change,
LEF included.

3 Results
=========

The hand-off held GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each
corner and SDC of each mode for every level, both budget versions and the
eight flat reports. The first flat run's four reports equal those of its
record line for line. Read back, the top's abstract and its three Liberty
views give one macro of 244.944 x 392.04 um with 4,634 pins and 38
blockage rectangles. The table gives the top's clock figures at SS.

========================================== =================
Figure                                     SS
========================================== =================
``clk`` insertion, Liberty, 20 ps slew     334.0 to 526.2 ps
mean arrival at the top's registers        449.1 ps
mean arrival at port registers             450.2 ps
``apb_clk`` insertion, Liberty, 20 ps slew 123.1 to 138.4 ps
========================================== =================

Without the first run's inputs the collection failed as it should, listing
the four reports of that run as missing, and on an empty build folder it
listed 44 items, every layout view of the three levels and all eight flat
reports.

4 Not Checked
=============

``make handoff`` itself was not run, because from a clean checkout it
rebuilds every level. The top is the older layout, built before the slices'
keep pins moved, so its merged GDS is a test of the merge only, and the
second flat run is set by that top's routing violations. No DRC or LVS ran
on the hand-off's GDS.

5 Later Change
==============

The variables ``FLAT_FIRST_RUN_<level>`` of this trial are gone. The first
flat run now times layouts of budget version 1 that ``make handoff``
rebuilds from the checkout (flat timing record, section 9).
