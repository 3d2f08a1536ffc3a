================================================
Clock tree and route of the admission partition
================================================

1 Design
========

The admission partition was taken from its placed database through the
clock tree, routing and final stages, its routed views were written, and the
result was given one whole sign-off run. The netlist is the synthesis of the
admission RTL at c5e590b. The tree and routing stages time SS and FF
together, as for the slice, with the same skew bound of 30 ps and slew aim
of 60 ps.

2 Register file pins
====================

The first detailed route stopped before it began::

    [ERROR DRT-0073] No access point for u_tail_odd.u_macro/rdata_out[0]
    (fakeregfile_128x64). 940 pins have none

The floorplan puts the register file row on the south core edge at
y = 1.080 um. The pin centres then lie at 1.140 um, half an M4 pitch off the
tracks (pitch 48 nm from an offset of 12 nm). For every run below, the
generated macro placement was moved to y = 1.104 um, 23 track pitches, and
every pin had access. The floorplan script still writes 1.080 um.

With the pins on tracks, the route ended with 639 markers and extraction
refused the layout::

    violation type: Short
        srcs: net:_07870_ net:VSS
        bbox = (44.1660, 1.1520) - (44.1850, 1.1760) on Layer M4
    [ERROR RCX-0577] 59 faults of the layout; no parasitics are kept.

Every marker lay on the pin column of one of the two head macros, whose
read data runs east across the partition. The router reached those pins by
a V4 via on the pin, and the via's M4 patch ran into the supply rail, which
in the 128x64 register file starts 24 nm inside the pin (72 nm in the
64x64). The route stage now blocks V4 over the pin column and that gap of
each 128x64 register file, so these pins are reached along M4 from outside
the macro. The route then ended with no marker.

3 Port buffers
==============

The first sign-off check of the routed layout failed the port buffer check::

    fail port_buffers: 4 ports meet logic with no buffer or pad between:
         dq_valid, nx_valid, req_valid[2], req_valid[3]

The tree stage had buffered all 342 switching ports, and its setup repair
then removed these four buffers from late inputs. Port buffers kept from
repair passed, but they also stopped the sizing of the slice's packet port
buffers, which cost the slice 238 ps in the router. The tree and route
stages now buffer again after their repair every port that reaches no
buffer at all (3 ports after the tree, 2 after global routing), and the
electrical check passes.

4 Timing
========

The partition misses setup at SS on two groups of input paths, and hold by
a few picoseconds on the next-pointer inputs. The figures below are those of
the signed layout.

The request inputs (``req_*``, 706 ps) reach the slot queues through the
enable logic. Their registers sit 8 to 10 ps ahead of the mean clock arrival
at SS once the tree is routed, although they were at the mean on the
estimated tree. The worst path (times in ns)::

    Startpoint: req_valid[2] (input port clocked by clk)
    Endpoint: u_slot.entry[2][23]$_DFFE_PP_
      0.0378    0.2057 ^ clkbuf_leaf_0__08096_/Y (BUFx6f_ASAP7_75t_L)
      0.7060    0.9160 v input external delay
      0.0389    0.9561 v route_port_buffer_011427/Y (BUFx2_ASAP7_75t_L)
      0.0538    1.0099 v _20796_/Y (AND2x6_ASAP7_75t_L)
      0.0299    1.1080 v hold10588/Y (BUFx2_ASAP7_75t_R)
      0.0354    1.1103 ^ clkbuf_leaf_52_clk/Y (BUFx6f_ASAP7_75t_L)
               -0.0387   slack (VIOLATED)

The reference register, on a gated branch, is clocked at 205.7 ps with the
late derate and the slot register at 169.3 ps with the early one, so 36 ps
of the period go to the spread of the clock. The port buffer that the route
stage added back drives 9.6 fF and takes 38.9 ps.
One trial delayed, after global routing, each leaf
whose input registers came more than 4 ps early by one BUFx4 stage. The
table compares it with the same route without that step. The trial was not
kept, because the delayed dequeue registers lost hold.

======================== ================= =================
Figure                   Without the step  With the step
======================== ================= =================
Setup at SS, worst       -31.3 ps          -29.0 ps
Failing setup endpoints  186               136
Setup TNS at SS          -1,524 ps         -1,464 ps
Hold at FF, worst        -2.1 ps           -5.9 ps
======================== ================= =================

