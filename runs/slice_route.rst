==============================
Clock tree and route of the slice
==============================

1 Design
========

The slice was taken from its placed database through the new clock tree
and routing stages, with the RTL of 2db7b0d. Both stages time the slow
corner (SS, LVT and RVT) and the fast corner (FF, the same threshold
voltages) together. The clock tree has a skew bound of 30 ps and a slew aim
of 60 ps. After the tree the constraints are read again, so that the port
budgets count from the mean clock arrival at the registers.

The register files are taken off the clock net before the tree is built.
Each then gets a BUFx8 of its own, fed from two levels above the nearest
leaf. On the leaf itself, the two 25 fF clock pins of each register file
raised that leaf's slew to 180 ps and made its flops 80 ps late.

2 Results
=========

The table gives the figures of each stage. Setup is at SS, hold at FF with
propagated clocks and placement wires. Overflow counts global-route tracks
over the capacity less 25%.

=============== ========= =========== ========== ======== ====== =========
Stage           Setup WNS Setup TNS   Worst hold Overflow Cells  Run time
=============== ========= =========== ========== ======== ====== =========
Placement       -8.1 ps   -8.1 ps     ideal      2,182    13,848 33 s
Clock tree      -46.9 ps  -2,880.9 ps -9.1 ps    2,182    19,248 48 s
Global route    -149.9 ps not read    not read   3,402    not read 1 min 48 s
=============== ========= =========== ========== ======== ====== =========

The tree has 105 buffers, a latency of 225 to 237 ps and 11.8 ps of skew
at SS. Hold repair added 4,819 buffers. Most of them sit on the packet
inputs, whose minimum input delay of 0 reaches the input and skid
registers with no logic between, and on the register file inputs, whose
hold time is 50 ps.

3 Failing paths
===============

Setup fails on 150 endpoints after the tree. The packet inputs reach the
wide input register and the input stage's clock gate::

    pkt_tkeep[61] -> u_input.main_entry[492]  -46.9 ps
    pkt_tvalid    -> u_input.u_skid_gate.u_icg/ENA  -43.6 ps

The clock gate sits two levels into the tree, 168 ps ahead of the mean
arrival from which the input budget counts, so its enable loses that much
against ideal clocks. The tree builder reports it::

    [WARNING CTS-0927] clk reaches a clock gate or divider 125.2 ps before its last register.

On global routes the same input paths fall to -149.9 ps, because the die
is crowded under the register file row (135% near 52.4, 26.2 um).

4 Routing stop
==============

Detailed routing stops before it starts::

    [ERROR DRT-0073] No access point for u_buffer.g_ram\[0\].u_ram.u_macro/rdata_out[0]
    (fakeregfile_64x64). 884 pins have none

The register files stand at y = 28.970 um. Their M4 pins are 24 nm square,
and the M4 tracks have a pitch of 48 nm from an offset of 12 nm, so every
pin centre lies 26 nm off the nearest track. Tracks added through each pin
centre as a second pattern did not give access. A register file origin
that is a multiple of 0.048 um in y puts every pin on a track.

5 Not checked
=============

No detailed route, fill, final DEF, GDS or sign-off run was made, so
there is no DRC count, wire length or sign-off verdict. The slack figures
rest on placement or global-route wires and on typical-only register file
views, so they are estimates.
