=================================
Clock tree and route of the slice
=================================

1 Design
========

The port slice was taken from its placed database through the clock tree,
routing and final stages, and the result was given one whole sign-off run.
The netlist is the synthesis of the slice RTL, which is the same at 2db7b0d
and c2073bf. The clock tree and routing stages time the slow corner (SS,
LVT and RVT) and the fast corner (FF, the same threshold voltages) together.

The tree has a skew bound of 30 ps and a slew aim of 60 ps. After it the
constraints are read again, so that the port budgets count from the mean
clock arrival at the registers. The register files are taken off the clock
net before the tree is built, and each then gets a BUFx8 fed from two levels
above the nearest leaf. Hung directly on a leaf, the two 25 fF clock pins of
each register file raised that leaf's slew to 180 ps and made its flops
80 ps late.

2 Routing blocks
================

The first detailed route stopped before it began::

    [ERROR DRT-0073] No access point for u_buffer.g_ram\[0\].u_ram.u_macro/rdata_out[0]
    (fakeregfile_64x64). 884 pins have none

The register files stood at y = 28.970 um. Their M4 pins are 24 nm square
and the M4 tracks have a pitch of 48 nm from an offset of 12 nm, so every
pin centre lay 26 nm off its track. A second M4 track pattern through the
pin centres did not give access. For the run below, the generated macro
placement was moved to y = 28.944 um (603 track pitches), and every pin then
had access. The floorplan script still writes 28.970. The tree on the
original rows read -46.9 ps of setup and -9.1 ps of hold (rows
``slice_cts`` and ``slice_route_first``).

Nine router markers remain. Each is an M1, M2 or M3 spacing marker between
the obstructions of two register files placed back to back 10 nm apart
(for example x = 36.764 to 36.774 um between ``g_ram[1]`` and ``g_ram[2]``).
The sign-off routing check does not count them.

Hold repair on global routes at a 5 ps margin added four rounds of hold
buffers, crowded the die to 144% and took setup to -407 ps. It now repairs
only failing ends, with at most 5% more buffers.

3 Results
=========

The table gives the router's own figures of each stage. Setup is at SS and
hold at FF. The final figures are on extracted parasitics.

================ ========== ============ ========== ============= ======= ==========
Stage            Setup WNS  Setup TNS    Worst hold Router marks  Cells   Run time
================ ========== ============ ========== ============= ======= ==========
Placement        -8.1 ps    -8.1 ps      ideal      not run       13,848  33 s
Clock tree       -46.4 ps   -4,076.6 ps  -7.8 ps    not run       18,662  52 s
Route and final  -122.1 ps  -28,054.7 ps +0.9 ps    9             19,036  2 min 49 s
================ ========== ============ ========== ============= ======= ==========

The routed wire is 204,664 um and the cell area 4,522 um2 (67.7% with the
register files). The tree has 108 buffers and, by its own estimate, a
latency of 222 to 228 ps with 5.9 ps of skew. Hold repair behind it added
4,100 buffers, most of
them on the packet inputs, whose minimum input delay of 0 reaches the input
and skid registers directly, and on the register file inputs, whose hold
time is 50 ps.

The sign-off run took 20.5 minutes and ended with ``SIGNOFF FAIL``. Lock,
placement, grid, LVS, equivalence, clocks, routing, DRC (36 of 84 windows),
IR drop, power (69.0 mW), bench, coverage and mutants passed. The failures
are below::

    fail setup/func/SS: -0.06012 ns, rsp_addr[4] to u_cell_write.reply_addr[4]$_DFF_P_/D;
         35 of 5553 endpoints miss, by 0.8545 ns in all
    fail setup/func/TT: -0.00511 ns, 6 endpoints
    fail hold/func/FF and hold/shift/FF: -0.001007 ns, rsp_admit to u_cell_write.reply_admit$_DFF_P_/D
    fail port_buffers: 278 ports meet logic with no buffer or pad between
    fail gatesim: 24 of 24 items, aqm_admit_dequeue.sv:238 next_in_step fires at 1 ns
    error record: runs/signoff.csv has no row for the configuration

4 Diagnosis
===========

