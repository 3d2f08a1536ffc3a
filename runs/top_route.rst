===============================
Clock tree and route of the top
===============================

1 Design
========

The top was taken from placement through the clock tree to global routing
with its own steps, in a development build of its own. The RTL is that of
321be24 throughout. The placed top of the runs ``top_dev_port_feeds`` and
``top_dev_root_feeds`` rests on the placed abstracts of the partitions, whose
clock pin is the unbuffered clock net (816 fF in the slice, 1,389 fF in the
admission partition) with a clock tree path of 0 ps. Their partition figures
show that stand-in and nothing else. The runs ``top_routed_views`` and
``top_trunk_delay`` take the placed database of ``top_dev_root_feeds`` and
time it with the routed views of both partitions (slice clock pin 1.4 fF,
clock tree paths 209 to 264 ps at SS), which is the state of the real run.
Every SRAM view is typical-only, so all figures are estimates.

2 Flow
======

2.1 Clock tree
--------------

Before the tree is built the clock pins of the four banks and of the five
partitions are taken off the clock net. The banks are then hung like the
register files, each on a BUFx8 beside its pin, fed two levels above the
nearest leaf. Each partition pin gets a chain of BUFx12 buffers, one every
100 um along the column beside the partitions, from the tree net whose
arrival plus the chain comes closest to the mean arrival at the top's
registers less the partition's own latency. That latency is the midpoint of
the minimum and maximum clock tree paths of the partition's slow view, read
at the pin's slew. A chain that lands more than 10 ps off is built once
more with its aim corrected. Where even the root buffer is too late for a
partition, buffers are put between the root buffer and the rest of the tree,
at most 150 ps of them, and the chains are aimed again.

The scan enable reached its 5,512 pins through 582 buffers in chains of up
to 18, built by timing repair in placement. It is rebuilt as a tree of
341 buffers in five levels: BUFx4 leaves with at most 24 pins, BUFx8 above
with at most six inputs each, and the root at the pin.

2.2 Global route and the route gate
-----------------------------------

The tree stage rebuilds the bits of ``cw2`` and ``cw3`` before the tree is
built. Every buffer that placement repair put on a bit is removed, and each
bit gets one BUFx8 in every channel that it crosses at its pin's x and one
in the column at the row where it turns east on M6, over ``u_slice1`` for
``cw2`` and over ``u_slice0`` for ``cw3``. The westmost bit turns highest,
so that neither span beside the turn exceeds 125 um. The bus nets are kept
from repair, which may still size their repeaters, and the route stage
keeps them on M6 and M7, with the last span of ``cw2`` on M5 and M6 beside
``cw3`` on M7, as their pins lie. M6 and M7 keep 95% of their tracks over
the partitions and 75% elsewhere, as every other layer does. After global
routing the step counts the overflow, times the design on the global
routes with ``scan_en`` at 0, counts each bus's bits by partition and
layer, writes the load of each region by layer from the route guides, and
stops the stage while overflow remains or setup is below a floor of
-50 ps. The floor was lowered for the development runs, whose setup is
known to miss. The congestion map is drawn from the router's markers over
the placed design.

.. image:: ../doc/img/aqm_top_congestion.png
   :width: 300

2.3 Power and GDS
-----------------

The top's grid reaches M9. The admission partition's M6 pins join its M7
straps through 288 nm cuts, which now stand 340 nm apart along M6 and 80 nm
across it (52 nm and 48 nm of spacing against the 45 nm rule), and the other
stacks keep 78 nm (V5 to V7) and 114 nm (V8) pitches. The IR check is fed
from 32 VDD and 23 VSS bumps at a 50 um pitch per rail, with the rails 25 um
apart. Each 16 um pad gives nine points 2 um apart along the M9 strap under
it. The top's GDS fills each hardened block from that block's final GDS.

3 Results
=========

The run table gives the clock and global-route figures of each run. Offsets
are slow-corner arrivals less the mean at the top's registers, a partition
being taken at its pin arrival plus its latency. Setup is at SS and hold at
FF. The router lists at most 20,000 congested gcell edges, so the overflow
summed from its list is a lower bound. The tracks over 115% are the router's
own count of demand beyond 115% of capacity, which has no such limit. In
the table of runs, setup of ``top_trunk_delay``, ``top_column_closed`` and
``top_partition_capacity`` is given with ``scan_en`` at 0.

