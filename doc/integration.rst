..
   ============================================================================
   integration.rst
   Chip integration notes for Aeolian-AQM
   ============================================================================

=============================
Aeolian-AQM Integration Notes
=============================

1 Block
=======

Aeolian-AQM is delivered as one hard macro, ``aqm_top``, that contains its
four port slices and its admission partition. The chip places two copies,
each serving four 400G ports. The ports and registers are specified in the
Aeolian-AQM Interface Specification and the structure in the Aeolian-AQM
Specification.

The design is not signed off: the partitions have ``SIGNOFF PASS``, and the
top misses its static IR drop limit (README, status). The figures of these
notes that rest on the layouts come from the hand-off ``handoff_s12``,
built by ``make handoff`` at commit a287c8d from the layouts that the whole
sign-off runs ``so_slice_s12``, ``so_admit_s12`` and ``so_top_s12`` judged
in the same checkout, and each is rebuilt by ``make handoff``.

2 Hand-off Views
================

2.1 Building
------------

``make handoff`` rebuilds every level to its final database and views, the
partitions first, times both flat runs and collects the views into
``build/handoff/<level>/``, with both budget versions in
``build/handoff/budgets/`` and the flat reports in ``build/handoff/flat/``.
``build/handoff/manifest.txt`` lists each file with its size, its SHA-256,
the file it was taken from and the commit of the checkout. Nothing of the
hand-off is committed. A missing input, a level whose layout fails or a flat
report that could not be timed on all its inputs is listed at the end, and
the target then fails. The views of levels already built can be collected
again with ``make handoff-flat handoff-views``.

The first flat run times layouts of port budget version 1, which
``make handoff`` rebuilds from the checkout in ``build/budget_v1/``
(``make budget-v1-layouts``): ``flow/budget_v1.py`` writes the constraints
of version 1 from the committed ones, in which the partitions' inputs
registered at the pin take 800 ps in place of 760 ps, and every level is
built with them from the same RTL, flow and floorplan. Around the
partitions of version 1 the top's global route overflows by 3,179 tracks on
1,747 edges and stops at the route gate, so that top is routed as a first
full pass with the gate open; the router leaves no violation. These are not the layouts
of the older commits that the first flat run timed when version 2 was set
(flat timing record, sections 2 and 9). The layouts of version 1 add about
50 minutes to a hand-off from a clean checkout, most of it the top's.

Each Liberty view is written in a session with only its own corner's
libraries loaded. With several corners loaded, a fast view took the slow
clock-to-output, which hides hold misses at the chip; in the views of
``handoff_s9`` the first entry of ``aqm_slice``'s ``req_valid`` rise delay
reads 186.6 ps at FF, 243.4 ps at TT and 343.1 ps at SS.

2.2 View List
-------------

The hand-off ``handoff_s12`` took every level from the checkout of
a287c8d, which its manifest names, after the whole sign-off runs of commit
2bc8b96, whose layouts and their inputs it holds unchanged. It found the
layouts of both budget versions up to date and wrote 72 files, nothing
missing, in 79 s. ``make handoff`` in one piece from a
fresh clone, every level of both versions built from nothing, last ran at
commit caa5b11, on the RTL before dfe181f (``handoff_s9_clean``, 7,744 s).

========= ============================= ================ ===============
Level     Layout run                    Sign-off run     Flow
========= ============================= ================ ===============
aqm_slice ``slice_edges_hold``          ``so_slice_s12`` db9bc67
aqm_admit ``admit_s11``                 ``so_admit_s12`` db9bc67
aqm_top   ``top_s12``                   ``so_top_s12``   db9bc67
========= ============================= ================ ===============

The view table names each view of a level.

========== ================================= ============ ================================================
View       File                              Corner, mode Source and notes
========== ================================= ============ ================================================
GDS        ``<level>.gds``                   none         final DEF with the kit's cell layouts, the top's
                                                          with both partitions merged, register files as
                                                          empty cells
LEF        ``<level>.lef``                   none         abstract of the routed level, blockages cut back
                                                          to the die outline and the supply pin layer
Liberty    ``<level>.<corner>.lib``          SS, TT, FF   routed level with its extracted parasitics, one
                                                          corner's libraries in a session, no input
                                                          drivers, estimates (section 2.3)
netlist    ``<level>.v``                     none         final Verilog without taps and fillers
SPEF       ``<level>.<corner>.spef``         SS, TT, FF   the flow's extraction, the same in all three
                                                          files, because the kit gives one set of
                                                          extraction rules