The reply inputs have an input budget of 800 ps and enter registers with
no logic between. Sign-off takes the mean arrival from a register on a gated
branch, and the reply registers lie 29 ps ahead of it at SS and 21 ps behind
it at FF. Hold repair therefore gave each reply input three or four buffers
(34 ps at FF), which cost 115 ps at SS, and the window cannot hold both.
The cure is a tree that keeps the port registers at the mean at both
corners.

The router reads the packet input paths about 60 ps worse than sign-off,
which passes them, so its own setup figure is pessimistic here.

The gate-level failures come from assertions of the admission partition,
which fire in the first nanosecond, while the slice netlist's outputs are
still unknown before reset. The RTL bench passes. The record error comes
from running a copy of the configuration without ``--record``.

5 Port buffers
==============

The tree stage now puts a BUFx2 on every port net that reaches a cell other
than a buffer (1,142 ports), ahead of the tree. That layout's route also
tried one round of evening out the routed tree at 15 ps, which the router
undid (skew 97 ps after it), so the round is not kept in the stage. Slack and
electrical checks of that layout were run again, and the table compares them with the whole
run above.

===================== ===================== =====================
Check                 Without port buffers  With port buffers
===================== ===================== =====================
port_buffers          278 ports fail        pass
setup/func/SS         -60.1 ps, 35 ends     -90.8 ps, 94 ends
setup/func/TT         -5.1 ps               -14.7 ps
hold/func/FF          -1.0 ps               -0.1 ps
===================== ===================== =====================

The worst setup path of the second layout runs from ``pkt_tdata[238]`` to
``u_input.main_entry[238]``.

6 Not checked
=============

The second layout was not given a whole sign-off run. The register file
views are typical-only, so every slack figure is an estimate. The kit has
no antenna rules, so the antenna check after global routing found nothing
to repair.

7 Rebuild with routed views
===========================

The slice was built again from the synthesis at 45654db through placement,
the tree, routing and the final stage, and the new views stage wrote its
abstract and its SS, TT and FF timing views from the routed database. The
layout equals the earlier one but for the port buffer names. The sign-off
slack and electrical checks of it gave::

    fail setup/func/SS: -0.056971 ns, pkt_tkeep[47] to u_input.main_entry[517]$_DFFE_PP_/D;
         58 of 5553 endpoints miss, by 1.461 ns in all

Setup at TT and hold at every corner passed, and so did the electrical
check with the port buffers of the tree stage.

8 Reply and reset inputs
========================

On this tree the reply registers sit 8.7 ps ahead of the mean clock arrival
at SS and 5.5 ps ahead of it at FF, not the 29 ps and 21 ps of the first
layout, yet the reply inputs still miss by 49.8 ps at SS. The path (times in
ps) shows where the 141 ps inside the partition go::

    Startpoint: rsp_addr[6] (input port clocked by clk)
    Endpoint: u_cell_write.reply_addr[6]$_DFF_P_
      244.6  244.6   clock network delay (propagated)
      800.0 1044.6 v input external delay
       23.3 1069.0 v port_buffer_11325843/Y (BUFx2_ASAP7_75t_L)
       39.3 1108.3 v hold16474/Y (BUFx4_ASAP7_75t_R)
       41.1 1149.4 v hold16475/Y (BUFx4_ASAP7_75t_R)
      203.1 1144.1   clock network delay (propagated)
      -14.4 1099.7   library setup time
      -49.8   slack (VIOLATED)

The reference register is clocked with the late derate and the reply
register with the early one, so 41.5 ps go to the spread of the clock, of
which 33 ps remain with both registers at the mean. That leaves about 64 ps
at SS for the port buffer and the hold buffers. Hold at FF needs about 29 ps
of path (8 ps of uncertainty, 7.9 ps of hold time and 13 ps of spread),
which the kit's buffers give only with about 67 ps at SS. The two hold
buffers that repair placed give 43.8 ps at FF, so hold is met with 14.8 ps
to spare and setup pays for it. A tree that puts the reply registers at the
mean gains 8.7 ps at SS and gives 3.8 ps of hold back at FF, which the same
buffers then pay again, so the window stays short by a few picoseconds. The
reply inputs and ``rst_n`` need a smaller input budget (about 760 ps) when
the budgets are revised. The packet inputs miss for a different reason: the
worst of them cross the slice to ``u_input.main_entry[517]`` through five
repair buffers, 348 ps of path against 291 ps left.