=========================== ==================== ==================== ==================== ====================
Figure                      top_dev_port_feeds   top_dev_root_feeds   top_routed_views     top_trunk_delay
=========================== ==================== ==================== ==================== ====================
Partition views             placed abstracts     placed abstracts     routed               routed
Register latency, SS        335.4 ps             296.6 ps             306.9 ps             402.5 ps
Register skew, SS / FF      38.5 / 35.2 ps       38.4 / 35.0 ps       35.1 / 28.9 ps       35.1 / 28.9 ps
Bank offsets                -17 to -32 ps        -15 to -30 ps        -27 to -51 ps        -27 to -51 ps
Partition offsets           +160 to +440 ps      +256 to +501 ps      -16 to +123 ps       -20 to -5 ps
Trunk buffers               none                 none                 none                 4 (+94 ps)
Hold buffers behind tree    10,141               7,143                5,449                1,804
Setup after the tree        -526.8 ps            -616.1 ps            -182.9 ps            -274.7 ps
Setup on global routes      -1,441.5 ps          -1,055.2 ps          -839.0 ps            -989.9 ps
Same, scan_en at 0          not run              not run              not run              -971.2 ps
Hold on global routes       -297.1 ps            -301.9 ps            -125.9 ps            -104.7 ps
Overflow (tracks)           132,294              117,732              102,097              110,779
Tracks over 115%            134,441              117,638              96,698               108,313
Tree stage run time         not kept             5 min 23 s           5 min 38 s           55 s
=========================== ==================== ==================== ==================== ====================

The clock report of ``top_trunk_delay`` after the chains and the trunk
delay reads::

    Registers on clk                    count     mean      min      max     skew
      slow (ps)                          5371    402.5    386.7    421.8     35.1
      fast (ps)                          5371    211.7    198.9    227.8     28.9
    Macro clock pin                      slow     fast     slew view min view max   offset
    u_admit/clk                         205.7    108.7     18.0    161.4    195.7    -18.3
    u_bank0.u_ram.u_macro/clk           351.6    183.5     36.3        -        -    -51.0
    u_slice0/clk                        149.4     82.0     11.7    209.1    264.4    -16.4
    u_slice3/clk                        160.6     89.5     12.0    209.3    264.5     -5.0

The bus table of ``top_trunk_delay`` counts, for each of the 528 bits of a
bus, whether its global route enters a partition on M6 or M7::

    Bus     bits  slice0/M6  slice0/M7  slice1/M6  slice1/M7  admit/M7
    cw0      528        128         51          0          0         0
    cw1      528        520        527        220        195         0
    cw2      528        159        156        267        265       451
    cw3      528        186        182        275        263       228

Run times on four threads were 69 s from the scan swap to the placed
database and about a minute from the tree to the route gate. The tree
stage took over five minutes while hold repair placed 5,000 to 10,000
buffers, and 55 s once the partitions were balanced.

4 Diagnosis
===========

The overflow lies in the column beside the partitions and at the notch's
corner near (123, 196) um, where the router reports up to 28 times the
capacity. Of the plan's turns, 267 bits of ``cw2`` enter ``u_slice1`` on M6
and 186 bits of ``cw3`` enter ``u_slice0`` on M6, against all 528 in the
plan, and only 451 and 228 bits cross ``u_admit`` on M7. The rest come down the column on M5 and M7 with the slice-to-admission
wiring and the repeaters. No detailed route was started, because overflow
of this size does not clear in detailed routing. Closing M5 and M7 to 20% in
the 5.5 um of the west arm beside ``u_admit`` and ``u_slice2`` moved no bus
onto M7 over ``u_admit`` and left 107,572 tracks over 115% (run
``top_column_closed``, withdrawn). Raising M6 and M7 over every partition
to 95% of their tracks left 110,319 tracks over 115% and the same share of
each bus over ``u_admit`` (run ``top_partition_capacity``, withdrawn), so
the crowding of the column does not come from the capacity over the
partitions. The
markers above the notch's horizontal edge lie outside the L, in gcells that
the notch cuts, as in the placed runs. The buses need a placement that keeps
the top's cells and the slices' hold buffers out of the column, or guides
for the bus nets themselves, before a detailed route is worth starting.

With the routed views and no trunk delay, the admission partition met its
aim within 16 ps, but the far slices landed 70 to 123 ps late even when fed
from the root buffer, because the chain to them is 150 to 200 um long. Each
slice's 589 packet inputs then need hold buffers against its late registers,
which gave 5,449 hold buffers and took setup on the packet inputs to -175 ps.
With four BUFx12 on the trunk the top's registers moved 94 ps later, every
partition pin landed 5 to 20 ps ahead of the mean, and hold repair fell to
1,804 buffers. A first version that guessed 15 ps a trunk buffer put in
seven and moved the registers 166 ps (run ``top_trunk_overshoot``,
withdrawn). The banks stay 27 to 51 ps
ahead of the mean, as the register files' method intends, which gives their
inputs part of the 50 ps hold time.