The dequeue, next-pointer and reset inputs (``dq_*``, ``nx_*``, ``rst_n``,
800 ps) enter registers directly. At SS the path has 941 - 800 - 30 - 14 ps
of setup time, less about 33 ps of clock spread between the reference
register (late) and the capture register (early), which leaves about 64 ps
for the port buffer and any hold buffer. Hold at FF asks for about 8 ps of
uncertainty, 8 ps of hold time and 13 ps of spread, so 29 ps of path, which
takes about 67 ps at SS in the kit's buffers. These inputs therefore miss
setup, hold, or both, by a few picoseconds even with their registers at the
mean clock arrival, and need a smaller input budget when the budgets are
revised.

5 Runs
======

The table gives the router's own figures of each routed layout (setup at
SS, hold at FF, on its extracted parasitics) and the sign-off slack check of
the same layout.

============================ ========== ========== =========== ============ =========== =============
Layout                       Router WNS Router TNS Router hold Sign-off WNS Ends missed Sign-off hold
============================ ========== ========== =========== ============ =========== =============
Pins on tracks, V4 blocked   -14.2 ps   -268 ps    -20.8 ps    -8.4 ps      11          -21.4 ps (SS)
Port buffers kept            -40.5 ps   -4,158 ps  -12.9 ps    -30.0 ps     186         -1.9 ps (FF)
Port buffers added again     -65.7 ps   -5,041 ps  -13.9 ps    -38.7 ps     130         -6.1 ps (FF)
============================ ========== ========== =========== ============ =========== =============

The first layout failed the port buffer check, and its hold misses on
``dq_valid`` came from the missing buffer. The signed
layout is the last one. It has 26,968 cells, 5,924.6 um2 of cell area and
160,586 um of wire, and the router left no marker.

6 Whole sign-off run
====================

The signed layout was given one whole sign-off run with ``--record``. It
took 27 minutes and ended with ``SIGNOFF FAIL``: 25 checks passed, and slack
and ir failed. Bench, coverage, gate-level simulation and mutants passed on
the partition as the top's bench tests it. The failures are below::

    fail setup/func/SS: -0.038681 ns, req_valid[2] to u_slot.entry[2][23]$_DFFE_PP_/D;
         130 of 15788 endpoints miss, by 1.903 ns in all
    fail hold/func/FF: -0.006094 ns, nx_ptr[2] to u_dequeue.next_ptr[2]$_DFF_P_/D;
         4 of 15788 endpoints miss, by 0.01396 ns in all
    fail drop/VDD: 1.0574 % (at most 1), 7.4 mV at u_dequeue_copy.u_macro (30.954, 15.024)
    fail drop/VSS: 1.0269 % (at most 1), 7.19 mV at u_dequeue_copy.u_macro (30.954, 15.024)

Hold fails by the same figures in the shift mode. The drop peaks at the
dequeue-count copy, in the middle of the register file row on the south
edge, which the grid feeds only from its M6 pin shapes. The table gives the
run's figures.

====================== =================================
Figure                 Value
====================== =================================
Setup slack, SS/TT/FF  -38.7 ps / +18.9 ps / +39.9 ps
Hold slack, SS/TT/FF   -3.7 ps / -5.0 ps / -6.1 ps
Placed cells           26,963
Utilization            66.9% (register files included)
Router and DRC markers 0
Static IR drop         1.06% (7.4 mV), limit 1%
Power                  41.8 mW (37.7 mW register files)
Clock skew, port skew  22.1 ps, 10.4 ps
Clock slew             39.2 ps
====================== =================================

7 Rebuild on the frozen RTL
===========================

The partition was built again from its floorplan for three reasons: the
register file row is now placed on its M4 track by the floorplan script, each
scan chain starts at the flop nearest its input and ends at the one nearest
its output (the old order left chain 1's last flop 139 um from
``scan_out[1]``), and the detailed router is called again while violations
are left. The build from synthesis to views took 2 minutes 43 seconds. The
router left no marker.

The rebuilt layout was given one whole sign-off run with ``--record`` (27
minutes, ``SIGNOFF FAIL``, 23 checks passed). Hold now passes at every corner,
and setup at SS misses on the 800 ps dequeue inputs as before::

    fail setup/func/SS: -0.055812 ns, dq_valid to u_dequeue.request_valid$_SDFF_PP0_/D;
         174 of 15788 endpoints miss, by 2.42 ns in all
    fail port_buffers: 4 ports meet logic with no buffer or pad between: req_bytes[11],
         req_bytes[31], req_valid[1], req_voq[21]
    fail final/test=workload: fails from seed3: aqm_pointer_queue.sv:124: Assertion failed
         in aqm_tb.dut.u_pointer_queue.credit_bound

