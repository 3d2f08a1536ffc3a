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

Aeolian-AQM is delivered as one hard macro, ``aqm_top``, that contains its four
port slices and its admission partition. The chip places two copies, each
serving four 400G ports. The outline is an L in a 245 x 392 um bounding box
with its northeast quarter (x over 122.5 um, y over 196 um) left free for the
fabric-side PCS. The macro routes signals on M1 to M7 and uses M8 and M9 for
power only. The ports and registers are specified in the Aeolian-AQM Interface
Specification and the structure in the Aeolian-AQM Specification.

2 Pins
======

The pins are grouped by interface, and each group lies on one edge. The pin
table gives the budgets that the chip must meet at the macro's pins.

======================== ========================== ======= ====================== ============= =============
Interface                Prefix                     Pins    Edge                   Input delay   Output delay
======================== ========================== ======= ====================== ============= =============
packet input, n = 0 to 3 ``pkt<n>_``                4 x 589 west                   375 ps        375 ps
cell write, n = 0 to 3   ``cw<n>_``                 4 x 528 south                                470 ps
dequeue                  ``dq_``                    62      notch, horizontal edge 425 ps        425 ps
register access          ``apb_``                   81      north                  5 ns          5 ns
test                     ``scan_``                  17      north                  30% of period 30% of period
clocks and resets        ``clk``, ``rst_n``         2       notch, vertical edge
clocks and resets        ``apb_clk``, ``apb_rst_n`` 2       north
======================== ========================== ======= ====================== ============= =============

The delays are those of the outside, against ``clk`` (``apb_clk`` for the
``apb_`` group). The macro's views assume a BUFx4_ASAP7_75t_L driving every
input and 5 fF on every output. Each slice's packet pins lie within that
slice's 72 um of the west edge, so the chip's packet buses enter where the
slices are. The cell-write pins of ports 0 and 1 lie under the west arm and
those of ports 2 and 3 under the south arm. The cell-write port has no
ready, so the packet buffer must take a beat in every cycle in which
``cw<n>_valid`` is 1.

3 Clocks
========

The two clocks are asynchronous to each other and need no phase relation.

=========== ====== =======================================================
Clock       Period Notes
=========== ====== =======================================================
``clk``     941 ps 53.125 GBd lane rate / 50, must run during a core reset
``apb_clk`` 10 ns  must run during an APB reset
=========== ====== =======================================================

In the shift mode ``scan_en`` is 1 and both clocks run at 10 ns from their own
pins. The macro's Liberty view gives the clock insertion delay of each clock
pin, which the chip's tree must balance against the registers that meet the
macro's ports.

4 Resets
========

Both resets are active low and asynchronous at the pins. Inside, each is
synchronised and acts as a synchronous reset, so it acts only while its clock
runs. The reset
table gives the minimum low time with the clock running.

============= ======================= ===================================================
Reset         Minimum low time        Clears
============= ======================= ===================================================
``rst_n``     8 cycles of ``clk``     all core logic, the configuration and every counter
``apb_rst_n`` 4 cycles of ``apb_clk`` the APB side of the register block and SCRATCH
============= ======================= ===================================================

Either reset may be asserted at any time and released in either order, and
neither needs the other. At power-up both are held low until both clocks run
and for at least the lengths above. An APB reset alone leaves traffic running.
A core reset alone stops traffic and clears the configuration, so software
must bring the core up again as section 5 describes. The core initialises its
queues in a little over 2,000 cycles after ``rst_n`` rises, as the Interface
Specification states in section 2.3.

5 Software Bring-Up
===================

The same sequence serves after power-up and after every core reset.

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
15:8 then answers every request with the error flag until a core reset, so
software schedules one when the fabric has drained the other VOQs. ECC_INJECT
exercises this path, and its errors appear on the next descriptor linked.

6 Fabric Scheduler
==================

The fabric side of the dequeue port must keep the following rules.

- Request any one VOQ at most every fourth cycle. A sooner request is answered
  with the error flag.
- Read each dequeued cell from the packet buffer before releasing its pointer,
  and release each pointer of a data cell or end-marker exactly once.
- Never release the pointer of an empty or error answer.
- Discard a packet that ends in an end-marker with trim set.
- After a core reset, return or discard every pointer from before it, as in
  step 6 of section 5.

7 Physical Integration
======================

The macro is fed from M9 straps, and its IR-drop analysis takes a pad of
16 um over them at a 50 um pitch on each rail, standing for the chip's bump
grid. The macro's own static drop is held to 3% per rail with that supply, so
the chip must place its bumps at that pitch or closer. The fabric-side PCS in
the notch may use every layer there.

8 Hand-off Views
================

Each level is handed over as the views below.

======= ======================================================================
View    Content
======= ======================================================================
GDS     the assembled top with its partitions merged, and each partition alone
LEF     abstract of the top and of each partition
Liberty timing views at the slow and fast corners
netlist final Verilog netlist of each level
SPEF    extracted parasitics of each level and corner
SDC     the constraints of each mode
======= ======================================================================

Every SRAM view of the ASAP7 platform is typical-only, so timing and power
figures that rest on the SRAMs are estimates, and sign-off derates the macros
by 10%.