The worst setup after the tree runs from ``scan_en`` to the bank write
queues' enable pins and to the cell-write clock gates (-182.9 ps in
``top_routed_views`` and -274.7 ps in ``top_trunk_delay``). The layout stages time ``scan_en`` at the functional
period, while sign-off holds it constant in both modes, so these are not
sign-off paths. The route gate therefore times the design with ``scan_en``
at 0. On global routes setup stays near -1 ns with or without it, because
the wires detour round the congestion.

5 Overflow on the routed views
==============================

5.1 Cause
---------

The runs of this section place the top afresh on the routed views of both
partitions, from the netlist of 321be24, in a development build of their
own. Placed so and routed with the steps of the section before, the top
overflowed by 274,802 tracks with 497,051 tracks over 115% (run
``top_route_baseline``), against 110,779 on the older placement. Two
causes stand out in the router's report and the bus table.

The first is the repair of the south-arm buses. Placement repair buffers
long nets against crosstalk, and it cut every bit of ``cw2`` and ``cw3``
five to eight times. Its buffers follow the bit's shortest path from the
slice to its pin under the south arm, which crosses the notch, and the
legaliser moved those buffers into the 5.5 um column beside the
partitions (3,553 of 7,486 in the baseline placement). Each bit then
dropped from M7 to M1 and back several times in the column, and the router
sent the rest of the bus down the column too. The column held 85,396 tracks
of the overflow and the notch corner 13,818.

The second is the room left by the floorplan's numbers. With the 1 um
halo round every partition, a 4 um channel keeps 2 um of rows (7 rows of
113 um), not the 14 rows that the channel table of the specification
counts, and the 2 um strip west of the slices keeps none, since the core
starts 1.08 um from the edge. The port buffers and hold buffers of the
2,356 packet inputs (2,356 and about 1,080 cells) were therefore legalised
into the channels, up to 30 um from their pins, and their wires crossed
the west part of the slices on M6 and M7.

5.2 Fixes
---------

Each fix below rests on a figure of the runs. The first two are in the
top's own flow steps, the last two in the floorplan.

* The tree stage rebuilds ``cw2`` and ``cw3`` as section 2.2 describes,
  with a BUFx8 in each channel that a bit crosses and one at its M6 turn,
  and the route stage keeps the bus nets on M6 and M7. The spans are 66 um
  over a slice and 85 um over ``u_admit``. BUFx4 repeaters (run
  ``top_bus_chains``) left ``cw3`` 345 ps short on placement wires, and
  the slices' own drivers took up to 920 ps into the first span, so the
  first repeater stands in the channel at the slice's pins.
* M6 and M7 keep 95% of their tracks over the partitions. The stage's
  25% reserve, meant for pin access, left M7 over ``u_admit`` with about
  1,270 usable tracks for the 1,056 bus wires, and the bits crossing it
  took the column beside the notch instead. A region adjustment cuts what
  the layer adjustment leaves, so the two layers are set to 0.05 and every
  region outside the partitions is cut by a further 0.21. Cutting only
  the partitions by 0.05 lowered their capacity (run
  ``top_region_cut``, withdrawn).
* The channels between partitions are 8 um. A channel under
  ``u_admit`` holds 1,056 BUFx8 (684 um of row), 86% of 7 rows and 28% of
  the 22 rows of an 8 um channel. The stack then reaches
  14 + 4 x 62.1 + 81.27 + 4 x 8 = 375.67 um, below the core's top at
  390.96 um, and 8 um is within the 12 um that the requirements allow.
* The core starts 0.216 um from the west edge and the partitions 2.5 um
  from it, so rows of 1.284 um (four BUFx2) stand between the pins and the
  halo: 920 places a slice for its 589 port buffers and about 270 hold
  buffers. The column narrows from 5.5 to 5.0 um, and the outline stays
  244.94 x 392.04 um. Partitions 2.9 um from the edge, with a 4.6 um
  column, gave as little overflow, but two buffers of the register tree
  drove 275 ps of detoured clock wire there and setup read -905.0 ps (run
  ``top_west_rows_29``). A 4.1 um margin
  with the full column gave the least overflow, 4,745 tracks, but widens
  the die to 249.16 x 399.06 um, which the frozen outline does not allow
  (run ``top_wide_die``, withdrawn).

5.3 Runs
--------

