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

5 Second Flat Run
=================

The second flat run timed the closed layouts of every level with the port
budgets of version 2 (``constraints/budgets_v2.rst``): the partitions'
layouts of ``so_slice_s6`` and ``so_admit_s6`` and the top's layout of
``top_s6_repeat`` (``so_top_s6``), each with the netlist and the parasitics
of its own whole sign-off run, read for every copy with ``read_spef -path``
(sign-off's ``parasitics/SS.spef`` and ``FF.spef``), at commit d59861b.
It ran as the own check of ``make signoff`` (``make flat-timing``), one
corner in each session. Version 2 is the one rebudget; no third version
was set.

======= ====== ============= =========== ========== ============ ============ =======
Mode    Corner Setup WNS     Setup TNS   Hold WNS   Hold TNS     Hold ends    Verdict
======= ====== ============= =========== ========== ============ ============ =======
func    SS     +51.7 ps      0           +10.2 ps   0            0            PASS
func    FF     +285.2 ps     0           -6.9 ps    -44.2 ps     8            FAIL
shift   SS     +629.8 ps     0           +10.2 ps   0            0            PASS
shift   FF     +751.6 ps     0           -6.9 ps    -44.2 ps     8            FAIL
======= ====== ============= =========== ========== ============ ============ =======

Beside the first run (section 2), setup at SS went from -1,765.6 ps
(TNS -941.0 ns) to +51.7 ps, and every path that crosses a boundary meets
setup and hold. The worst crossings at FF are the dequeue port into
``u_admit`` (+12.7 ps hold) and the reset of ``u_slice1`` (+21.1 ps).

The eight hold misses are outputs of the top, ``cw2_data`` bits driven from
``u_cw2``'s lane registers through a port buffer, for example::

    u_cw2.g_lane[0].lane_data[94]$_DFF_P_/CLK    184.5 ps
    cw2_data[94] (out)                           234.4 ps  data arrival
    clock at u_slice2/u_cell_write.cw_data[212]$_DFF_P_/CLK, 237.6 ps,
      + 8.0 ps uncertainty - 4.3 ps pessimism removed  241.3 ps  required
                                                   -6.89 ps  slack

The constraints place the outputs' budgets at the mean clock arrival over
the registers (``at_mean_arrival``). In the top's own run the partitions are
blocks and the mean is that of the top's registers, and these outputs pass
hold at +2.5 ps; in the flat run the mean takes in every partition's
registers too, which the slices' trees reach later, so the reference lies
on a register inside ``u_slice2`` and the top's outputs, launched from the
top's earlier tree, miss by up to 6.89 ps. The miss stands in
``signoff/pending`` (row ``flat_timing``). Whether the chip should read the
top's port budgets from the top's own registers or from all levels' was
not settled, and no layout change was made for it.

6 Flat Run on the Clean Clone
=============================

The flat run was repeated as ``make signoff``'s own check in a clean clone
of the repository, on the layouts of that clone: the partitions' whole runs
``so_slice_s7`` and ``so_admit_s7`` (their DEFs equal those of
``so_slice_s6`` and ``so_admit_s6``) and the top's whole run ``so_top_s7``
(layout ``top_s7_m9``, whose placement and routes are those of
``top_s6_repeat`` with two more slew repeaters, run record of the top's
clock tree and route, section 18). Budget version 2 stands.

======= ====== ============= =========== ========== ============ ============ =======
Mode    Corner Setup WNS     Setup TNS   Hold WNS   Hold TNS     Hold ends    Verdict
======= ====== ============= =========== ========== ============ ============ =======
func    SS     +49.7 ps      0           +7.2 ps    0            0            PASS
func    FF     +280.6 ps     0           -11.0 ps   -99.1 ps     24           FAIL
shift   SS     +629.9 ps     0           +7.2 ps    0            0            PASS
shift   FF     +751.6 ps     0           -11.0 ps   -99.1 ps     24           FAIL
======= ====== ============= =========== ========== ============ ============ =======

Every path that crosses a partition's boundary meets setup and hold; the
worst crossing at FF is the dequeue port into ``u_admit`` (+8.3 ps hold).
The 24 hold misses are outputs of the top again, read against a reference
register of the flat run at 244.93 ps of required time: seven ``cw2_data``
bits from -11.04 to -9.42 ps, and from -4.34 ps up ``dq_rsp_ptr`` bits,
``dq_rel_ready``, four more ``cw2_data`` bits and ``cw3_data[9]``::

    cw2_data[94] (output)                 244.93  233.88  -11.04 (VIOLATED)
    cw2_data[102] (output)                244.93  233.98  -10.95 (VIOLATED)
    dq_rsp_ptr[4] (output)                244.93  240.58   -4.34 (VIOLATED)
    dq_rel_ready (output)                 244.93  243.07   -1.85 (VIOLATED)

These lines come from the same session with one more report of the worst
hold ends, which the check does not print. The top's own run reads these
outputs at +1.0 ps at worst. The worst miss is 4.2 ps deeper than in
section 5 and the list longer; the two layouts differ by two slew repeaters
and the M9 straps, and the difference was not traced further. A hold margin of 15 ps on the top's
outputs in the flow's repair was built only with the slices' own M8 straps
(run record of the top's clock tree and route, section 18.4) and went back
with them, so its effect on these outputs was not measured. The miss stands
in ``signoff/pending`` (row ``flat_timing``).

7 Flat Run After the Top's Output Hold Step
===========================================

The top's outputs now get delay cells against the mean clock arrival over
every level's registers (run record of the top's clock tree and route,
section 19). The flat run was repeated on that layout (``top_s8_hold``),
with the netlist and parasitics of the top's sign-off run
``so_top_s8_slack`` (slack and electrical groups) and the partitions' whole
runs ``so_slice_s7`` and ``so_admit_s7``, as ``make flat-timing`` in the
clean clone (run ``flat_s8_hold``, flow of commit 92457a1).

======= ====== ============= =========== ========== ============ ============ =======
Mode    Corner Setup WNS     Setup TNS   Hold WNS   Hold TNS     Hold ends    Verdict
======= ====== ============= =========== ========== ============ ============ =======
func    SS     +50.1 ps      0           +18.2 ps   0            0            PASS
func    FF     +281.0 ps     0           +5.72 ps   0            0            PASS
shift   SS     +630.5 ps     0           +18.2 ps   0            0            PASS
shift   FF     +752.0 ps     0           +5.72 ps   0            0            PASS
======= ====== ============= =========== ========== ============ ============ =======

The worst hold at FF is the scan input of ``u_admit``'s
``u_pipe.rsp_addr[9]`` (+5.72 ps), inside the partition. The top's outputs
read +7.73 ps at worst (``cw2_data[130]``), and the crossing nearest to
failing is the dequeue port into ``u_admit`` (+8.61 ps). Against section 6,
hold at FF went from -11.04 ps (TNS -99.07 ps, 24 ends) to +5.72 ps and
setup at SS from +49.7 ps to +50.1 ps.

8 Flat Run of Make Signoff
==========================

The flat run of ``make signoff`` in one piece from a fresh clone of commit
92457a1 (run record of the top's clock tree and route, section 20) read the
netlists and parasitics of ``so_slice_s8``, ``so_admit_s8`` and
``so_top_s8`` and gave the figures of section 7 to the hundredth of a
picosecond: setup +50.08 ps at SS and +280.95 ps at FF, hold +18.21 ps at
SS and +5.72 ps at FF in both modes, TNS 0 everywhere. The second flat run
therefore passes on the closed layouts with budget version 2, against
-11.04 ps of hold at FF before the top's output hold step (section 6) and
-1,765.6 ps of setup at SS in the first run (section 2).

9 First Flat Run Rebuilt from the Checkout
==========================================

The layouts of the first flat run (sections 1 and 2) came from older
commits and cannot be rebuilt from a checkout. ``make handoff`` now rebuilds
the layouts of budget version 1 from the checkout instead, and times them as
its first flat run. ``flow/budget_v1.py`` writes the constraints of version 1
from the committed ones: the partitions' inputs registered at the pin
(``rsp_*`` and ``rst_n`` at the slice, ``dq_*``, ``nx_*`` and ``rst_n`` at the
admission partition) take 800 ps again in place of 760 ps, and every other
line is the same; the script stops unless it finds exactly the lines of the
version 2 table (seen to stop when ``rst_n`` of the slice carried 770 ps).
Every level is then built with those constraints in ``build/budget_v1``
(``make budget-v1-layouts``, the variable ``SDC_DIR`` naming the
constraints), the same RTL, flow and floorplan as the signed layouts. The
top's own constraints are the same in both versions.

The runs were made in the fresh clone of section 8, pulled to commits
5fa1918 and caa5b11, whose builds of version 2 were found up to date. The
layout table gives the flow's own final figures of each level of
version 1 beside those of version 2. They are the layout stages' reading,
whose port reference differs from sign-off's (the top of version 2 reads
-64.9 ps there and +48.7 ps in ``so_top_s8``); no sign-off run was made on
the layouts of version 1.

============ ======================= ============= ============ ========= ==========
Level        Run                     Setup at SS   Hold at FF   Cells     Router
============ ======================= ============= ============ ========= ==========
aqm_slice    ``budget_v1_slice``     -20.8 ps      +0.4 ps      18,414    0
aqm_slice    version 2, make signoff -60.5 ps      -3.5 ps      18,674    0
aqm_admit    ``budget_v1_admit``     -88.7 ps      -20.0 ps     25,400    0
aqm_admit    version 2, make signoff -30.1 ps      -6.9 ps      25,604    0
aqm_top      ``budget_v1_top``       -51.0 ps      +1.9 ps      45,499    0
aqm_top      version 2, make signoff -64.9 ps      -5.8 ps      46,055    0
============ ======================= ============= ============ ========= ==========

The partitions took three to four minutes each, side by side, from
synthesis to their views. Both partitions of version 1 miss in their own
reading on exactly the inputs that version 2 changed, as their first whole
runs did (``constraints/budgets_v2.rst``, section 1): the admission
partition on ``dq_voq[7]`` (-88.7 ps), the slice on ``rsp_valid``
(-20.8 ps). The partitions' abstracts are the same files in both versions,
and only their timing views differ.

Around the partitions of version 1 the top's global route overflowed by
98 tracks on 60 edges, against 19 on 7 edges in version 2, and the route
gate stopped it (``budget_v1_top_gate``). The congestion report places the
overflow on ``cw2`` and ``cw3`` bus bits along the notch's line
(x = 104 to 122 um, y = 143 to 241 um), the same region as version 2's; the
placement had moved with the partitions' timing views (column north M6 at
23% of its tracks against 14%). The top was therefore routed as a first
full pass with the gate open (``ROUTE_GATE=open ROUTE_END_ITER=64``), as the
top of the first flat run was, and ``make handoff`` builds it so. The router
left 0 violations after 12 iterations in 17 minutes. The slew step placed 52
and 3 repeaters; the output hold step found the mean clock arrival over
every level's registers 3.0 ps after the top's own (14.6 ps in version 2)
and placed no delay cell. The top took 45 minutes from global route to GDS.