9 Trials on the tree and the port buffers
=========================================

Three trials were made on this placement. None is kept.

A skew bound of 10 ps took the tree's latency from 223.8 to 231.8 ps up to
284.5 to 290.3 ps, which adds about 6 ps of derated spread to every port
path. That run also carried fixed port buffers, and its route left 3,666
shorts, so it was not judged further.

Port buffers kept from repair, which the admission partition needed, left
the slice's packet port buffers at BUFx2. The router then read -371.0 ps of
setup at SS (from -133.1 ps), and the route took 17 minutes. The stages now
buffer again, after each repair, only a port that reaches no buffer, which
leaves the slice as it was.

Blocking V4 over the pin columns of the 64x64 register files as well as the
128x64 cost 0.8 ps and two endpoints at SS, so the blockage is kept to the
128x64, whose rails lie 24 nm from its pins.

The table compares the sign-off slack check of the three slice layouts that
were routed to the end.

=========================== ============ =========== ========== ============
Layout                      Setup at SS  Ends missed TNS at SS  Hold at FF
=========================== ============ =========== ========== ============
Rebuild, signed             -57.0 ps     58          -1,461 ps  +8.6 ps
V4 blocked at the 64x64     -57.8 ps     60          -1,546 ps  +9.1 ps
Fixed port buffers (router) -371.0 ps    not run     -99,106 ps -8.8 ps
=========================== ============ =========== ========== ============

10 Whole sign-off run
=====================

The rebuilt layout was given one whole sign-off run with ``--record``. It
took 26.5 minutes and ended with ``SIGNOFF FAIL``: 22 checks passed,
``gatesim`` is open, and bench, coverage, slack, electrical and record
failed. Electrical and record failed only on pending rows that no longer
had a miss under them, and those rows are removed. The failures are below::

    fail setup/func/SS: -0.056971 ns, pkt_tkeep[47] to u_input.main_entry[517]$_DFFE_PP_/D;
         58 of 5553 endpoints miss, by 1.461 ns in all
    fail run/test=ecc: BENCH FAIL 7 errors in test ecc, first at cycle 5260:
         ecc step 73: unknown operation 0d
    fail final/test=workload: fails from seed3: aqm_admit.sv:461: Assertion failed in
         aqm_tb.dut.u_admit.quiet_during_init: request during initialisation

The bench failure, which also stops the coverage run, comes from a test
program that uses an operation the bench does not know, and the incast
program fails the same way at gate level (operation 0c). The assertion fires
with the routed netlist from one random start (seed3) in eight tests and
not with the synthesized netlist, and it has not been traced yet. The table
gives the run's figures.

====================== =================================
Figure                 Value
====================== =================================
Setup slack, SS/TT/FF  -57.0 ps / +1.1 ps / +25.5 ps
Hold slack, SS/TT/FF   +22.2 ps / +17.4 ps / +8.6 ps
Placed cells           20,514
Utilization            69.3% (register files included)
Router and DRC markers 0
Static IR drop         0.93% (6.5 mV), limit 1%
Power                  69.5 mW (56.6 mW register files)
Clock skew, port skew  47.3 ps, 35.3 ps
Clock slew             53.3 ps
====================== =================================

11 Rebuild on the frozen RTL
============================

The slice was built again for the cutter's first-cell flag (9f8afb8) and
with each scan chain starting at the flop nearest ``scan_in`` and ending at
the one nearest ``scan_out`` (they had been 151 um and 24 um away). The first
rebuild stopped in the final stage, whose extraction refused 26 nets that
touch metal of another net. The router had ended its call with 55
violations, 15 of them shorts, all within x 9 to 14 um and y 24 to 28 um::

    [WARNING DRT-9910] 55 violations are left after 6 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count no longer falls.

Two further calls from the same wires left 39 to 91. The place is the
southwest corner of the register file row, at the east edge of the 10 um
west band. The row blocks M1 to M4, so the packet inputs whose pins face the
row, about 275 of them, turn in the band and enter the logic below the row at
that corner, and the band's vertical tracks (M3 and M5, about 300 after the
cells' own use) leave almost no room. The band was widened to 12 um, which
adds about 70 tracks. The next route was clean after one call, in 144 s
against 7 minutes.