The table lists the runs on the routed views in order. All stop at the
route gate. Overflow is the router's list, which holds at most 20,000
edges, so a figure with 20,000 edges is a lower bound. Cells are the top's
standard cells without taps after the tree stage. Setup is at SS and hold
at FF on global routes, both with ``scan_en`` at 0.

========================== =========== ========= ======== ========== ========= ======== ====================================================
Run                        Overflow    Edges     Setup    Hold       Over 115% Cells    Change before the run
========================== =========== ========= ======== ========== ========= ======== ====================================================
``top_route_baseline``     274,802     20,000    -1,599.1 -58.9      497,051   56,888   steps of section 4, new placement on the routed views
``top_bus_chains``         161,111     20,000    -1,796.6 -52.2      262,022   51,369   bus chains with BUFx4, no repeater at the pins
``top_pin_repeaters``      181,276     20,000    -1,592.2 -56.2      296,329   54,254   a repeater at the pins as well, BUFx6f
``top_wide_channels``      39,223      17,631    -342.6   -32.8      15,645    40,318   8 um channels, BUFx8, new placement
``top_region_cut``         58,015      20,000    -392.8   -23.2      18,832    40,318   partitions cut by 0.05, M6 closure gone (withdrawn)
``top_wide_die``           11,189      4,869     -293.3   -31.6      not given 40,458   partitions 4.1 um from the edge, wider die (withdrawn)
``top_wide_die_capacity``  4,745       2,360     -255.9   -38.2      5,659     40,458   the capacity fix on the wider die (withdrawn)
``top_capacity``           24,117      8,066     -294.5   -24.3      19,112    40,442   the capacity fix on ``top_wide_channels``
``top_west_rows_29``       9,931       4,196     -905.0   -118.8     5,840     41,749   west rows, partitions at 2.9 um, 4.6 um column
``top_west_rows_25``       9,607       2,883     -512.5   -39.3      4,895     42,496   west rows, partitions at 2.5 um, 5.0 um column (kept)
========================== =========== ========= ======== ========== ========= ======== ====================================================

The router's overflow falls by region as the next table shows, from the
baseline to the kept run.

======================== ==================== ==================
Region                   top_route_baseline   top_west_rows_25
======================== ==================== ==================
column beside the banks  85,396               720
banks and bank channels  75,614               461
column north of them     34,127               3,580
south strip              29,079               391
partitions and channels  21,770               2,970
notch corner             13,818               655
elbow                    13,188               0
west edge                1,810                830
total                    274,802              9,607
======================== ==================== ==================

The load of each layer, as demand over the tracks of a region, comes from
the route guides. The table gives the fullest regions of the kept run
beside the baseline.

======================== ==================== ====== ====== ====== ====== ====== ======
Region                   Run                  M2     M3     M4     M5     M6     M7
======================== ==================== ====== ====== ====== ====== ====== ======
column beside the banks  top_route_baseline   105%   177%   126%   152%   117%   141%
                         top_west_rows_25     54%    109%   63%    78%    77%    73%
column north of them     top_route_baseline   65%    158%   79%    135%   76%    133%
                         top_west_rows_25     24%    80%    26%    65%    34%    66%
banks                    top_route_baseline   20%    27%    28%    86%    138%   91%
                         top_west_rows_25     8%     17%    8%     28%    46%    26%
channel under u_admit    top_route_baseline   91%    61%    112%   47%    108%   65%
                         top_west_rows_25     41%    37%    55%    25%    99%    88%
over u_slice0            top_route_baseline   1%     1%     2%     2%     87%    93%
                         top_west_rows_25     0%     0%     0%     1%     42%    51%
over u_admit             top_route_baseline   4%     2%     5%     3%     9%     29%
                         top_west_rows_25     0%     0%     0%     0%     0%     47%
west edge                top_route_baseline   5%     59%    51%    82%    65%    71%
                         top_west_rows_25     27%    59%    51%    37%    28%    44%
======================== ==================== ====== ====== ====== ====== ====== ======

The bus table of the kept run shows the plan's turns: 502 bits of ``cw2``
enter ``u_slice1`` on M6 and 491 bits of ``cw3`` enter ``u_slice0`` on M6,
against 267 and 186 before, and 462 and 435 bits cross ``u_admit`` on M7::

    Bus     bits  slice0/M6  slice0/M7  slice1/M6  slice1/M7  admit/M7
    cw2      528          0          0        502        502       462
    cw3      528        491        491        389        525       435