The gate-level failure is an assertion of the top armed by a short low cycle
of the reset registers' random start state, which the checks of every module
now ignore (a reset must be low for 8 cycles to arm them); the run was not
repeated after that change. The four unbuffered ports lost their buffers in
the route stage's repair after the tree's buffering. The table compares the
two whole runs.

====================== ============================ ============================
Figure                 First layout (c5e590b)       Rebuilt layout (01ea15e)
====================== ============================ ============================
Setup slack, SS/TT/FF  -38.7 / +18.9 / +39.9 ps     -55.8 / -6.0 / +21.6 ps
Hold slack, SS/TT/FF   -3.7 / -5.0 / -6.1 ps        +18.8 / +8.1 / +3.0 ps
Placed cells           26,963                       25,482
Utilization            66.9%                        65.7%
Router and DRC markers 0                            0
Static IR drop         1.06% (7.4 mV)               1.06% (7.4 mV)
Power                  41.8 mW                      41.9 mW
Clock skew, port skew  22.1 ps, 10.4 ps             20.3 ps, 8.5 ps
====================== ============================ ============================

8 Budget version 2 and the pin registers
========================================

The inputs registered at the pin (``dq_*``, ``nx_*`` and ``rst_n``) now have
760 ps outside and 181 ps inside. The partition was built again from
synthesis with only that change (``admit_budget_v2``) and given the
slack, clocks, electrical and ir checks. Setup passes at every corner, and
hold at the fast corner misses on one next-pointer input::

    fail hold/func/FF: -0.000808 ns (at least 0), nx_ptr[11] to u_dequeue.next_ptr[11]$_DFF_P_/D;
         2 of 15788 endpoints miss, by 0.00107 ns in all
    fail port_buffers: 2 ports meet logic with no buffer or pad between: req_valid[2], req_valid[3]
    fail drop/VDD: 1.0574 % (at most 1), 7.4 mV at u_dequeue_copy.u_macro (30.954, 15.024)

Every setup path at the slow corner ended within 2 ps of zero, from
``nx_ptr[5]`` (+0.1 ps) to ``req_valid[1]`` (+1.9 ps). The next-pointer
path still carries three buffers (about 110 ps at SS), two of them RVT hold
buffers, because its register sat only 2 to 6 ps ahead of the mean at the
fast corner, where hold asks for about 30 ps of path.

The following changes were then made:

- The pin registers are moved to a leaf of their own, fed from the parent
  of their old leaf or one level above, and the buffer that lands nearest
  15 ps ahead of the mean at the fast corner is kept, within 40 ps at the
  slow corner (the window is 47 ps). On the final layout the 25 dequeue and
  next-pointer registers hang on a BUFx4 one level up, estimated 20.0 ps
  ahead at FF and 35.8 ps at SS, and the reset register on a BUFx6f.
- Setup repair after the tree moved logic of ``req_valid[2]`` and
  ``req_valid[3]`` from behind their port buffer onto the port net, and
  the later buffering skipped any port that still reached a buffer. Such
  loads now get a BUFx6f at the pin after each repair.
- The macro grid adds M5 straps at 1.8 um over the register files, three
  to four per supply over the 64x64 copy where the core straps gave two.

Two other trials were withdrawn. Holding every input net against change
from before the tree (``admit_held_inputs``) kept the port buffers but cost
the request paths a second buffer. A setup margin of 10 ps
(``admit_setup_margin``) made repair strip the buffers of ten ports, and
each came back unsized after repair.

The port buffer put back on ``req_valid[2]`` costs the request paths about
40 ps, because the pin still carries the wire to the repair's own buffer::

    706.0  918.7 v input external delay
     11.5  930.3 v req_valid[2] (in)
     40.0  970.3 v route_port_buffer_410220/Y (BUFx6f_ASAP7_75t_L)
     42.8 1013.1 v remap5064/Y (AND2x4_ASAP7_75t_L)
    -58.2   slack (VIOLATED)

The table gives the flow's own figures on its extraction, which read about
15 ps worse than sign-off at the slow corner.

