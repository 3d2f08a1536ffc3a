=============================================
Refused Cells on One Bank Repair Record
=============================================

1 Fault
=======

Every unused slot pointer that came back out of the delay line was written
into its bank on lane A, also when it joined the bank's pointers held ahead,
where nothing reads its list link. Pointers can circle from the pointer
buffer of ``aqm_admit`` through refused slots and the delay line back to the
buffer without a head read. Once every pointer in that circle belonged to
one bank, a refused cell in every slot gave that bank one write a cycle,
which is its drain rate. Dequeue reads then pushed its write queue to five,
and it stayed there, so ``dq_req_ready`` and ``dq_rel_ready`` stayed low for
as long as such cells came and the fabric could not release pointers to end
the state.

Commit 040c9ac gates each bank's lane A valid with the free lists'
``return_listed``, so that a link or a return that goes onto its list is
written and a return held ahead is not. Its descriptor still holds the
unlinked word written when the pointer was last freed. The specification,
section 6.4, now derives a bound of 327 cycles in a row for
``dq_req_ready`` low, and the interface specification, section 6.2, states
it (commit 2bc8b96). No ECO or metal change was made, so no such script
stands in the tree: the top was laid out again from the RTL, and the
partitions, whose RTL and constraints did not change, kept their layouts.

2 Bench
=======

The dq_limit run gained a step after a core reset, also run alone as
``+test=one_bank_refusals`` (commit 198f196, test plan, section 4). It
queues about 1,980 cells on the pointers of one bank, maps every VOQ to a
refusing profile, and dequeues and releases the backlog for 1,500 quiet
cycles and then 1,500 cycles with a refused cell in every slot, failing on
any run of ``dq_req_ready`` low longer than 327 cycles. Sign-off's bench
check (``signoff run signoff/aqm_top.toml --only design,bench``) gave:

============================ ======= ===========================================
RTL                          Verdict First lines
============================ ======= ===========================================
6ec4a96 with the new bench   FAIL    dq_limit: 1 error, first at cycle 39186,
                                     "one-bank backlog with every cell refused:
                                     dq_req_ready low for 1484 cycles in a row,
                                     from cycle 37702 to 39185, over the limit
                                     of 327"; the other eleven runs pass
040c9ac                      PASS    12 of 12 runs, in the whole runs of
                                     section 4
============================ ======= ===========================================

The step's figures, from the simulator with seed 1, are in the next table.
The same step alone fails on seeds 2 to 6 with runs of 1,481 to 1,485 cycles
on the old RTL, and passes with 8 or 9 on the new one.

================================= =============== =============== =============== ===============
RTL                               Longest low,    Dequeued a      Longest low,    Dequeued a
                                  quiet cycles    cycle, quiet    refused cells   cycle, refused
================================= =============== =============== =============== ===============
6ec4a96, step alone               6               0.588           1,482           0.008
040c9ac, step alone               6               0.588           9               0.336
040c9ac, in dq_limit (sign-off)   6               0.589           8               0.335
================================= =============== =============== =============== ===============

With every queued cell on one bank the dequeue port still gives only about
a third of a cell a cycle while refused cells arrive, because each dequeued
cell costs that bank a read and a release write, and the returns that go
onto its list cost a third write. That figure is not a requirement, and the
bound above is what the interface specification promises. The dq_limit run
now takes about 47,000 cycles and half a second. bank_stress ends in 28,501
cycles instead of 29,702, which the RTL change alone accounts for.

3 Layout
========

The top was synthesized again (21,341 cells, was 21,369) and laid out from
synthesis to its views by ``make views LEVEL=aqm_top`` in 48 minutes 44
seconds at the flow of db9bc67. The partitions' stages were all up to date.
The layout table gives the flow's own readings of the old and new layouts,
whose port reference differs from sign-off's.

============== ======= ============= ========= ========= ====== ====== ======
Layout         RTL     Global route  Setup     Hold      Delay  Cells  Router
                       (tracks)      at SS     at FF     cells         viol.
============== ======= ============= ========= ========= ====== ====== ======
top_s11        dfe181f 39 on 22      -16.9 ps  -11.5 ps  1,619  46,334 0
top_s12        040c9ac 14 on 5       -19.7 ps  +4.3 ps   1,012  44,100 0
============== ======= ============= ========= ========= ====== ====== ======

The output hold step read a shift of 9.1 ps and kept its margin of 28 ps,
and gave 1,012 outputs a delay cell. The slew step placed 45 repeaters and
then one more.

The tree builder made a different tree for ``clk`` on this placement: 236
buffers with 201 leaves, where the same flow on the RTL of 6ec4a96, built
again to its tree in another folder, made 327 with 279 leaves. Both trees
read about 300 ps at the tree step, but after routing the new one reaches the
top's registers later, at a mean of 418.6 ps at SS and 250.1 ps at FF
against 342.3 ps and 200.2 ps on ``top_s11`` (clock reports of the
hand-offs). Its leaves drive 25 to 40 registers where the old ones drove 12
to 30. The tree step's settings were not changed.