``make handoff HANDOFF_RUN=handoff_s9`` then found every layout of both
versions up to date and wrote the hand-off in 3 minutes 8 seconds: 72
files, nothing missing. Its first flat run, on the layouts of version 1 with
the flow's SPEF read for every copy at both corners, passes:

======= ====== ============= =========== ========== =========== =======
Mode    Corner Setup WNS     Setup TNS   Hold WNS   Hold TNS    Verdict
======= ====== ============= =========== ========== =========== =======
func    SS     +74.48 ps     0           +16.65 ps  0           PASS
func    FF     +300.95 ps    0           +7.58 ps   0           PASS
shift   SS     +625.92 ps    0           +16.65 ps  0           PASS
shift   FF     +758.22 ps    0           +7.58 ps   0           PASS
======= ====== ============= =========== ========== =========== =======

The worst setup crossing at SS runs from ``u_admit``'s head register file to
``u_bank3``'s occupancy register (+74.48 ps); the packet inputs into the
slices follow at +91.0 to +141.4 ps. The worst hold crossing at FF is the
dequeue request into ``u_admit`` (+15.65 ps, ``dq_voq[2]``); the worst hold
of all (+7.58 ps) lies on no path across a boundary. The same hand-off's
second run repeats the figures of ``handoff_s8`` (setup +51.44 ps at SS,
hold +6.04 ps at FF).

