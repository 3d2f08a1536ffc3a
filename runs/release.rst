=====================
Release 1.0 record
=====================

1 Runs
======

Release 1.0 was made from a fresh clone of the repository at commit
92457a1, beside the locked limits, with an empty home folder and no build
folder. ``make signoff SIGNOFF_CORES=12`` ran first, in one piece (run
record of the top's clock tree and route, section 20): it built every level,
ran the whole runs ``so_slice_s8``, ``so_admit_s8`` and ``so_top_s8`` with
``--record`` and then the own checks. Each level then had one run with the
release bars, each into a folder of its own
(``signoff run signoff/<level>.toml --release --out build/release/<level>``):
the partitions at ``-j 8``, one after the other, beside ``make signoff``'s
own checks, and the top at ``-j 12`` after ``make signoff`` had ended, so that the top's levels check read the
partitions' recorded runs. ``make handoff`` ran beside the top's release
run (hand-off ``handoff_s8``).

An earlier release, from a clean clone at commit 61b1b25 (layout
``top_s7_m9``), gave the same verdicts, with the top's outputs then missing
hold in the flat run by 11.04 ps at FF.

2 Results
=========

The release table gives the stage that each level reached and its
figures. Setup is at SS and hold at the worst corner as sign-off reads
them; their total negative slack is 0 wherever the worst slack is positive.
Overflow is the global route's, before detailed routing; DRC is sign-off's
count of markers beyond a stock block's, and router violations those left
after detailed routing.

========= ===================== ========= ========= ======== ============= ==== ====== =========== ===========
Level     Verdict               Setup WNS Setup TNS Hold WNS Overflow      DRC  Router Cell area   Die area
                                                             (tracks)           viol.  (um2)       (um2)
========= ===================== ========= ========= ======== ============= ==== ====== =========== ===========
aqm_slice SIGNOFF PASS          +7.3 ps   0         +0.7 ps  990 on 633    0    0      2,568.6     7,139.4
                                                             edges
aqm_admit SIGNOFF PASS          +1.2 ps   0         +5.7 ps  none [1]_     0    0      4,361.1     9,343.3
aqm_top   SIGNOFF FAIL, IR only +48.7 ps  0         +1.1 ps  19 on 7 edges 0    0      6,116.0     96,027.8
========= ===================== ========= ========= ======== ============= ==== ====== =========== ===========

.. [1] The router wrote no congestion report, which it writes only when an
   edge is congested.

3 The top's miss
================

The top's release run passed 29 groups, among them slack, electrical, DRC
(on 200 of the die's 1,000 windows), LVS, levels and record, and failed
only the static IR drop: 14.70% on VDD and 15.24% on VSS against 2%, with
the partitions' own runs' power counted (368.1 mW in all)::

    FAIL  ir           0 of 2 items passed, 1122 s
    SIGNOFF FAIL aqm_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The cause, the grids judged against it and the share of the SRAMs' Liberty
power in it are given in the run record of the top's clock tree and route,
section 18, the specification's section 10.1 and the row ``aqm_top:ir`` of
``signoff/pending``. The design is therefore released from its best routed
database without ``SIGNOFF PASS`` at the top, as the README states first.
The own checks of ``make signoff`` in the same clone pass scan shift,
four-state reset, the expected failures, the flat run (hold +5.72 ps at FF,
setup +50.08 ps at SS), utilization, channels and SLVT share, and miss only
the summed IR drop (16.19%).

The release runs took 927 s (slice), 1,091 s (admission partition) and
2,611 s (top, beside ``make handoff``).

The top's die area is the L's bounding box, 96,027.8 um2, as sign-off
measures it; the L itself covers 72,020.9 um2 (specification, section 8.1).