4 Sign-off
==========

``make signoff SIGNOFF_CORES=12`` ran in one piece at commit 2bc8b96 in
40 minutes 43 seconds. Its layout step found every level's stages up to date
and only wrote the GDS again, then it signed off each level whole with
``--record`` and ran the own checks. The run folders were kept as
``so_slice_s12``, ``so_admit_s12`` and ``so_top_s12``.

============== =============== ========= ========= ====== ==========
Run            Verdict         Setup     Hold      Cells  Open
============== =============== ========= ========= ====== ==========
so_slice_s12   SIGNOFF PASS    +7.3 ps   +0.7 ps   18,666
so_admit_s12   SIGNOFF PASS    +9.9 ps   +3.7 ps   26,264
so_top_s12     SIGNOFF OPEN    +46.4 ps  +4.7 ps   44,091 ir
============== =============== ========= ========= ====== ==========

The verdict lines::

    SIGNOFF PASS aqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aqm_admit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail drop/VDD: 14.704 % (at most 2), 103 mV at u_slice1 (59.976, 115.194)
            fail drop/VSS: 15.244 % (at most 2), 107 mV at u_slice1 (59.784, 115.194)
    SIGNOFF OPEN aqm_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst setup path at SS is now the dequeue head into a bank's
write queue count::

    setup/func/SS: pass: 0.046368 ns (at least 0), u_admit/hd_ptr[11] to u_bank3.occupancy[3]$_SDFF_PP0_/D

The top's worst setup was +88.4 ps on ``top_s11``, and the cause of the
change was not examined. Hold at FF
is +4.7 ps (was +1.4 ps). Coverage at the top is 99.9% of lines and 99.0%
of branches, and 26 of 30 and 15 of 20 mutants are caught, as before. Power
is 368.2 mW and static IR drop is 14.70% on VDD and 15.24% on VSS, as in
every run of the top since ``so_top_s8``. The partitions' runs gave the
figures of ``so_slice_s11`` and ``so_admit_s11`` again.

5 Flat Runs
===========

The own checks in the same ``make signoff`` timed the second flat run on
the sign-off parasitics of the three whole runs, and ``make handoff``
rebuilt the layouts of budget version 1 from the checkout and timed the
first flat run on them (hand-off ``handoff_s12``, 72 files, nothing
missing, 47 minutes 56 seconds). Both pass:

====== ====== ============ ============ ============ ============
Run    Mode   Setup SS     Hold SS      Setup FF     Hold FF
====== ====== ============ ============ ============ ============
second func   +35.60 ps    +21.27 ps    +279.61 ps   +6.47 ps
second shift  +653.87 ps   +21.27 ps    +755.56 ps   +6.47 ps
first  func   +47.41 ps    +15.07 ps    +276.24 ps   +7.11 ps
first  shift  +590.47 ps   +15.07 ps    +719.82 ps   +7.11 ps
====== ====== ============ ============ ============ ============

The worst setup crossing of both runs starts at the admission partition's
head register file, the same path as the top's worst::

    flat func  SS setup crossing     35.60 ps  u_admit  -> aqm_top   u_admit/u_head_even.u_macro/rdata_out[11] -> u_bank3.occupancy[3]$_SDFF_PP0_/D
    flat func  SS setup crossing     47.41 ps  u_admit  -> aqm_top   u_admit/u_head_even.u_macro/rdata_out[11] -> u_bank2.u_ram.u_macro/addr_in[9]

On the flat run's parasitics the mean clock arrival at FF over every level's
registers lies 19.7 ps after the top's own (top 258.1 ps, ``u_admit``
296.1 ps, slices 265.6 to 283.1 ps), against the 9.1 ps that the output
hold step estimated, and its margin of 28 ps covers the difference.

Around the partitions of version 1 the top's global route overflows by
3,179 tracks on 1,747 edges (2,683 on 1,619 before); with the gate open the
router leaves no violation, and the flow reads that top at -62.3 ps of setup
and -11.3 ps of hold (44,523 cells, 280 output delay cells). The other own
checks passed but the summed IR drop of the top and a partition (16.17% with
``aqm_slice``, 16.20% with ``aqm_admit``), and every case of the expected
failures failed as it must.

6 Not Checked
=============

The release bars were not rerun. The one-bank step checks the bound at
327 cycles, but no run holds the ready low for more than 9 cycles, so the
derivation's larger terms, links that reach one bank in nearly every cycle
from VOQ tails and free pointers of that bank, are not exercised by the
bench. The clock tree's later arrival was not examined beyond the counts
above.