``make handoff HANDOFF_RUN=handoff_s9_clean`` from a fresh clone of caa5b11
with an empty home folder then built every level of both versions from
nothing in one piece, in 7,744 s, and gave the same DEF of every level and
the same 72 hand-off files, each with the SHA-256 of ``handoff_s9``, so the
same flat figures.

The rebuilt first run thus passes, where the recorded one failed setup at
SS by 1,765.6 ps (section 2). That record stands as the run that set
version 2, on a top whose first routing left 439,693 violations; the
rebuilt run shows what version 1 gives on the floorplan, tree and ECO steps
of the closed design. Flat timing reads no port budget, so the two versions
differ in it only through the layouts that each set of budgets led to.
Version 2 stays the budget of the signed layouts: the 141 ps that
version 1 leaves a partition for its registered inputs is what both
partitions of version 1 miss in their own reading above.

10 Both Flat Runs after the Frozen-VOQ and Derate Repairs
=========================================================

The RTL of commit dfe181f and the top's constraints of commit b259afd,
which derate every SRAM of the design by 10% where they had derated only
the descriptor banks, needed every level laid out again (frozen VOQ, ECC_INJECT
and derate repair record). On the dequeue loop's E0 path the head register
file of ``u_admit`` now reads 239.80 ps clock to data at SS in the flat run,
as in the partition's own run, against 228.9 ps at the general 5% before.