The table compares the whole sign-off runs of the first and the rebuilt
layout.

====================== ============================ ============================
Figure                 First layout (45654db)       Rebuilt layout (f577d73)
====================== ============================ ============================
Setup slack, SS/TT/FF  -57.0 / +1.1 / +25.5 ps      -95.3 / -17.1 / +17.8 ps
Hold slack, SS/TT/FF   +22.2 / +17.4 / +8.6 ps      +23.4 / +10.5 / +2.9 ps
Placed cells           20,514                       20,887
Utilization            69.3%                        69.7%
Router and DRC markers 0                            0
Static IR drop         0.93% (6.5 mV)               1.02% (7.16 mV) on VSS
Power                  69.5 mW                      69.7 mW
Clock skew             47.3 ps                      45.6 ps
====================== ============================ ============================

The run ended with ``SIGNOFF FAIL``. Setup at SS misses on the packet inputs
into ``u_input.main_entry`` (worst ``pkt_tkeep[41]``) and on the reply inputs,
setup at TT on the reply inputs alone, and IR on VSS at the register files'
clock buffer north of the row. Bench, coverage, gate-level simulation from
every start state, mutants, equivalence, DRC and LVS pass. Setup at SS is
38 ps worse than on the first layout; the paths of the two layouts were not
compared, so the share of the wider band in that is not known.

12 Budget version 2
===================

The reply and reset inputs got 760 ps in place of 800 ps (port budgets,
version 2). The layout of f577d73, built with version 1, was checked again
with the new constraints by sign-off's slack group alone (run
``so_v2_slice``). The reply inputs now pass at SS and TT, and setup at TT
passes as a whole. Setup at SS still misses on the packet inputs::

    fail setup/func/SS: -0.095272 ns (at least 0), pkt_tkeep[41] to
         u_input.main_entry[515]$_DFFE_PP_/D; 42 of 5555 endpoints miss

The table compares the two checks of the same layout.

========================= ===================== =====================
Figure                    Version 1             Version 2
========================= ===================== =====================
Setup WNS at SS           -95.3 ps (49 ends)    -95.3 ps (42 ends)
Worst reply input at SS   -89.0 ps              passes
Worst reply input at TT   -17.1 ps              +22.9 ps
Hold WNS at FF            +2.9 ps               +3.0 ps
========================= ===================== =====================

A new placement and tree with version 2 (in a development build, not
routed) gave -14.4 ps at placement and -80.2 ps after the tree, where the
tree stage added 4,741 hold buffers. The causes of the remaining misses were
read from that build and from the sign-off reports of f577d73:

* The reply registers were clocked 27 ps behind the mean arrival at SS and
  22 ps behind it at FF in f577d73. In the new tree they stood 12 ps ahead
  at SS but 4.5 ps behind at FF, because their branch has other buffer
  sizes. Hold at FF then needs about 33 ps of path (the spread, 8 ps of
  uncertainty, 7.9 ps of hold time and the 5 ps margin), which costs about
  three times as much at SS. A leaf of their own, fed higher in the tree so
  that they stand 15 to 30 ps ahead of the mean at every corner, is the
  fix. The clocks check allows 47 ps (5% of the period).
* ``main_entry[512]`` to ``[517]`` hold ``last_byte``, which feeds the
  byte-count adders at x 106 um, so the placer put ``main_entry[515]`` at
  (102.5, 2.4) um while the keep pins stand at x 0 and the encoder at x 5 to
  37 um. Holding these registers near the pins costs their outgoing paths
  15.6 ps to 152 ps of slack, bit by bit, so the path needs both the register
  placement and a shorter encoder or a later encode.
* The drop on VSS is set by the via stacks under the M5 straps, not by the
  rails' length: the hot spot is 0.5 to 1.2 um from a strap at x 29.28 um,
  and the register files' own nodes read 6.4 to 6.5 mV. A second set of M5
  straps over the register file row (a pitch of 5.4 um, east of the west
  band) doubles the feeds there.

None of these fixes has been built, and the slice has not been routed with
version 2.

13 Delay cells, keep pins and reply leaves
==========================================