On global routes of the kept run ``cw3`` meets setup with 125.8 ps to
spare and ``cw2`` with 30.0 ps, where BUFx8 spans of 85 um over
``u_admit`` take about 214 ps under the crosstalk that the stages time.
The worst paths are those of the dequeue loop and the pointer queue::

    u_pointer_queue.entry[0][3]$_DFFE_PP_/D   1285.0  1797.6  -512.5 (VIOLATED)
    u_admit/nx_ptr[1] (aqm_admit)             1132.0  1642.4  -510.4 (VIOLATED)

The admission partition stands 8 um higher than before, which lengthens
the loop between its head-pointer pins and the banks. The drop of the
banks' overflow came with a new placement, in which placement repair added
4,383 buffers against 17,493 in the baseline, and the share of each fix in
it was not separated.

5.4 Floorplan numbers
---------------------

The fixes change these numbers of the specification's floorplan. The
outline, the banks and the pins are unchanged. The placer then moves each
block onto the tracks by under 0.05 um (section 6.1), which put the slices
and ``u_admit`` at x 2.544 um and the banks at y 16.016 um in the first
full run.

========================= ============================ ============================
Item                      Before                       Now
========================= ============================ ============================
channels                  4 um                         8 um
partitions' west edge     x 2.0 um                     x 2.5 um
core's west edge          x 1.08 um                    x 0.216 um
column                    5.5 um                       5.0 um
``u_slice0``              y 14 to 76.1                 y 14 to 76.1
``u_slice1``              y 80.1 to 142.2              y 84.1 to 146.2
``u_admit``               y 146.2 to 227.47            y 154.2 to 235.47
``u_slice2``              y 231.47 to 293.57           y 243.47 to 305.57
``u_slice3``              y 297.57 to 359.67           y 313.57 to 375.67
========================= ============================ ============================

6 First full run
================

6.1 Run
-------