The second flat run was first timed on the layouts of commit 2a7ad67
(hand-off ``handoff_s11``) and missed hold at FF by 4.99 ps on 23 outputs
of ``cw0`` and ``cw1``. The top's output hold step had shifted the outputs
by 7.7 ps, where the flat run put the mean clock arrival over every level's
registers 21.2 ps after the top's own. Its margin was raised from 8 ps to
20, 24 and 28 ps, each time after the flat run on sign-off's parasitics
still missed, by 0.50 ps and then by 0.09 ps, on outputs that the flow's SPEF
read 0.7 to 2.5 ps better. The flat table gives the runs on the signed
layouts (``make flat-timing`` on ``so_slice_s11``, ``so_admit_s11`` and
``so_top_s11``) and the first run of hand-off ``handoff_s11d``, on the
layouts of version 1 rebuilt at the same commit.

====== ====== ====== ============= =========== ========== =======
Run    Mode   Corner Setup WNS     Setup TNS   Hold WNS   Verdict
====== ====== ====== ============= =========== ========== =======
second func   SS     +76.71 ps     0           +20.60 ps  PASS
second func   FF     +280.17 ps    0           +1.43 ps   PASS
second shift  SS     +595.89 ps    0           +20.60 ps  PASS
second shift  FF     +779.00 ps    0           +1.43 ps   PASS
first  func   SS     +91.96 ps     0           +15.07 ps  PASS
first  func   FF     +297.64 ps    0           +7.09 ps   PASS
first  shift  SS     +643.56 ps    0           +15.07 ps  PASS
first  shift  FF     +797.40 ps    0           +7.09 ps   PASS
====== ====== ====== ============= =========== ========== =======