===================== =============== ================= =================
Figure                Budget 2 alone  Held input nets   Pin leaves (final)
===================== =============== ================= =================
Setup at SS, worst    -15.1 ps        -37.4 ps          -58.2 ps
Setup TNS at SS       -230 ps         -3,805 ps         -4,194 ps
Hold at FF, worst     -9.9 ps         -4.5 ps           -1.3 ps
Cells                 25,544          25,968            25,821
Cell area             5,836.5 um2     5,836.0 um2       5,856.8 um2
Router markers        0               0                 0
Ports left bare       2               0                 0
===================== =============== ================= =================

9 Version 2 on the old layout
=============================

The dequeue, next-pointer and reset inputs got 760 ps in place of 800 ps
(port budgets, version 2). The layout of 01ea15e, built with version 1, was
checked again with the new constraints by sign-off's slack group alone (run
``so_v2_admit``). The dequeue and next-pointer inputs now pass at SS, and
setup at TT passes (``dq_valid`` at +34.0 ps). Setup at SS misses on the
slice requests instead::

    fail setup/func/SS: -0.047587 ns (at least 0), req_valid[1] to
         u_slot.entry[1][35]$_DFFE_PP_/D; 152 of 15788 endpoints miss

The path runs from the 706 ps input through three hold buffers and a
repair buffer with a fanout of 20, and the slot queue's register is clocked
35 ps ahead of the mean arrival. This is the same cause as on the inputs of
section 6: hold buffers on a port path whose capture register stands off the
mean. Section 8 gives the layouts built with version 2.

========================= ===================== =====================
Figure                    Version 1             Version 2
========================= ===================== =====================
Setup WNS at SS           -55.8 ps (174 ends)   -47.6 ps (152 ends)
Worst dequeue input, SS   -55.8 ps              passes
Setup WNS at TT           -6.0 ps               +29.7 ps
Hold WNS at FF            +3.0 ps               +3.0 ps
========================= ===================== =====================

10 Not checked
==============

The time set for this work ran out before the final layout
(``admit_pin_leaves``) had a sign-off check, so its slack, clocks,
electrical, ir, power, drc, lvs, routing, placement, grid and gatesim
figures are not known. Its IR drop with the new straps was not measured.
The register file views are typical-only, so every slack, power and IR
figure above is an estimate.
The gate-level bench was not run again after the assertions' arming
changed. The request inputs will need their own work: the port buffer at
the pin and the register clocks of ``u_slot`` (about 10 ps ahead of the
reference at SS) cost their setup.

11 Delay cells, kept port buffers and pin leaves
================================================

The partition was laid out again on the frozen RTL with the flow changes
below, made for both partitions, and each layout was checked by sign-off's
slack, electrical and clocks groups alone (``--only``). Timing repair may use
SLVT (``runs/placement.rst``, section 6).

* Hold repair alone may take the delay cells HB1xp67 to HB4xp67, which the
  kit's pattern ``*xp*`` bars. Freed for every repair, they also served as
  slew buffers, one of them 342 ps on a register file input of the slice.
* Each register file's clock buffer is fed three levels above the nearest
  leaf in place of two. Before repair, the slice's write-data pins then
  missed hold by 10,902 ps in all against 21,848 ps.
* Repair keeps every port's buffer at its pin
  (``set_opt_config -keep_port_buffers 1``), so no port buffer is put back
  unsized after repair. Where hold repair puts its delay cell between an input
  and its buffer, the two cells change places, because the route stage
  otherwise added a second port buffer behind the delay cell.
* The pin-register leaves of section 8 are a shared procedure
  (``flow/pin_leaves.tcl``), with BUFx8 and BUFx12 leaves only and the slow
  corner held within 32 ps of the mean. A loop variable named ``level`` in
  the tree stage had overwritten the level's name, so in ``admit_kept_ports``
  the step was skipped without a message.

The table gives sign-off's figures for each layout.

======================== ========== ========= ======== ======= ===========================================
Run                      Setup SS   Ends      Hold FF  Clocks  Change
======================== ========== ========= ======== ======= ===========================================
``so_v2_admit``          -47.6 ps   152       +3.0 ps  pass    layout of 01ea15e (section 9)
``admit_kept_ports``     -13.3 ps   19        +4.9 ps  n/a     delay cells, register file clocks, kept port
                                                                buffers, pin leaves skipped
``admit_request_leaves`` -31.5 ps   108       +9.7 ps  fail    pin leaves for the requests as well, BUFx4
                                                                leaves allowed (withdrawn)
