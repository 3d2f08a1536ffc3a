=====================
Release 1.0 record
=====================

1 Runs
======

Release 1.0 was made from a clean clone of the repository, beside the
locked limits and with an empty home folder, after ``make signoff`` in the
same clone (run record of the top's clock tree and route, section 18.5):
both partitions built and signed in whole runs with ``--record`` at commit
1ec9c44 (``so_slice_s7``, ``so_admit_s7``), and, at commit 61b1b25, the top's
layout ``top_s7_m9``, its whole run ``so_top_s7`` and the own checks. Each
level then had one run with the release bars, each into a folder of its own
(``signoff run signoff/<level>.toml --release --out build/release/<level>``):
the partitions at ``-j 5`` beside the own checks, and the top at ``-j 12``
after them, so that the top's levels check read the partitions' recorded
runs.

An earlier release run on commit 33568c8, in the project's own build, gave
the same verdicts on the layout ``top_s6_repeat``, with the top's drop at
17.45% and 17.91%.

2 Results
=========

The release table gives the stage that each level reached and its
figures. Setup is at SS and hold at FF as sign-off reads them; their total
negative slack is 0 wherever the worst slack is positive. Overflow is the
global route's, before detailed routing; DRC is sign-off's count of
markers beyond a stock block's, and router violations those left after
detailed routing.

========= ===================== ========= ========= ======== ============= ==== ====== =========== ===========
Level     Verdict               Setup WNS Setup TNS Hold WNS Overflow      DRC  Router Cell area   Die area
                                                             (tracks)           viol.  (um2)       (um2)
========= ===================== ========= ========= ======== ============= ==== ====== =========== ===========
aqm_slice SIGNOFF PASS          +7.3 ps   0         +0.7 ps  990 on 633    0    0      2,568.6     7,139.4
                                                             edges
aqm_admit SIGNOFF PASS          +1.2 ps   0         +5.7 ps  none [1]_     0    0      4,361.1     9,343.3
aqm_top   SIGNOFF FAIL, IR only +48.3 ps  0         +1.0 ps  19 on 7 edges 0    0      6,100.7     96,027.8
========= ===================== ========= ========= ======== ============= ==== ====== =========== ===========

.. [1] The router wrote no congestion report, which it writes only when an
   edge is congested.

3 The top's miss
================

The top's release run passed 29 groups, among them slack, electrical, DRC
(on 200 of the die's 1,000 windows), LVS, levels and record, and failed
only the static IR drop: 14.70% on VDD and 15.24% on VSS against 2%, with
the partitions' own runs' power counted (368.1 mW in all). The cause and
the eight grids judged against it are given in the run record of the top's
clock tree and route, section 18, and the row ``aqm_top:ir`` of
``signoff/pending``. The design is therefore released from its best routed
database without ``SIGNOFF PASS`` at the top, as the README states first.
The own checks of ``make signoff`` in the same clone pass scan shift,
four-state reset, the expected failures, utilization, channels and SLVT
share, and miss the summed IR drop (16.19%) and the flat run's hold at FF
(-11.04 ps on 24 of the top's outputs).

The top's die area is the L's bounding box, 96,027.8 um2, as sign-off
measures it; the L itself covers 72,020.9 um2 (specification, section 8.1).