The worst setup crossing of the second run at SS runs from ``u_admit``'s
head register file to ``u_bank3``'s occupancy register (+76.71 ps), and the
worst hold crossing at FF is the dequeue request into ``u_admit``
(+1.79 ps, ``dq_voq[4]``). The worst hold of all at FF, +1.43 ps, is on the
cell-write output ``cw0_data[282]``. On the flat run's parasitics the mean
clock arrival over every level's registers lies 23.1 ps after the top's own
at FF (top 203.8 ps, ``u_admit`` 242.1 ps, slices 221.8 to 236.2 ps), and
the top's output hold step gives 1,619 outputs a delay cell against it. The
same hand-off's second run, on the flow's SPEF, reads setup +69.83 ps at SS
and hold +2.16 ps at FF.

In the first run the worst setup at SS (+91.96 ps) lies on no path across a
boundary, the packet inputs into the slices follow at +132.4 ps, and the
worst hold crossing at FF is a packet input into ``u_slice3`` (+14.01 ps).
Around the partitions of version 1 the top's global route now overflows by
2,683 tracks on 1,619 edges, against 98 on 60 edges when the first rebuilt
run was made (section 9); the router, with the gate open, leaves no
violation, and the flow reads the top at +39.2 ps of setup and +0.5 ps of
hold (43,003 cells, 35 output delay cells). The partitions of version 1
read -20.8 ps (slice, unchanged) and -89.3 ps (admission partition,
26,754 cells) in their own flow, on the inputs that version 2 changed.

11 Both Flat Runs after the One-Bank Repair
===========================================

The RTL of commit 040c9ac writes a returned slot pointer only when it goes
onto its free list, and the top was laid out again from it (record of the
one-bank repair). ``make flat-timing`` in ``make signoff`` at commit 2bc8b96
timed the second run on the parasitics of ``so_slice_s12``, ``so_admit_s12``
and ``so_top_s12``, and hand-off ``handoff_s12`` rebuilt the top of budget
version 1 and timed the first run on it.

====== ====== ====== ============= =========== ========== =======
Run    Mode   Corner Setup WNS     Setup TNS   Hold WNS   Verdict
====== ====== ====== ============= =========== ========== =======
second func   SS     +35.60 ps     0           +21.27 ps  PASS
second func   FF     +279.61 ps    0           +6.47 ps   PASS
second shift  SS     +653.87 ps    0           +21.27 ps  PASS
second shift  FF     +755.56 ps    0           +6.47 ps   PASS
first  func   SS     +47.41 ps     0           +15.07 ps  PASS
first  func   FF     +276.24 ps    0           +7.11 ps   PASS
first  shift  SS     +590.47 ps    0           +15.07 ps  PASS
first  shift  FF     +719.82 ps    0           +7.11 ps   PASS
====== ====== ====== ============= =========== ========== =======

The worst setup crossing of both runs at SS starts at ``u_admit``'s head
register file, into ``u_bank3``'s occupancy register in the second run
(+35.60 ps) and into ``u_bank2``'s address in the first (+47.41 ps). The
second was +76.71 ps on ``top_s11``. In the top's own run the path goes
from the head pin through a dozen buffers and gates into the bank's
occupancy adder. Why it lost 41 ps was not examined. The top's tree reaches its registers later than before (mean
418.6 ps at SS against 342.3 ps on ``top_s11``). On the flat run's
parasitics the mean clock arrival over every level's registers lies 19.7 ps
after the top's own at FF (top 258.1 ps, ``u_admit`` 296.1 ps, slices 265.6 to
283.1 ps), and the top's output hold step, which estimated 9.1 ps, gives
1,012 outputs a delay cell with its margin of 28 ps. The same hand-off's
second run, on the flow's SPEF, reads setup +43.15 ps at SS and hold
+5.69 ps at FF. Around the partitions of version 1 the top's global route
overflows by 3,179 tracks on 1,747 edges, and with the gate open the router
leaves no violation.