``admit_pin_leaves_2``   -8.6 ps    46        +5.5 ps  pass    requests back on the tree, BUFx8 and BUFx12
                                                                leaves, hold cells swapped behind port buffers
======================== ========== ========= ======== ======= ===========================================

In ``admit_kept_ports`` the worst paths ran from ``rst_n`` and the dequeue
inputs through a port buffer, a delay cell and a second port buffer, into
registers on ordinary leaves 43 ps ahead of the mean at SS. In
``admit_request_leaves`` a BUFx4 leaf left 171 clock pins at 75 ps of slew at
TT (limit 60). In ``admit_pin_leaves_2`` the remaining misses are the
request inputs into the slot queue, by at most 8.6 ps::

    fail setup/func/SS: -0.008604 ns (at least 0), req_valid[1] to
         u_slot.entry[1][16]$_DFFE_PP_/D; 46 of 15788 endpoints miss

Electrical passes, so no port is left without a buffer. The IR drop with the
straps of section 8 is 0.954% (6.68 mV) against the 1% share, and power
41.9 mW (``--only ir,power`` on the same layout). The flow's own final report
reads -28.4 ps at SS and +0.6 ps of hold at FF, with 25,090 cells.

12 Threshold-voltage ECO
========================

The flow gained an ECO stage between routing and the final views
(``flow/eco.tcl``). A first session extracts the routed layout, lets setup
repair change only threshold voltages (``-sequence vt_swap``) on the paths
that still miss at SS, and writes the list of changed cells. A second
session applies the list to the routed database, because extraction drops
the router's patches. A changed threshold voltage keeps the footprint and
moves no wire. The top's stage passes its layout on unchanged.

On ``admit_pin_leaves_2`` the stage changed 38 cells, 24 of them in its
first round, and the flow's own figure went from -28.4 to -14.8 ps
(TNS -2,209 to -286 ps) with hold unchanged at +0.6 ps. Sign-off's slack
group on the result (run ``admit_eco``) passes at every corner::

    figures: period_ns=0.941 setup_slack_ns=0.00361 hold_slack_ns=0.005455

On the slice the stage changed 15 cells and sign-off still reads -22.6 ps on
the reply inputs, whose paths the flow's extraction does not rank among its
worst (``runs/slice_route.rst``, section 13).

13 Whole sign-off run
=====================

The layout of ``admit_eco`` (flow of e77c4ab) was given a whole sign-off
run with ``--record`` (run ``so_admit_eco``). A first run passed every check
but gate-level simulation, whose 24 items all passed and which failed only
because its pending row had nothing left to hold. With the row removed
(89fee83) the second run ended with ``SIGNOFF PASS``, in about 19 minutes on
8 cores. Its figures stand in ``runs/signoff.csv``. The summary lines were::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS aqm_admit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup at SS is +3.6 ps and hold at FF +5.5 ps over 31,924 timed endpoints,
the IR drop is 0.95% against the 1% share, and power 41.9 mW. Frozen,
antenna, rebuilt, levels, goals, faults and record do not apply to this
level.

14 Not checked
==============

No whole sign-off run was made on ``admit_pin_leaves_2`` itself; the whole
runs on ``admit_eco`` are given in section 13.
The register file views are typical-only, so the slack, power and IR
figures are estimates, as sign-off notes. The partition's timing views were
not read by a routed top, since the top is not yet routed in detail.

15 Pins for the Top's Floorplan
===============================

15.1 Change
-----------

The top's column beside the notch above the elbow carried the 80
configuration wires from the register block down to this partition's upper
east edge, and every other pin that the top's logic serves stood on the east
edge too, half of them above the notch. The top's new floorplan
(``runs/top_route.rst``, section 11, and the specification, section 8.6)
moves the configuration pins to the north edge, west of the pins of slices 2
and 3, and puts the pins to the banks, the central logic and the dequeue
port, with the clock, reset, ``init_done`` and scan pins, in the east band
from 3.2 to 34.0 um, below the top's notch at 37.9 um. Every other pin is
where it was. The partition then took its whole flow again, from the
floorplan to its views, on the netlist of 7315c04.

15.2 Runs
---------

The run table lists the layouts in order. The figures are the final stage's
own, setup at SS and hold at FF, on the extracted layout after the ECO.