The slice was laid out again on the frozen RTL with budget version 2 and
with timing repair allowed to use SLVT (``runs/placement.rst``, section 6).
The first such layout fell apart at global routing. After the tree its
setup read -56.7 ps, the tree stage had added 4,175 hold buffers (+8.1% of
area) beside the packet inputs and the register files, and on global routes
setup read -418.9 ps on 2,436 endpoints, with 17% of the die over the
router's capacity around the northwest corner. The flow's final figure was
-392.7 ps (``slice_slvt``). The same flow without SLVT read -652.7 ps on
global routes and was stopped.

A probe after the tree, before repair, counted the hold misses at FF by
start and end. Two groups took most of them: the packet data into the
input registers (810 ends, about -12 ps each) and the cutter's carry
registers into the register files' write pins (392 ends, -20 ps on
average, down to -49.5 ps). The following changes were made, each on a
figure of a run.

* Hold repair alone may take the delay cells, and each register file's clock
  buffer is fed three levels above the nearest leaf in place of two. The
  probe's total hold miss fell from 21,848 ps to 10,902 ps and the tree
  stage added 2,030 hold cells (``slice_hold_cells``, flow -233.5 ps).
* The delay cells had also served as slew buffers on global routes, one of
  them 342 ps on a register file's write data. They are now freed for hold
  repair only.
* Each byte's keep pins stand among its 32 data pins. A keep bit masks its
  eight data bits before both input registers, and from the south end of
  the edge the keep nets ran up to 50 um north along the west band.
* Repair keeps every port's buffer at its pin, and a delay cell that hold
  repair puts between an input and its buffer changes places with it.
* The reply and reset registers are clocked from a leaf of their own
  (``flow/aqm_slice/cts_after_tree.tcl``), aiming 15 ps ahead of the mean at
  FF and at most 32 ps at SS.

A fence for the input stage in a 24 um band next to the pins
(``slice_input_band``) met setup after the tree (+0.5 ps) but crowded the
input stage's outputs into the row's southwest corner, where global routing
asked for 2,046% of the tracks and setup read -1,340 ps. It was withdrawn.

The table gives sign-off's slack, electrical and clocks groups (``--only``)
on the layouts that were checked.

====================== ========= ===== ======== ====== ======================================================
Run                    Setup SS  Ends  Hold FF  Clocks Change
====================== ========= ===== ======== ====== ======================================================
``so_v2_slice``        -95.3 ps  42    +3.0 ps  pass   layout of f577d73 (section 12)
``slice_kept_ports``   -37.7 ps  25    +9.0 ps  pass   delay cells, register file clocks, keep pins, kept port
                                                       buffers
``slice_reply_leaves`` -146.1 ps 63    +3.4 ps  pass   reply leaf, BUFx4 leaves allowed
``slice_reply_leaves_2`` -22.6 ps 21   +4.9 ps  pass   BUFx8 and BUFx12 leaves, delay cells swapped behind port
                                                       buffers
====================== ========= ===== ======== ====== ======================================================

In ``slice_kept_ports`` only the reply inputs missed, through three hold
buffers into registers 37 ps ahead of the mean at SS. In
``slice_reply_leaves`` the route stage's repair came out differently and the
``last_byte`` bits missed again, by 146.1 ps, behind a port buffer, a delay
cell, a second port buffer and eight repeaters. In ``slice_reply_leaves_2``
the packet inputs pass, and the reply inputs miss by at most 22.6 ps::

    fail setup/func/SS: -0.02256 ns (at least 0), rsp_valid to
         u_cell_write.reply_valid$_SDFF_PP0_/D; 21 of 5555 endpoints miss

The reply registers stand 39 ps ahead of the mean at SS on their leaf, and
still take two hold buffers (58 ps at SS), with 4.9 ps of hold slack left at
FF, so neither the clock nor the buffers can give the 22.6 ps alone. The
flow's own final figure for this layout is -87.5 ps at SS, with 18,875
cells; the route stage's estimates read 60 to 200 ps worse than sign-off on
these layouts. The threshold-voltage ECO of the admission partition's record
(section 12) changed 15 cells here, on the paths that the flow's extraction
ranks worst, and sign-off still reads -22.6 ps on 20 reply inputs (run
``slice_eco``).

