=======================
First flat timing run
=======================

1 Design
========

The first flat run with extracted parasitics timed the whole design across
its levels with the port budgets of version 1 (specification, section 9.1).
``make flat-timing`` links ``aqm_top`` with its four ``aqm_slice`` copies and
``aqm_admit`` as netlists, reads each copy's parasitics with
``read_spef -path`` and times both modes at SS and FF, one corner in each
session, with propagated clocks. The partitions' netlists and parasitics are
those of their second whole sign-off runs (slice on f577d73, admission on
01ea15e). The top's sign-off run wrote parasitics that its own timer could
not read (two nets whose wires reach none of their pins, section 3), so the
top's netlist and parasitics came from the final stage of the flow
(``build/aqm_top/final.v`` and ``final.spef``, run ``top_first_pass``), read
for both corners. The command was::

    make flat-timing FLAT_RUN_aqm_top=build/RUN/flat_top CHECKS_OUT=build/RUN/checks_out

where ``build/RUN`` is a scratch folder of the build and ``build/RUN/flat_top`` holds links to those two files in the layout of
a sign-off run folder.

2 Results
=========

The result table gives the flat slack of each mode and corner.

======= ====== ============= ============== ========= ============ ========
Mode    Corner Setup WNS     Setup TNS      Ends      Hold WNS     Verdict
======= ====== ============= ============== ========= ============ ========
func    SS     -1,765.6 ps   -940,998 ps    2,936     +19.6 ps     FAIL
func    FF     -504.8 ps     -9,665 ps      151       +2.7 ps      FAIL
shift   SS     +254.7 ps     0              0         +19.6 ps     PASS
shift   FF     +605.2 ps     0              0         +2.7 ps      PASS
======= ====== ============= ============== ========= ============ ========

The worst setup paths that cross a boundary in the functional mode at SS are
listed below::

    -1444.33 ps  u_admit  -> aqm_top   u_admit/u_head_even.u_macro/rdata_out[8] -> u_bank1.pick[9]
     -986.74 ps  aqm_top  -> u_admit   u_bank1.pick[1] -> u_admit/u_dequeue.next_ptr[10]
     -705.68 ps  aqm_top  -> u_slice0  pkt0_tdata[230] -> u_slice0/u_input.skid_entry[230]
     -435.94 ps  u_slice1 -> aqm_top   u_slice1/u_cell_write.cw_data[141] -> u_cw1.g_lane[1].lane_data[13]
     -373.97 ps  u_admit  -> u_slice0  u_admit/u_pipe.rsp_addr[8] -> u_slice0/u_cell_write.reply_addr[8]
     -363.82 ps  u_slice0 -> aqm_top   u_slice0/u_cell_write.cell_addr[10] -> scan_out[0]
     -270.13 ps  u_slice0 -> u_admit   u_slice0/u_requester.req_voq[2] -> u_admit/u_slot.entry[0][2]

3 Diagnosis
===========

The top's first routed layout left 439,693 routing violations and detoured
wires round the overflow of the column and the channels, so its own paths
and every path that crosses it are far longer than the budgets assume. The
worst crossings are the dequeue loop's E0 and E2 paths between the admission
partition and bank 1, whose wires detour round the crowded column, the packet
input into ``u_slice0`` from the west-edge buffers, and the reply and
request paths between the partitions through the column. Hold passes flat at
every corner, within 2.7 ps at FF, so the margin of 5 ps that the
partitions' trees keep for flat timing was nearly used. The shift mode passes.

The figures say little about the budgets themselves until the top routes
clean. The budgets stay at version 1, and version 2 is set from the next
flat run on a top without routing violations, with the 800 ps reply,
dequeue and next-pointer inputs of the partitions brought to about 760 ps
(the partitions' records, sections on setup at SS).

Version 2 was set otherwise. It came from the partitions' own whole
sign-off runs, which missed setup at SS on exactly those inputs, while the
top still overflowed at global routing (Port budgets, version 2, sections 1
and 4). No flat run on a clean top preceded it.

4 Not checked
=============

The top's parasitics come from the flow's extraction, not from sign-off's,
and one extraction served both corners. The check fails on negative slack,
and this run failed in the functional mode.