SDC        ``<level>.<mode>.sdc``            func, shift  the level's constraints as committed
clocks     ``<level>.<corner>.clocks.rpt``   SS, TT, FF   clock arrivals at registers and port registers,
                                                          written with the Liberty view
pins       ``<level>.pins.txt``              none         pins by bus with side and layer, supply straps
                                                          and blockages, read from the LEF and the DEF
chains     ``<level>.chains.txt``            none         scan chains with ports, clock and flop count
budgets    ``budgets_v1.rst``,               func, shift  port budgets of versions 1 and 2
           ``budgets_v2.rst``
budget SDC ``budgets/version_<n>/``          func         each level's functional constraints in
           ``<level>.func.sdc``                           versions 1 and 2; version 1 generated by
                                                          ``flow/budget_v1.py``
flat       ``flat/first/``,                  func, shift  flat timing reports of both flat runs, each
           ``flat/second/``                  at SS, FF    with its paths across the boundaries
========== ================================= ============ ================================================

2.3 Estimates
-------------

Every SRAM view of the ASAP7 platform is typical-only. The constraints of every
level derate its SRAMs by 10% each way, and the top's, which the flat runs read
and the hand-off carries, derate the partitions' register files as well as the
descriptor banks. Every Liberty view, flat report and timing figure of these
notes that passes through an SRAM is an estimate. The SPEF, LEF, GDS and
netlists do not depend on the SRAM views.

2.4 Flat Runs
-------------

The flat table gives both flat runs of ``handoff_s12``, which time the
handed-off netlists and the flow's SPEFs: the first on the layouts of
budget version 1 rebuilt from the checkout (section 2.1), the second on the
signed layouts of version 2. The first flat run recorded when version 2 was
set timed layouts of older commits and failed setup at SS by 1,765.6 ps;
its figures stand in the record "First flat timing run", sections 1 to 3.
The second flat run of ``make flat-timing`` reads sign-off's parasitics
instead and reads the cell-write outputs up to about 2.5 ps worse in hold
at FF (flat timing record, section 10).

====== ====== ====== ============ ============ ========== =======
Run    Mode   Corner Setup WNS    Setup TNS    Hold WNS   Verdict
====== ====== ====== ============ ============ ========== =======
first  func   SS     +47.41 ps    0            +15.07 ps  PASS
first  func   FF     +276.24 ps   0            +7.11 ps   PASS
first  shift  SS     +590.47 ps   0            +15.07 ps  PASS
first  shift  FF     +719.82 ps   0            +7.11 ps   PASS
second func   SS     +43.15 ps    0            +21.46 ps  PASS
second func   FF     +283.35 ps   0            +5.69 ps   PASS
second shift  SS     +652.42 ps   0            +21.46 ps  PASS
second shift  FF     +763.83 ps   0            +5.69 ps   PASS
====== ====== ====== ============ ============ ========== =======

Every mode and corner passes in both runs, with TNS 0. Flat timing reads no
port budget, so the runs differ only through the layouts that each version
led to. The top's outputs meet their minimum delay against the mean clock
arrival, which the flat run takes over every level's registers (section 5).

3 Outline and Keep-outs
=======================

The macro is an L. Its bounding box is 244.944 x 392.04 um with the origin
at the southwest corner, and the notch for the fabric-side PCS takes the
northeast quarter, x over 122.472 um and y over 196.02 um (122.472 x
196.02 um). The die area is 72,020.9 um2. The outline is fixed (Aeolian-AQM
Specification, section 8.1).

The abstract blocks M1 to M9 and the implant, well, gate and active layers
over the L, and nothing in the notch, which the PCS may use on every layer.
The pad layer above M9 is left free over the whole macro for the chip's
bumps. No chip signal may cross the L on any metal layer. The two copies are
placed apart and each needs its own notch for its PCS.

4 Pins
======

The pins are grouped by interface, and each group lies on one edge. The pin table gives the edges and layers of the abstract of ``handoff_s12``
and the budgets that the chip must meet at the macro's pins.