The ECO stage then gained a step of the slice's own
(``flow/aqm_slice/eco_find.tcl``): after the threshold swaps of setup repair,
every RVT cell on the worst paths from the reply, reset, valid and keep
inputs goes to LVT. SLVT on the reply paths took the flow's hold slack there
from +4.4 to -0.3 ps, LVT left +2.7 ps. The table gives sign-off's slack
group on each step.

========================= ========= ===== ======== ====================================================
Run                       Setup SS  Ends  Hold FF  Change
========================= ========= ===== ======== ====================================================
``slice_eco``             -22.6 ps  20    +4.9 ps  threshold swaps of setup repair (15 cells)
``slice_eco_reply``       -17.0 ps  6     +3.0 ps  reply paths to LVT (45 cells in all)
``slice_eco_inputs``      -12.2 ps  4     +3.0 ps  reset, valid and keep paths to LVT as well (242 cells)
========================= ========= ===== ======== ====================================================

The four endpoints that still miss are ``last_byte`` bits of the input
registers behind ``pkt_tkeep[23]``::

    fail setup/func/SS: -0.012216 ns (at least 0), pkt_tkeep[23] to
         u_input.main_entry[516]$_DFFE_PP_/D; 4 of 5555 endpoints miss

The layout of ``slice_eco_inputs`` (flow of b603a97) was given a whole
sign-off run with ``--record`` (run ``so_slice_eco``, about 20 minutes on 6
cores). It ended with ``SIGNOFF OPEN``: 26 checks passed, bench, coverage,
mutants, gate-level simulation, equivalence, DRC, LVS, routing, IR, clocks
and electrical among them, and setup at SS stays open on the four
endpoints above under its pending row::

    SIGNOFF OPEN aqm_slice (not signed off): 26 passed; open: slack; not
      applicable: frozen, antenna, rebuilt, levels, goals, faults, record

14 Last-byte registers
======================

The four endpoints of ``so_slice_eco`` are ``main_entry[513]`` to ``[516]``,
and ``main_entry[512]`` missed by 2.6 ps on the same input. Its report gives
the path of ``[516]`` as follows (times in ns)::

    0.8244 v pkt_tkeep[23] (in)
    0.8888 v rebuffer10457/Y (BUFx6f_ASAP7_75t_SL)     four port buffers
    0.9975 ^ remap3354/Y (AND5x1_ASAP7_75t_SL)        INV, AO22, AND5, AND5
    1.0980 ^ rebuffer10286/Y (BUFx6f_ASAP7_75t_SL)    five repeaters
    1.1354 v u_input.main_entry[516]$_DFFE_PP_/D      OA331, INV
    -0.0122   slack (VIOLATED)

The ``last_byte`` registers stood at x 100 um, beside the cutter's byte
count at about x 107 um, 100 um from the keep pins. The input cycle therefore
carried the port buffers (64 ps), the encoder (109 ps) and the wire across
the slice (100 ps). OpenSTA, run by hand on the same layout and
parasitics, gave these registers 138 ps (bit 0) to 247 ps (bit 5) of setup
slack towards the cutter, so the encoder's last stage can move behind them.

The encoder now reads bit j of the last byte from the keep's edges: it is set
where the keep holds a byte b that is an odd multiple of 2^j and not byte
b + 2^j. Bits 0, 1 and 2 are registered as ORs of at most four edges (8, 4
and 2 parts), and an OR behind the input registers joins them
(``rtl/slice/aqm_slice_input.sv``, commit 1a4d7ed). For the contiguous keep
of the interface specification the result is the same: the formula was
checked for all 64 keep lengths, and the bench passes. The table compares
the candidates, synthesized at 941 ps. The last column is the latest
arrival of a keep input at the input registers, timed with OpenSTA on the
synthesized netlist with ideal wires.

====================================== ========= ====== ========= =========
Encoder                                Registers Cells  Area      Latest
====================================== ========= ====== ========= =========
Edge detect per byte (frozen RTL)      2,464     11,415 3,602 um2 788.1 ps
Edges at odd multiples, six bits       2,464     11,367 3,594 um2 796.8 ps
Parts of at most eight edges           2,472     11,352 3,595 um2 773.7 ps
Parts of at most four edges (kept)     2,486     11,407 3,603 um2 756.9 ps
====================================== ========= ====== ========= =========

