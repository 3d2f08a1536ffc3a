============================
Placed timing of each level
============================

1 Design
========

Each level was built from its own synthesis through floorplan, scan swap,
global placement, scan stitching, placement repair and detailed placement,
and timed at SS (0.63 V, 100 C) with its functional constraints, 5% OCV,
30 ps of setup uncertainty and ideal clocks. The slice and the admission
partition use the RTL of ff88637 and the top that of 8ccdd0c.

The table gives each level's outline and utilization. The starting figure is
the synthesised area over the core. The placed one adds the scan flops, taps
and repair buffers, and at the top counts the partitions' synthesised area.

============= ================== =============== ======== ====== =============
Level         Die (um)           Core area (um2) Starting Placed Macro channel
============= ================== =============== ======== ====== =============
``aqm_slice`` 114.97 x 62.10     6,762           0.539    0.606  8.98 um
``aqm_admit`` 114.97 x 81.27     8,924           0.520    0.615  9.00 um
``aqm_top``   L, 244.94 x 392.04 70,650          0.503    0.598  15.79 um
============= ================== =============== ======== ====== =============

The plan drew the slice 72 um and the admission partition 66 um tall. At the
first synthesis's area they come to 62.10 and 81.27 um, so the stack on the
top's west arm reaches 359.7 um of its 392 um.

2 Results
=========

The table gives the placed figures. Overflow counts global-route tracks over
the capacity less 25%.

============= ============ =========== ========== ======== ====== ==================================
Level         Setup WNS    Setup TNS   Worst hold Overflow Cells  Scan chains
============= ============ =========== ========== ======== ====== ==================================
``aqm_slice`` -8.1 ps      -8.1 ps     -7.1 ps    2,182    13,848 1 of 2,463 flops
``aqm_admit`` 0 (+12.2 ps) 0           -9.2 ps    0        21,286 2 of 3,807 and 3,806
``aqm_top``   -368.7 ps    -128,658 ps -2.6 ps    137,567  36,019 2 of 4,991 (clk) and 120 (apb_clk)
============= ============ =========== ========== ======== ====== ==================================

Both partitions are within the target of -47 ps. The slice's worst path
enters at a packet pin and reaches an input register 88 um east of it::

    Startpoint: pkt_tkeep[63] (input port clocked by clk)
    Endpoint: u_input.main_entry[515]$_DFFE_PP_
      565.0  565.0 ^ input external delay
      890.7   data arrival time
       -8.1   slack (VIOLATED)

The next paths run from the cutter's head selection to the CRC's partial sums
(+3.4 to +7.8 ps), through two full adders and an XOR tree. The admission
partition's worst path runs from the odd tail macro's read data into the WRED
product register (+12.2 ps), and the paths from the forwarded average into
the tail macros follow at +20.9 ps. The top misses by 368.7 ps, for the
reasons given in the record of the top's placement.

The floorplan check passes at all three levels, and exits with 1 on the case
in ``tests/cases/floorplan_bad`` with 17 failed items. The early sign-off run
on the placed DEF of each partition passed its lock, placement (taps),
exceptions, constrained and sdc checks.

3 Not checked
=============

Hold is reported with ideal clocks and was not repaired. No clock tree,
detailed routing, DRC or sign-off check was run on these layouts. The SRAM
views are typical-only, so the slack figures are estimates, and the top's
also rest on the partitions' placed abstracts.

5 Register Files on Tracks
==========================

The slice's first routed run stopped at a register-file pin with no access
point, because the row's origin (y 28.970 um) was off the M4 track pitch of
48 nm, and the router found M1 to M3 spacing markers between back-to-back
register files placed 10 nm apart. The floorplan now puts the row's origin on
a track (y 28.944 um) and makes back-to-back macros abut exactly, in the slice
and in the admission partition. The table gives the placed figures at
ed7de04.

============= ============ =========== ========== ======== ======
Level         Setup WNS    Setup TNS   Worst hold Overflow Cells
============= ============ =========== ========== ======== ======
``aqm_slice`` -25.6 ps     -103.9 ps   -7.1 ps    1,873    14,049
``aqm_admit`` 0 (+16.9 ps) 0           -8.0 ps    0        21,683
============= ============ =========== ========== ======== ======

The slice lost 31 ps against the run with the second setup repair (+5.7 ps)
and stays within the placement target of -47 ps.