======================== ========================== ======= ======================= ====== ============= =============
Interface                Prefix                     Pins    Edge                    Layer  Input delay   Output delay
======================== ========================== ======= ======================= ====== ============= =============
packet input, n = 0 to 3 ``pkt<n>_``                4 x 589 west                    M4     375 ps        375 ps
cell write, n = 0 and 2  ``cw<n>_``                 2 x 528 south                   M5                   470 ps
cell write, n = 1 and 3  ``cw<n>_``                 2 x 528 south                   M7                   470 ps
dequeue                  ``dq_``                    62      notch, y = 196.02 um    M5     425 ps        425 ps
register access          ``apb_``                   81      north                   M5     5 ns          5 ns
test                     ``scan_``                  17      north                   M5     283 ps        283 ps
core clock and reset     ``clk``, ``rst_n``         2       notch, x = 122.472 um   M4
APB clock and reset      ``apb_clk``, ``apb_rst_n`` 2       north                   M5
======================== ========================== ======= ======================= ====== ============= =============

The packet pins of each port lie on the west edge beside its slice, so the
chip's packet buses enter where the slices are. The span table gives the pin
centres of the routed top of run ``top_s12`` (``aqm_top.pins.txt`` of
``handoff_s12``), on the floorplan of the specification's section 8, in
which the channels beside
``u_admit`` are 11.9 um wide and the partitions stand 3.5 um from the west
edge. The ports of slices 2 and 3 lie 7.8 um higher than on the first routed
layout, and the cell-write pins 1 um further east. The cell-write pins of
ports 0 and 1 share one span under the west arm, on M5 and M7, and those of
ports 2 and 3 share one under the south arm. ``<level>.pins.txt`` of a
hand-off gives the span of every bus.

=========== ================= =========== =================
Pins        West edge, y (um) Pins        South edge, x (um)
=========== ================= =========== =================
``pkt0_``   15.2 to 75.0      ``cw0_``    10.7 to 117.3
``pkt1_``   85.3 to 145.1     ``cw1_``    10.6 to 117.3
``pkt2_``   252.4 to 312.3    ``cw2_``    133.1 to 239.8
``pkt3_``   322.5 to 382.3    ``cw3_``    133.1 to 239.8
=========== ================= =========== =================

The dequeue pins lie at x = 126.7 to 151.1 um on the notch's horizontal edge,
``clk`` and ``rst_n`` at y = 201.0 and 203.1 um on its vertical edge, and the
APB and scan pins at x = 10.7 to 111.9 um on the north edge.

The cell-write port has no ready, so the packet buffer must take a beat in
every cycle in which ``cw<n>_valid`` is 1.

5 Timing Budgets
================

The delays of the pin table are the outside's share of the period in the
functional mode, against ``clk``, except the ``apb_`` group and
``scan_in[7]`` and ``scan_out[7]``, which are against ``apb_clk`` (3 ns for
chain 7). Each delay counts from the mean clock arrival at the macro's own
registers (section 6), and the 30 ps setup uncertainty comes on top. Minimum
delays are 0 ps. In the shift mode every port has 3 ns of the 10 ns period,
30%. ``rst_n`` and ``apb_rst_n`` are asynchronous and bounded to 941 ps
without clock latency. The views assume nothing about the chip's drivers,
and the constraints take a BUFx4_ASAP7_75t_L driving each input and 5 fF on
each output.