Equivalence of the synthesized netlist with the new RTL passed
(``make equivalence LEVEL=aqm_slice``), and sign-off's bench, coverage and
mutant checks passed at the slice and at the top (lines 99.2% and branches
96.6% at the slice, mutants 28 of 30 and 15 of 20 at the slice and 26 of 30
and 14 of 20 at the top). The long-packet run passed in the four-state
simulator with seed 1 (562 cells), and ``make scan-shift-aqm_slice`` and
``make fourstate-aqm_slice`` passed on the final netlist.

On the new layout (``slice_edges``) the keep inputs pass by 37.3 ps, and one
reply input misses::

    fail setup/func/SS: -0.004146 ns (at least 0), rsp_valid to
         u_cell_write.reply_valid$_SDFF_PP0_/D; 1 of 5599 endpoints miss

Its register is an RVT SDFHx1 with 34.9 ps of setup time, where
``so_slice_eco`` had an LVT one with 17.7 ps. The slice's ECO step moved
only the cells between the pins and the registers. Taking every RVT register
at the end of those paths to LVT as well (``slice_edges_regs``) passed setup
but failed hold at FF on the reply address registers, which have no hold
buffer::

    fail hold/func/FF: -0.001894 ns (at least 0), rsp_addr[1] to
         u_cell_write.reply_addr[1]$_DFF_P_/D; 5 of 5599 endpoints miss

The step now keeps a register RVT where LVT leaves it less than 5 ps of hold
slack in the flow's own timing (``flow/aqm_slice/eco_find.tcl``, commit
3900969). That moves 61 registers, ``reply_valid`` and ``reply_admit``
among them. The table gives sign-off's slack group on each layout.

======================== ========= ==== ========= ===========================================
Run                      Setup SS  Ends Hold FF   Change
======================== ========= ==== ========= ===========================================
``slice_eco_inputs``     -12.2 ps  4    +3.0 ps   layout of b603a97
``slice_edges``          -4.1 ps   1    +1.3 ps   last byte in parts of four edges (1a4d7ed)
``slice_edges_regs``     +7.5 ps   0    -1.9 ps   every end register to LVT, withdrawn
``slice_edges_hold``     +7.3 ps   0    +1.3 ps   end registers to LVT with 5 ps of hold left
======================== ========= ==== ========= ===========================================

The layout of ``slice_edges_hold`` (flow of 3900969) was given a whole
sign-off run with ``--record`` (run ``so_slice_edges``, 26 minutes on 4
cores), which passed::

    SIGNOFF PASS aqm_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The table compares the two whole runs.

============================ ================== ==================
Figure                       ``so_slice_eco``   ``so_slice_edges``
============================ ================== ==================
Verdict                      OPEN               PASS
Setup at SS                  -12.2 ps (4 ends)  +7.3 ps
Setup at FF                  +69.4 ps           +72.7 ps
Hold at FF                   +3.0 ps            +1.3 ps
Hold at TT                   +4.5 ps            +0.7 ps
Cells at synthesis (check)   11,407             11,399
Registers                    2,464              2,486
Placed cells                 18,867             18,666
Cell area                    2,576.7 um2        2,568.6 um2
Wire length                  194,732 um         181,685 um
Power                        68.8 mW            68.6 mW
Static IR drop               0.93%              0.93%
Clock skew                   29.3 ps            43.8 ps
Port register skew           15.0 ps            28.3 ps
============================ ================== ==================

The flow's own final figures for this layout are -60.5 ps at SS on the
data inputs and -3.5 ps of hold at FF, against +7.3 ps and +1.3 ps at
sign-off. The clocks check allows 47.1 ps of port register skew and 60 ps
of clock slew at TT, against 28.3 ps and 54.6 ps here, and the reply
address registers keep 1.3 ps of hold slack at FF.

15 Not checked
==============

The register file views are typical-only, so the slack, power and IR figures
are estimates. The routed timing views were checked only by reading their
clock-to-output arcs (325 ps at SS, 229 ps at TT, 174 ps at FF on
``req_valid``); no top has been timed with them yet. The layout of
``so_slice_edges`` has not been read by the top's flow, flat timing or
``make targets``, so its SLVT share is not counted.