========================= ======== ========== ======= ======== ==========================================================
Run                       Setup    TNS        Hold    Cells    Change before the run
                          (ps)     (ps)       (ps)
========================= ======== ========== ======= ======== ==========================================================
``admit_eco``             -14.8    -286.0     +0.6    25,090   the signed-off layout, old pins (section 12)
``admit_top_pins``        -186.4   -10,409.2  -5.4    25,383   the new pins
``admit_hold_moves``      -202.1   -9,983.4   -7.2    24,949   delay cells whose wire is over 20 um moved to their loads
                                                               behind the tree
``admit_request_boxes``   -90.7    -3,444.2   -3.4    25,604   each slice's request queue held beside its pins in global
                                                               placement
``admit_hold_vt``         -58.0    -2,069.5   -3.4    25,604   the ECO moves delay cells on failing paths one threshold
                                                               voltage faster, where hold holds (132 cells)
``admit_hold_vt_margin``  -58.0    -2,271.6   -3.4    25,604   the fastest threshold voltage that keeps 5 ps of hold (60
                                                               cells)
``admit_hold_vt_reach``   -58.0    -2,271.6   -3.4    25,604   also on paths that meet setup by under 30 ps (73 cells)
========================= ======== ========== ======= ======== ==========================================================

On the new pins every failing path was a request input of slice 2 or 3 or a
dequeue input. The request queues of all four slices stood beside the
register files at the south edge, 62 um from the north pins of slices 2 and
3, and hold repair put its delay cell at the pin, where it drove that wire::

    req_bytes[22] (in)                                   930.7
    cts_port_buffer_2124431/Y (BUFx3_ASAP7_75t_SL)  16.2  946.9
    hold7983/Y (HB3xp67_ASAP7_75t_R)               249.6 1196.5
    u_slot.entry[2][18]$_DFFE_PP_/D                        1252.4  -186.4

Moving such cells to their loads behind the tree did not hold: in the final
layout a delay cell stood at the pin again, behind the port buffer, after the
route stage had given the port's buffer back its place at the pin. Holding each slice's request queue (two entries, the count and
the indexes, 44 cells) in a box 10 um deep beside its pins took the requests
to within 30 ps, and the ECO's threshold swaps on the delay cells took the
worst path, a dequeue input with an HB3 behind its port buffer, from -90.7 to
-58.0 ps. Both the queue boxes (``flow/aqm_admit/place_before_global.tcl``)
and the ECO step (``flow/aqm_admit/eco_find.tcl``) are this partition's own
steps. The moving of delay cells behind the tree is kept, since it does no
harm on the layouts after it, but it gains nothing there.

15.3 Sign-off's slack, electrical and clocks groups
---------------------------------------------------

Each layout from ``admit_hold_vt`` on was read by
``signoff run signoff/aqm_admit.toml --only slack,electrical,clocks -j 4``.
Electrical (13 items) and clocks (10 items) pass on all three, and slack
fails on setup in the functional mode at SS::

    fail setup/func/SS: -0.02048 ns (at least 0), dq_voq[5] to u_dequeue.request_voq[5]$_DFF_P_/D;
        35 of 15788 endpoints miss, by 0.1734 ns in all                      (admit_hold_vt)
        38 of 15788 endpoints miss, by 0.1945 ns in all                      (admit_hold_vt_margin,
                                                                              admit_hold_vt_reach)
    figures: period_ns=0.941 setup_slack_ns=-0.02048 hold_slack_ns=0.007042

The worst path is a dequeue input behind its port buffer and an HB2 delay
cell, into a register on a pin leaf whose clock arrives 39 ps ahead of the
mean arrival that the budget counts from, against the 15 to 32 ps that the
leaves aim at. The flow's own timing had this path at a positive slack, so
the ECO left its delay cell alone, and at the fastest threshold voltage that
cell breaks the 5 ps hold margin. The partition therefore does not pass its
slack group on the new pins, and the row ``aqm_admit:slack`` stays open. The
layout of ``admit_hold_vt_reach`` is the one that the committed flow builds
and whose views the top reads from run ``top_bank_boxes`` on.

15.4 Not checked
----------------

No whole sign-off run was made on the new pins. The register file views are
typical-only, so the figures are estimates. The top's runs before
``top_bank_boxes`` read the views of ``admit_hold_vt``, whose pins and
abstract are the same.

16 ECO Read as Sign-off Reads
=============================

16.1 Cause
----------

