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

6 SLVT in Timing Repair
=======================

The specification (section 10.2) lets SLVT cells enter through timing repair,
up to a quarter of a level's cells, while synthesis maps to LVT and RVT. Until
now the layout read only the LVT and RVT libraries, so repair could not use
SLVT at all. The layout's corners now read all three threshold voltages, and
synthesis keeps its own list of LVT and RVT, so the netlists are unchanged.

Each run below built all three levels from synthesis through placement
(``make place-all``, 4 threads), on the frozen RTL and budget version 2. The
first row is main at 1d600b4. The top is placed on the placed abstracts of the
partitions built in the same run, so the rebuilt partitions of 7f1e65f move it
as well: ``top_final_abstracts`` (-48.2 ps) rested on older abstracts.

======================== ============= ============ ========= ======= ======== ===========
Run                      Level         Setup (ps)   Hold (ps) Cells   Overflow SLVT share
======================== ============= ============ ========= ======= ======== ===========
``place_base_v2``        ``aqm_slice`` -14.4        -10.8     14,250  1,235    0%
``place_base_v2``        ``aqm_admit`` +7.7         -10.4     21,365  0        0%
``place_base_v2``        ``aqm_top``   -114.5       -8.2      42,463  150,651  0%
``place_slvt_keep_vt``   ``aqm_slice`` -63.6        -10.5     14,701  1,124    0%
``place_slvt_keep_vt``   ``aqm_admit`` -12.8        -10.5     21,209  0        0%
``place_slvt_keep_vt``   ``aqm_top``   -443.9       -8.2      45,215  174,422  0%
``place_slvt``           ``aqm_slice`` +10.4        -10.8     13,912  1,651    18.8%
``place_slvt``           ``aqm_admit`` +36.3        -10.5     21,601  0        11.4%
``place_slvt``           ``aqm_top``   +5.0         -11.2     45,661  158,993  22.2%
======================== ============= ============ ========= ======= ======== ===========

Setup is the worst slack at SS with ideal clocks; a positive figure means
that no endpoint fails. The SLVT share counts the level's own standard cells
in the placed DEF (2,607 of 13,904, 2,456 of 21,596 and 10,131 of 45,652),
taps and fill left out.

In ``place_base_v2`` the top's worst path is an adder chain inside the
pointer queue (``queue_count[1]`` to ``ptr_low``, nine repair buffers among
six full adders), followed by bank 1's read into ``u_admit``
(-107.4 ps), the link delay into the descriptor writer (-106.3 ps) and
``u_admit`` into bank 2's pick register (-104.5 ps). The slice still misses
on the keep inputs into the ``last_byte`` bits of ``u_input.main_entry``.

The run ``place_slvt_keep_vt`` also set ``set_opt_config -keep_sizing_vt 1``,
meant to let SLVT enter only through threshold swaps. It used no SLVT at all
and was worse at every level, because the repair of ``place_base_v2`` already
sizes many cells between LVT and RVT (7,538 of 12,867 resized cells in the
slice's first setup repair), which that setting stops. It was withdrawn.

In ``place_slvt`` every level meets setup at placement. The top's worst
paths are now bank 3's pick register into ``u_admit`` (+5.0 ps) and bank 2's
read into the dequeue port's corrected flag (+12.8 ps). The top's share of
22.2% lies close to the limit of 25%; the clock tree, hold repair and the
repairs after routing add cells, and the share has to be counted again on
the routed layouts. The global-route estimate at the top rose by 8,342
tracks over ``place_base_v2``, with 3,198 more cells.

The pictures ``doc/img/aqm_*_placed.png`` are drawn from ``place_slvt``.