The outputs on ``clk`` meet a minimum delay of 0 ps against a later
reference as well: the mean arrival over every level's registers, the
partitions' included, which lay 19.7 ps after the top's own mean at FF
on the layout ``top_s12``. The top's last ECO step gives each output that
misses it by a margin a delay cell, 1,012 of them, and the flat run meets it
(hold +6.47 ps at FF on sign-off's parasitics).

The SDCs take each port's reference register from the SDC procedures of
the sign-off command, which pick the register nearest the mean arrival of
the routed tree. Outside the project, that line is replaced by the reference pin or by
the mean arrival of section 6.

6 Clocks
========

The two clocks are asynchronous to each other and need no phase relation.
Both must run while their own reset is held. ``apb_clk`` may stop between APB
accesses, and ``clk`` while no packet, cell, dequeue or release is in flight.
A core-domain access waits while ``clk`` is stopped and completes when it runs
again.

The clock table gives each clock's pin in ``handoff_s12``.

=========== ====== ========================================== =================================
Clock       Period Pin                                        Notes
=========== ====== ========================================== =================================
``clk``     941 ps notch edge, x = 122.472 um, y = 201.0 um,  53.125 GBd lane rate / 50
                   M4, ``rst_n`` at y = 203.1 um
``apb_clk`` 10 ns  north edge, x = 10.7 um, M5, ``apb_rst_n`` register block only, chain 7
                   at x = 11.7 um
=========== ====== ========================================== =================================

The arrival table gives the clock arrivals at the macro's registers in each
corner, from the clock reports of ``handoff_s12`` on the extracted
parasitics of ``top_s12``: the range and mean over the top's own
flip-flops, whose mean sets the budgets of section 5, and the mean over the
port registers, which also counts the registers inside the partitions that
meet a port. All are in ps from the clock pin.

====== ================= ============= ================== ================= =================
Corner ``clk`` registers Register mean Port register mean ``apb_clk``       APB register mean
       (range)                                            registers (range)
====== ================= ============= ================== ================= =================
SS     406.2 to 431.7    418.6         423.2              81.0 to 84.7      83.6
TT     304.3 to 319.7    310.9         313.6              60.5 to 63.7      62.4
FF     244.1 to 257.0    250.1         252.0              48.4 to 51.4      50.1
====== ================= ============= ================== ================= =================

The partitions' clock pins are reached at SS at 193.2 to 213.4 ps (slices)
and 293.9 ps (``u_admit``), and their own trees add 219.2 ps and 158.5 ps.

The chip's tree must deliver ``clk`` to the pin early by the register mean,
so that the macro's registers switch with the chip's. The clock reports of
a hand-off give the arrivals of its own layouts, with the spread of each
group and each partition's clock pin, and its Liberty views the insertion.

7 Power
=======

The macro is fed on M9 only. Its abstract has 40 VDD and 41 VSS straps on
M9, each 2.0 um wide, in pairs every 6 um (VDD centres at x = 7.216 + 6k um
and VSS at x = 4.216 + 6k um, k = 0 to 39), and one more VSS strap of 1.0 um
at x = 0.836 um. Those over the south arm end at y = 195.02 um and those
over the west arm at y = 390.969 um. M8 carries the macro's own straps and
is blocked to the chip.

The static IR drop limit of 3% per rail is shared between the levels, 2% in
the top and 1% in a partition, whose drops add (Aeolian-AQM Specification,
section 10.1). The top's analysis takes the supply as ideal at 16 um pads on
its M9 straps, at a 50 um pitch on each rail, so none of the 3% is left to
the chip's bumps, package and grid above M9. Each pad joins every strap of
its rail whose centre line lies under it. The pads stand at the places of
the bump table (k a whole number, inside the L), and each copy must be
placed so that the chip's bumps fall there, or the analysis must be repeated
with the chip's bump map.

====== ====================== ====================== =====
Rail   Pad centres in x (um)  Pad centres in y (um)  Pads
====== ====================== ====================== =====
VDD    7.216 + 50k            25 + 50k               32
VSS    32.216 + 50k           50 + 50k               23
====== ====================== ====================== =====

The partitions measure 0.93% (slice, run ``so_slice_s12``) and 0.96%
(admission partition, run ``so_admit_s12``). The top, which counts every
copy of the partitions at its own run's power (368.2 mW in all in
``so_top_s12``; in ``so_top_s8``, 229.3 of its 368.1 mW was the SRAMs'
Liberty power, Aeolian-AQM Specification, section 10.1), reads 14.70% on
VDD and 15.24% on VSS in its whole run ``so_top_s12``, over its 2%. The check feeds each partition's power in at
the middle row of its supply pins, and most of the drop lies in the slices'
0.12 um M5 pin stripes between that row and the top's M8 via stacks, up to
10 um away (run record of the top's clock tree and route, section 18). The
top's grid is not closed for IR, and the drop inside a slice that its own
run measures (its pins fed whole) comes on top of these figures.

8 Resets and Initialisation
===========================

Both resets are active low and asynchronous at the pins. Inside, each is
synchronised and acts as a synchronous reset, so it acts only while its clock
runs. The reset table gives the minimum low time with the clock running
(Aeolian-AQM Interface Specification, section 2.2).

============= ======================= ===================================================
Reset         Minimum low time        Clears
============= ======================= ===================================================
``rst_n``     8 cycles of ``clk``     all core logic, the configuration and every counter
``apb_rst_n`` 4 cycles of ``apb_clk`` the APB side of the register block and SCRATCH
============= ======================= ===================================================

Either reset may be asserted at any time and released in either order, and
neither needs the other. At power-up both are held low until both clocks run
and for at least the lengths above. After ``rst_n`` rises the core writes
all 2,048 descriptors of each bank, and ``core_ready`` rises at the 2,053rd
rising edge of ``clk`` with ``rst_n`` high (Aeolian-AQM Interface
Specification, section 2.3). Until then no port accepts a transfer and a
core-domain register access ends with ``apb_pslverr``. ``dq_req_ready``
rises one cycle after ``core_ready``. The packet ports and ``dq_rel_ready``
stay closed until software sets TRAFFIC_EN, bit 0 of CTRL at 0x008. An APB
reset alone leaves traffic running. A core reset alone stops traffic and
clears the configuration, so software must bring the core up again as
section 9 describes.

9 Software Bring-Up
===================

The same sequence serves after power-up and after every core reset. The
registers are those of the register map (Aeolian-AQM Interface
Specification, section 7.3), and their behaviour is given in section 7.4.

1. Release ``apb_rst_n`` and ``rst_n``.
2. Read ID at 0x000 and check 0x41514D01.
3. Read STATUS at 0x00C until the read ends without ``apb_pslverr``. The core
   has then finished its initialisation.
4. Write WRED_SHIFT, the 32 MAP words and the profile registers of every
   profile that the map names. These writes go to the shadow set. A core reset
   leaves every threshold and tail limit at 0, which refuses every cell, so
   this step is never skipped.
5. Write 1 to COMMIT to make the shadow set active.
6. Make sure that the fabric side has returned or discarded every pointer that
   it held from before the core reset. None of them may be presented on
   ``dq_rel_`` once TRAFFIC_EN is set, because initialisation has already
   freed every pointer.
7. Write 1 to CTRL to set TRAFFIC_EN. The packet ports and ``dq_rel_ready``
   open, and each slice drops input up to the first beat with ``tlast``.
   ``dq_req_ready`` is already 1 from the end of the initialisation, and
   requests before this step answer empty.

A profile can be changed during traffic by repeating steps 4 and 5. Clearing
TRAFFIC_EN stops each packet port at its next packet start, while dequeues and
releases go on. After an APB reset alone only SCRATCH needs writing again, and
a write that the reset interrupted is repeated.

STATUS bit 1 reports an uncorrectable descriptor. The VOQ named in STATUS bits
15:8 then answers every request with the error flag and refuses every cell,
which DROP_COUNT counts, until a core reset (Aeolian-AQM Interface
Specification, section 6.2). The other VOQs are admitted and dequeued as usual,
so software schedules the reset when the fabric has drained them. ECC_INJECT
exercises this path, and its errors appear on the next descriptor linked.

10 Fabric Scheduler
===================

The fabric side of the dequeue port must keep the following rules (Aeolian-AQM
Interface Specification, section 6).

- Request any one VOQ at most every fourth cycle. A sooner request is answered
  with the error flag.
- Read each dequeued cell from the packet buffer before releasing its pointer,
  and release each pointer of a data cell or end-marker exactly once.
- Never release the pointer of an empty or error answer.
- Discard a packet that ends in an end-marker with trim set.
- After a core reset, return or discard every pointer from before it, as in
  step 6 of section 9.

11 Scan
=======

Scan is full scan with one clock domain per chain and no lock-up latches. In
the shift mode ``scan_en`` is 1 and both clocks run at 10 ns from their own
pins. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, all on the north
edge. The chain table gives the lengths of the chains that the scan shift check
traced and shifted on the layouts of ``handoff_s12`` (``make scan-shift-all``
after the whole runs of section 2.2).

===== =========================== =========== =======
Chain Through                     Clock       Flops
===== =========================== =========== =======
0     ``u_slice0``                ``clk``     2,486
1     ``u_slice1``                ``clk``     2,486
2     ``u_slice2``                ``clk``     2,486
3     ``u_slice3``                ``clk``     2,486
4     ``u_admit``                 ``clk``     3,807
5     ``u_admit``                 ``clk``     3,807
6     top logic                   ``clk``     5,398
7     register block, APB side    ``apb_clk`` 120
===== =========================== =========== =======

The ASAP7 scan flip-flop has only an inverted output, so a chain inverts its
data at each such stage. No chain ends on the first stage of a synchroniser.

12 Not Checked
==============

The following was not run or not checked.

- No DRC or LVS was run on the hand-off GDS itself; sign-off's runs
  judged the same layouts' GDS.
- The layouts of budget version 1 had no sign-off run; only the flow's own
  figures and the first flat run judged them.
- The top's Liberty view leaves out the path exceptions with ``-to`` (the
  bounds between the two clocks), so it may be tighter than the layout on
  those paths.
- The SPEF of every corner is the flow's extraction with the kit's one set of
  rules. Sign-off extracts again with its own via resistances.
- The top has no whole sign-off pass: its static IR drop misses (section
  7). Clock slew has no limit in the constraints and is not measured.