The layout of ``admit_hold_vt_reach`` was built again from the committed
flow, and its DEF came out byte for byte the same. Its failing path, as
sign-off's slack group read it (times in ns)::

    0.0400    0.2252 ^ clkbuf_leaf_2__08073_/Y (BUFx4_ASAP7_75t_L)
    0.0008    0.2260 ^ u_map.g_word[31].shadow_word[28]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    0.7600    0.9860 ^ input external delay
    0.0151    1.0029 ^ hold7775/Y (BUFx3_ASAP7_75t_SL)
    0.0672    1.0701 ^ cts_port_buffer_864333/Y (HB2xp67_ASAP7_75t_R)
    ...
    0.0359    1.1275 ^ clkbuf_pin_registers_0/Y (BUFx12_ASAP7_75t_L)
    0.0003    1.1279 ^ u_dequeue.request_voq[5]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   -0.0473    1.0505   library setup time
              -0.0205   slack (VIOLATED)

The three suspects were measured on the routed layout with the flow's
extraction:

- Clock. The mean arrival at SS is 209.3 ps midway between early and late.
  The pin leaf's registers arrive at 186.9 ps early and 217.7 ps late, so
  they stand 7.0 ps ahead of the mean, which is where the leaf aimed. The
  reference register arrives at 193.2 and 226.8 ps. Setup counts the input
  from the reference's late arrival and captures at the register's early
  one. Of the 39.9 ps between them, 32.2 ps is the 5% derate on the two
  clock paths, which the port budget leaves to the partition, 7.0 ps the
  leaf's place and 0.7 ps the reference's own offset from the mean.
- Wire. The dequeue registers stand 17 to 26 um west of their pins on the
  east edge. The port buffer sits at the pin and the delay cell next to it,
  driving 2.9 to 4.1 fF.
- Delay cells. Hold repair behind the tree chose them by the router's own
  reading, which aims at a sign-off that counts crosstalk and a share of
  1.04 on late data. Sign-off's timer counts neither.

The table gives setup at SS and hold at FF (ps) of four endpoints under each
reading of the router, and under sign-off. Crosstalk alone makes the
difference: the router's reading puts the HB2xp67 of ``dq_voq[5]`` at
92.2 ps at SS where sign-off reads 67.2 ps, and takes 6.1 ps off its
arrival at the register at FF.

=============================== ============== ============== ============= ==============
Reading                         request_voq[5] request_voq[3] next_ptr[0]   entry[2][0]
=============================== ============== ============== ============= ==============
Router, as the flow reads       -54.4 / +3.6   -58.0 / +6.5   +7.1 / +2.5   -28.9 / +12.7
Router, share 1.00              -49.9 / +3.9   -52.8 / +6.8   +9.2 / +2.7   -22.9 / +12.8
Router, no crosstalk            -25.1 / +18.2  -23.4 / +25.2  +12.3 / +7.4  -18.5 / +24.4
Router, aim off                 -21.7 / +18.2  -19.6 / +25.2  +14.3 / +7.4  -12.9 / +24.4
Sign-off (slack group)          -20.5 / +18.2  -17.1 / +24.6  +16.0 / +7.0  -11.9 / +24.5
=============================== ============== ============== ============= ==============

By the flow's reading the dequeue paths had both no setup and almost no
hold to give, so the ECO's threshold swap of their delay cells broke its
5 ps hold margin and was left out, and the ECO's setup repair undid its
own swaps because they cost hold. By sign-off's reading the same cells left
18 to 25 ps of hold at FF, more than a faster threshold voltage takes.

16.2 Fix
--------

The admission partition's ECO step (``flow/aqm_admit/eco_find.tcl``) now
reads timing with the router's aim off, which came within 1.2 ps of sign-off
on the paths above, through a command of the tool layer. In that reading:

1. Each delay cell on a path within 10 ps of missing setup at SS takes the
   fastest threshold voltage that keeps 5 ps of hold at FF (91 swaps).
2. Setup repair swaps threshold voltages on what still misses, with a 3 ps
   margin and the delay cells held (10 swaps). Any change of size that its
   own hold repair makes is taken back, since the ECO applies only threshold
   swaps, and so is any swap on a path whose hold then falls under 5 ps
   (none).
3. A register at the end of a path still under the margin takes the first
   faster threshold voltage that meets it, or else the fastest, while hold
   into and out of it keeps 5 ps (1 register, ``request_voq[3]`` to SLVT).

