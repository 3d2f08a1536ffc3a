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
