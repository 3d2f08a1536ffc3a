=====================================
Top placement on the partition views
=====================================

1 Design
========

The top is an L of 244.94 x 392.04 um with its northeast quarter notched out
at x 122.47 and y 196.02. Its width is set by the west arm, which holds a
slice (114.97 um), a 2 um margin and the 5.5 um repeater column, so the
synthesised area over the L's core comes to 0.503 against the planned 0.52.
The partitions stack on the west edge in R0 from y 14 with 4 um channels,
slices 0 and 1 below the admission partition and 2 and 3 above it. The four
banks stand in the south arm from x 130.97 and y 16 as two back-to-back pairs
in MX and R180, with 15.8 um channels. The partitions are placed databases
written as abstracts, so every figure here is an estimate.

2 Runs
======

The table lists the top's placed runs in order. Overflow counts tracks over
the capacity less 25%, and the report stops counting at 20,000 gcell edges.

===================== =========== =========== ======== ===========================================================================
Run                   Setup WNS   Setup TNS   Overflow Change before the run
===================== =========== =========== ======== ===========================================================================
``top_first``         -391.3 ps   -52,900 ps  86,061   none
``top_fences``        -1,149.3 ps -177,795 ps 180,419  cell-write stages, dequeue port and register block fenced into their strips
``top_fence_groups``  -621.0 ps   -151,738 ps 254,720  swapped flops kept in their fences
``top_lifted_fences`` -370.8 ps   -37,177 ps  201,307  fences lifted after global placement, chains start at their input
``top_port_cells``    -829.2 ps   -168,958 ps 282,420  cells between a fenced unit and its pins join the fence
``top_admit_m7``      -262.6 ps   -28,757 ps  126,970  M7 straps join the admission partition's supply pins
``top_final``         -368.7 ps   -128,658 ps 137,567  RTL at 8ccdd0c
===================== =========== =========== ======== ===========================================================================

In the first run the 528-bit register stages of the cell-write buses sat
midway between their slices and the south pins::

    Startpoint: u_cw3.g_lane[2].lane_data[107]$_DFF_P_
    Endpoint: cw3_data[363] (output port clocked by clk)
      -385.2   slack (VIOLATED)

Fencing them made matters worse twice over. The scan swap destroys each flop
and creates its twin, which left only the clock gates in the fence, and the
legaliser keeps every cell that is not a member out of a fence, which sent the
inverters between the stage's flops and its pins to the channel at y 77. The
swap now adds each twin to its flop's group, and the fences are lifted once
global placement has used them.

The largest single cause was the power grid. The admission partition's M6
supply pins run parallel to the top's M8 straps, and pdngen joined a pin lying
under a strap with one via array 112.8 um long. Its M7 pads closed every
vertical M7 track over the partition, so all north-south wires crowded into
the 5.5 um column beside it. M7 straps that cross both now make the
connection.

3 Remaining failures
====================

In the final run 1,193 endpoints miss setup. The table groups them by the
units at either end.

======================================== ============================================ =========
From                                     To                                           Endpoints
======================================== ============================================ =========
``u_link_delay``                         bank write queues ``u_bank0`` to ``u_bank3`` 905
``u_link_delay``                         ``u_free_lists``                             119
``u_bank0`` to ``u_bank3``               ``u_dequeue_port`` and ``u_free_lists``      72
``u_admit/hd_ptr``                       ``u_bank0`` to ``u_bank3``                   44
``u_dequeue_port`` and ``u_desc_writer`` ``dq_`` output ports                         31
``u_bank0`` to ``u_bank3``               ``u_admit`` next-pointer inputs              15
other pairs                                                                           7
======================================== ============================================ =========

The link write runs from ``u_link_delay`` through the SEC-DED encoder to the
write queues of all four banks, 100 um apart, and spends about 750 ps in
logic and 450 ps in buffer trees. In the run ``top_admit_m7`` the next
pointer of the dequeue loop (stage E2) left the bank at 252 ps and then
passed about 890 ps of decode and selection cells before the admission
partition's input register, where the review's budget allowed 290 ps of
decode. Both need fewer levels of logic
or a register beside each bank in the RTL, not a new placement.

The buses of ``cw2`` and ``cw3`` take the column at the elbow. Of about
66,000 net crossings of congested gcells between x 100 and 125 um and
y 190 and 230 um, 58,000 belong to these two buses. The plan turns them east
on M6 over slices 1 and 0, which needs layer or region guidance in global
routing. The demand of 2,587% near (123.1, 196.1) um lies in gcells that the
notch cuts, next to the pins on its edges.

4 Not checked
=============

No clock tree, detailed routing or hold repair was run, and the partitions'
timing views come from their placed databases with typical-only SRAM views.
Whether the group extension of ``top_port_cells`` helped was not separated
from the grid fault, which was still present in that run.