The top was taken from synthesis to its merged GDS in the build folder, on
the RTL of bc15501 with the flow of 2c775f6, reading the routed views and
GDS of both partitions as they stood (the slice's of its rebuild, the
admission partition's of its last passing route). The partitions' own
stages were held with make's ``-o`` so that the top's run did not rebuild
them. Overflow and setup still failed the route gate, so the run was made
with ``ROUTE_GATE=open``, eight detailed-route iterations and 360 s a call.
Earlier attempts stopped on three causes that the run itself showed:

* The hold repair on global routes reached its cap of 5% of the cells
  after 2,747 buffers on 155 endpoints and stopped the stage (RSZ-0060).
  With the gate open the top's step now has that repair warn at the cap.
* Detailed routing found no way into 4,297 block pins (DRT-0073). Every
  bank, three slices and the admission partition had been placed with
  ``-exact`` at places where their M4 and M5 pins lay between tracks, and
  the placements of the development pass had the same fault. The router's
  option to move tracks to the pins did not cure it. Placed without
  ``-exact``, the blocks moved by under 0.05 um and all 5,344 connected
  block pins came onto tracks.
* Extraction refused the routed top for 39,148 faults (RCX-0577), so no
  parasitics or views were written. With the gate open the final stage
  now extracts with connection faults allowed.

6.2 Results
-----------

The table gives the figures of the last attempt. Setup is at SS and hold at
FF. At global route both are taken with ``scan_en`` at 0, after the final
stage on the extracted layout, whose shorts and opens make them rough.

================================== ======================================
Figure                             Value
================================== ======================================
Overflow at global route           10,229 tracks on 3,718 edges
Tracks over 115%                   17,299
Setup, hold at global route        -415.5 ps, -40.1 ps
Violations after detailed routing  439,693 (883,013 after its first pass)
Setup after the final stage        -2,869.8 ps, TNS -2,386,475 ps
Hold after the final stage         -13.1 ps
Cells without taps and fill        67,682
Register skew after the tree       34.1 ps at SS, 23.1 ps at FF
================================== ======================================

The violations are mostly shorts on M6 (102,034) and M7 (70,863) and cut
spacing on V6 (26,408), and the router names the places with more nets
than tracks::

    2843 at ( 125.11 123.00 ) - ( 127.59 126.70 ): more nets than tracks
    1985 at ( 115.70 152.12 ) - ( 118.12 157.93 ): more nets than tracks
    1228 at ( 1.49 153.14 ) - ( 3.18 157.29 ): more nets than tracks

These are the column at the turns of ``cw2``, the east end of the channel
under ``u_admit`` and its west end, where the two buses' repeaters and the
top's logic share the rows. The router ended its first call after one
optimization pass, in 113 s, and the two further calls of the stage gained
nothing. The worst setup paths run from the link delay line and the free
lists through chains of slew buffers into bank 1's write queue and
address pins::

    -2869.8  u_desc_writer.lane_a_index[26]$_DFF_P_ -> u_bank1.entry_live[9]$_SDFFE_PP0P_
    -2576.4  u_bank1.read_slot[0]$_SDFFE_PP0P_ -> u_bank1.u_ram.u_macro

The run times on four threads were 5 s for synthesis, 1 min 44 s from the
floorplan to the placed top, 1 min 2 s for the tree stage, 11 min 33 s for
the route stage (repair on global routes 8 min 5 s, detailed routing
2 min 12 s), about 40 s for the final stage and 38 s for the GDS. The run
wrote ``final.def``, ``final.v``, ``final.spef`` and ``final.gds``, the
routed picture and the congestion map above.

.. image:: ../doc/img/aqm_top_routed.png
   :width: 300

7 Whole sign-off run
====================

The layout of ``top_first_pass`` was given one whole sign-off run with
``--record``, with the partitions' second whole runs beside it. It took
62 minutes in at most 7 GB and ended with ``SIGNOFF FAIL``: 11 checks
passed (lock, size, placement, grid, crossings, equivalence, bench,
coverage, macros and gate-level simulation from every start state among
them). The layout's unfinished routing set most failures::

    fail opens: 1034 of 72737 signal nets open: net67620 (load_slew69590/Y on M1 at
         106.659 238.104 um does not reach _09526_/A), ...
    fail shorts: 672 shorts: VDD to VSS to _00089_ to _00104_, ...
    fail rule/M2.S.6: 102 of 'Min. corner-to-corner spacing between two M2 : 20nm'
    error run: [ERROR STA-1670] parasitics/SS.spef line 5110751, syntax error

The extraction wrote two of the open nets with an empty connection section,
which its timer then refused, so no timing, electrical, power or IR item ran.
The design, structure, mutant and RTL checks failed on two points of the
project's own, since mended: a ``$isunknown`` outside an assertion in the
decoder's check, which the mutant run's front end could not read (0918997),
and ``apb_penable``, which the register block does not read and which is now
listed with its reason (b2ef171). A run of those four checks alone on the
mended state (``--only design,structure,mutants,rtl``) passed design,
structure and RTL, and left the mutant bar open at 25 of 30, as listed. The levels check failed because
neither partition passes.

8 Not run
=========

The first full run is not clean: its layout has 439,693 routing violations,
so its timing and parasitics are rough. Its timing was not judged by
sign-off (section 7). The share of each fix of section 5 in the
fall of the banks' overflow was not separated from the new placement that
came with it. The IR check was not run, because it needs the workload's
power on a final netlist. The sign-off grid group passed 7 of 7 items on
the tree-stage layout of ``top_trunk_delay`` with the bump points as its
sources, before the bump points were written again for the moved straps.
The fast corner in the first two runs of section 3 used the placed
abstracts, which have one slow view only.

9 Overflow at Global Route on the Frozen RTL
============================================

9.1 Runs
--------

The runs of this section build the top from synthesis to the route gate on
the frozen RTL with the flow of b6cc610, in which timing repair may use
SLVT. Both partitions are read through the routed views of their older
layouts (section 6.1), copied into each build folder and held with make's
``-o``, and the logs show that no partition stage ran. Each run stops at the
route gate, and every figure is taken from the route stage's first global
route. Setup is at SS and hold at FF, both on global routes with ``scan_en``
at 0. The router lists at most 20,000 congested gcell edges, so a run with
20,000 edges has more overflow than its figure. Every SRAM view is
typical-only, so all figures are estimates. The kept state was built once
more from synthesis in a clean folder on the committed flow and gave the
same figures to the last digit.

The run table lists every run of this section in order. A withdrawn run's
change was taken out before the next one.

================================== ========= ====== ========= ======= =============================================================
Run                                Overflow  Edges  Setup     Hold    Change before the run
                                   (tracks)         (ps)      (ps)
================================== ========= ====== ========= ======= =============================================================
``troute_base``                    13,215    4,888  -392.6    -63.5   none (b6cc610)
``troute_coupling``                215,882   20,000 -422.6    -58.2   repair without crosstalk (withdrawn)
``troute_coupling_routability``    172,873   20,000 -417.5    -53.9   the same with routability-driven global placement (withdrawn)
``troute_bus_hold``                23,943    10,511 -663.3    -78.6   routability-driven placement, cw2 and cw3 held unbuffered
``troute_channel_blockages``       203,725   20,000 -2,416.9  -127.4  soft blockages in all four channels (withdrawn)
``troute_bank_fences_plain``       12,070    3,518  -517.3    -30.3   bank controller fences, without routability-driven placement
``troute_bank_fences``             10,376    3,540  -336.3    -56.2   bank controller fences (kept)
``troute_central_elbow``           76,257    20,000 -906.7    -89.5   link delay, descriptor writer, free lists and pointer queue
                                                                      fenced into the elbow (withdrawn)
``troute_north_channels``          21,631    6,290  -474.6    -21.8   the two channels north of ``u_admit`` closed to global
                                                                      placement alone (withdrawn)
``troute_all_channels``            29,437    11,014 -406.1    -41.1   all four channels closed to global placement alone (withdrawn)
``troute_column_blockage``         20,057    6,616  -528.2    -22.2   the column beside ``u_admit`` closed to global placement
                                                                      alone (withdrawn)
``troute_column_mouths``           24,496    7,903  -376.0    -14.5   that column and the east 12 um of each channel (withdrawn)
``troute_bank0_narrow``            9,426     3,159  -439.8    -45.4   bank 0's box narrowed to x 122.47 um, which frees the west
                                                                      4 um of the column (withdrawn)
``troute_central_column``          52,071    20,000 -877.9    -81.2   that strip as a box for the link delay, descriptor writer,
                                                                      free lists and pointer queue (withdrawn)
================================== ========= ====== ========= ======= =============================================================

The region table splits the router's overflow by the centre of each
congested gcell edge. A gcell is counted in the first region of the list
that holds it.

======================== ============================== =============== ===================
Region                   Bounds (um)                    ``troute_base`` ``troute_bank_fences``
======================== ============================== =============== ===================
notch corner             x 115 to 131, y 180 to 200     158             397
west edge                x 0 to 2.5, y 14 to 392        1,574           1,203
south strip              y 0 to 14                      458             306
partitions and channels  x 2.5 to 117.5, y 14 to 375.7  5,517           3,802
column beside the banks  x 117.5 to 131, y 14 to 182.6  1,059           213
column north of them     x 117.5 to 122.5, y 182.6 up   3,626           4,299
banks                    x 131 to 228.1, y 14 to 182.6  823             156
total                                                   13,215          10,376
======================== ============================== =============== ===================

9.2 Causes
----------

Timing-driven global placement buffers the design twice before it spreads
it. In ``troute_base`` this added 71% to the top's own cell area, and the
tree stage then took 8,301 of those buffers off ``cw2`` and ``cw3`` again::

    [INFO GPL-1013] Total timing-driven delta area: 1690.70 (+71.02%)
    [INFO GPL-0047] Routing estimate: top 1% at 4.073 of the target, ...
    aqm_top: cw2 and cw3 rebuilt with 4224 repeaters, 8301 buffers removed

While they stood, these buffers filled the column beside the banks along
the short way from the slices to the south pins. The logic of the bank
controllers, which needs about 430 um2 a bank, found no room there and was
spread along the channels between the partitions. The tree stage's DEF
held 1,922 cells of banks 0 and 1 in the channel under ``u_admit`` and 335
cells of bank 1 in the rows at the west edge, over 100 um from their banks,
and their wires ran along the channels to the column. The worst path on
global routes of ``troute_bus_hold`` ran from a read slot of bank 0 to its
own SRAM (-663.3 ps).

The router's crosstalk repair is not the source of the buffers at this
top. With it turned off (``troute_coupling``) global placement added as much
area, now as pairs of inverters (22,651 inverters against 4,987), which the
tree stage does not take for a bus's repeaters. The old chains stayed on
``cw2`` and ``cw3`` beside the new ones, and overflow rose sixteenfold.

9.3 Fixes
---------

Three changes were kept. Each rests on the runs of the table.

* The bits of ``cw2`` and ``cw3`` are kept from placement and its repair
  (``set_dont_touch`` before global placement, released by the tree stage,
  which rebuilds them). Placement now adds 685.7 um2 in place of
  1,690.7 um2, and the tree stage removes no buffer from the buses. The
  placer's own estimate of its worst 1% of routes rose from 4.1 to 8.7
  times the target, but the router found less overflow. Alone,
  this cleared the banks and the column beside them (1,882 to 302 tracks)
  but sent more logic into the channels.
* Each bank controller is held during global placement on its bank's pin
  edge below the decoder's box, from y 16 to 114.6 um. Bank 0 also takes
  the column up to the partitions (x 118.47 to 129.95 um). A cell that an
  earlier region holds now stays in it, so the decoders keep their boxes.
  Every cell of the banks now stands beside its own bank.
* Global placement of the top is routability-driven. With the two changes
  above it lowered overflow from 12,070 to 10,376 tracks and raised setup
  from -517.3 to -336.3 ps (``troute_bank_fences_plain`` against
  ``troute_bank_fences``). Hold fell from -30.3 to -56.2 ps.

The stages that every level runs changed as little as the fixes needed. Global placement
runs a level's own step before it, if the level has one, and reads
``plan_routability_driven`` only where the plan sets it. The floorplan
stage skips cells that a region already holds. The partitions have no such
step, setting or overlapping region, so their stages give the same result,
but the changed scripts make them run once more.

The withdrawn runs show what does not work at this top. The legaliser keeps
cells out of soft blockages too, so blockages in the channels scattered the
bus repeaters and the port buffers over the die (``troute_channel_blockages``).
Blockages removed again right after global placement pushed the logic that
they kept out into the west rows or along the other channels
(``troute_north_channels``, ``troute_all_channels``, ``troute_column_blockage``
and ``troute_column_mouths``). The elbow held the link delay, the
descriptor writer, the free lists and the pointer queue, but their wires to
the partition's pins then crowded the notch corner and the gcells that the
notch cuts (``troute_central_elbow``). Held in the west 4 um of the column
beside the banks, the same units overflowed the column
(``troute_central_column``). Narrowing bank 0's box alone lowered
overflow to 9,426 tracks, mostly at the west edge, but the descriptor
writer moved away from the dequeue pins and setup fell by 103.5 ps to
-439.8 ps, on ``dq_enq_voq`` (``troute_bank0_narrow``), so it was not kept.

9.4 Remaining overflow
----------------------

The overflow of ``troute_bank_fences`` is 10,376 tracks, against 13,215 on
the same flow before, so detailed routing was not started. Two regions
hold four fifths of it. In the column beside ``u_admit`` the overflow is
vertical, between y 190 and 240 um, next to the partition's pins for the
configuration bus (y 199 to 232 um) and the link and pointer ports
(y 170 to 194 um). The nets through it come from the register block in the
north strip, whose 80 configuration wires descend the 5 um column, and from
the logic that serves all four banks (link delay, descriptor writer, free
lists, pointer queue and about 2,100 cells of glue). That logic has no room
near the partition's pins and still spreads into all four channels, up to
the west end of the channel under ``u_admit``. The worst path on global
routes runs through it::

    u_free_lists.ahead_valid[2][1]$_DFF_P_ -> u_pointer_queue.entry[3][0]$_DFFE_PP_   -336.3

The congestion map of section 2.2 is now drawn from this run. The
east-end bits of ``cw2`` and ``cw3`` (18 and 10 nets) have their channel
repeaters pushed into the column and run down it beside ``u_admit``. The
west edge keeps 1,203 tracks, at the rows of port and hold buffers for the
packet inputs.

9.5 Not checked
---------------

No detailed route was run, so no routing violations were counted, and the
figures of this section rest on global routes alone. Hold repair on global
routes and the final stage were not run. The region bounds differ from
those of section 5, so the two tables are not comparable region by region.
The partitions' stages were not rerun with the changed common scripts.
The separate shares of the three kept changes were measured only in the
combinations of the run table, and each run was made once, with one seed.

10 On the partitions' new layouts
=================================

The top was placed and routed globally once more on the routed views of the
partitions' newest layouts (``slice_reply_leaves_2`` and
``admit_pin_leaves_2``), with the placement changes of section 9 and the
flow of 1f93bd9 (run ``top_new_views``). The partitions' stages were rerun
with the common scripts of section 9 and gave the same layouts as before,
since each stage's output was unchanged and the later stages were not
redone. The route gate stopped the stage after global routing::

    aqm_top: stage 7_global_route overflow_tracks 9152 congested_edges 2736
             setup_worst_ps -292.8 setup_tns_ps -59739.3 hold_worst_ps -26.6

The table compares it with the kept run of section 9.

===================== ====================== =================
Figure                ``troute_bank_fences`` ``top_new_views``
===================== ====================== =================
Overflow              10,376 tracks          9,152 tracks
Setup at SS on routes -336.3 ps              -292.8 ps
Hold at FF on routes  -56.2 ps               -26.6 ps
===================== ====================== =================

The channel under ``u_admit`` and the one below it still hold most of the
demand on M2, M4 and M6 (up to 97% on M6), and the west edge and the column
beside the partitions come next. The top was not routed in detail.
