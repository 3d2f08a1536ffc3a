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

M6 is closed to 10% in the east half of the channel under ``u_admit``, so
that ``cw2`` and ``cw3`` do not turn east there. Closing all four channels
over their whole width crowded the slices' packet inputs and their hold
buffers at the west ends (run ``top_dev_port_feeds``). After global routing
the step counts the overflow, times the design on the global routes, counts
each bus's bits by partition and layer, and stops the stage while overflow
remains or setup is below a floor of -50 ps. The floor was lowered for these
runs, whose setup is known to miss. The congestion map is drawn from the
router's markers over the placed design.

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

5 Not run
=========

Detailed routing, fill, the final stage and the top's GDS were not run,
because every run stopped at the route gate. The merge of the partitions'
GDS was tried on the placed top's DEF with the partitions' final GDS (243
cells), not on a routed top. The sign-off grid group passed 7 of 7 items on
the tree-stage layout of ``top_trunk_delay`` with the bump points as its
sources. The IR check was not run, because it needs the workload's power on
a final netlist. The fast corner
in the first two runs used the placed abstracts, which have one slow view
only.