The rest of the flow keeps the aim. The stages behind the tree now hash a
level's own files beside the constraints hook, so the tool layer's new file
is hashed with the admission partition's steps; the slice and the top have
no such files, and their hashed inputs are unchanged.

Two trials came before the committed step. In the first
(``admit_plain_eco_1``) setup repair ran after the delay-cell swaps without
holding them; its own hold repair turned the HB3xp67 of ``dq_voq[3]`` into a
BUFx3 and changed its port buffer, neither of which the list of threshold
swaps could carry, so that delay cell stayed at RVT. In the second
(``admit_plain_eco_2``) the delay cells were held and changes of size taken
back, and ``dq_voq[3]`` was left at -5.2 ps with an HB3xp67 at SLVT, the
fastest it can be, and 20.3 ps of hold at FF; its register at SLVT took it to
+2.3 ps by the flow's reading with the aim off.

16.3 Runs
---------

The table compares the layouts before and after the fix. Sign-off's figures
come from its slack group; the flow's own figures are the final stage's, by
the aimed reading.

=============================== ============================= =============================
Figure                          ``admit_hold_vt_reach``       ``admit_signoff_reading``
=============================== ============================= =============================
Sign-off setup, SS / TT / FF    -20.5 / +33.0 / +62.6 ps      +1.2 / +47.0 / +69.0 ps
Endpoints missing setup at SS   38                            0
Sign-off hold, SS / TT / FF     +21.5 / +11.0 / +7.0 ps       +15.0 / +8.4 / +5.7 ps
Flow's setup at SS (aimed)      -58.0 ps (TNS -2,271.6 ps)    -30.1 ps (TNS -710.6 ps)
Flow's hold at FF (aimed)       -3.4 ps                       -6.9 ps
Cells swapped by the ECO        73                            100
SLVT cells                      2,584 (10.1%)                 2,625 (10.3%)
Cells, cell area                25,604, 5,718.8 um2           25,604, 5,718.8 um2
Router markers                  0                             0
=============================== ============================= =============================

The worst setup path at SS is now ``nx_ptr[6]`` into
``u_dequeue.next_ptr[6]`` (+1.2 ps), and the worst hold at FF is the scan
path from ``request_voq[3]`` into ``u_pipe.rsp_addr[9]`` (+5.7 ps), above
the 5 ps margin kept for flat timing at the top. The slack, electrical and
clocks groups were run first (``so_admit_probe_1``): electrical and clocks
passed, and slack failed only on the pending row, which nothing failed
under any more and which was then removed.

16.4 Whole Sign-off Run
-----------------------

The layout of ``admit_signoff_reading`` (flow of 7d9436c, pending row
removed in 6ef77c1) was given a whole sign-off run with ``--record`` on 4
cores (run ``so_admit_signoff_reading``, about 29 minutes). It ended with
``SIGNOFF PASS aqm_admit: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, and its figures stand in
``runs/signoff.csv``. The table gives its main figures.

====================== ======================================================
Figure                 Value
====================== ======================================================
Setup slack at SS      +1.2 ps (``nx_ptr[6]`` into ``u_dequeue.next_ptr[6]``)
Hold slack at FF       +5.7 ps (scan path into ``u_pipe.rsp_addr[9]``)
Timed endpoints        31,924
Port skew at SS        21.6 ps (limit 47.1 ps)
Clock slew at TT       39.0 ps (limit 60 ps)
Static IR drop         0.95% (6.65 mV on VSS), against the 1% share
Power                  41.9 mW
Cell area, wire        4,361.1 um2, 155,909 um
====================== ======================================================

16.5 Not Checked
----------------

The setup margin at SS is 1.2 ps, on an input path that the ECO left at
+0.4 ps by its own reading: at LVT its register would give +6.5 ps, but the
scan path from it into ``u_pipe.lnk_addr[0]`` would keep only 4.6 ps of hold
at FF. The final stage's own figures still come from the aimed
reading (-30.1 ps and -6.9 ps), so they no longer say whether the partition
passes; only sign-off's figures do. The slice and the top were not built
again: their hashed stage inputs are unchanged, which was checked by
expanding each level's list of inputs before and after the change. The
abstract (LEF) is unchanged, but the timing views changed with the
threshold swaps, and no top or flat run has read the new views. The register
file views are typical-only, so the slack, power and IR figures are
estimates, as sign-off notes.
