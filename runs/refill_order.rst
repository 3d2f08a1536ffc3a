=============================
Refill Order Check Record
=============================

1 Fault
=======

With the starting bank of the pointer queue's turns held at its reset value
(``aqm_free_lists``, ``start_bank <= start_bank + 2'd0``), every round after
the first starts at bank 1, so from the third round the queue takes banks
1, 2, 3, 0 again where the specification, section 6.4, has 2, 3, 0, 1, then
3, 0, 1, 2. The fault changes which buffer slot each cell is written to,
which the ``cw<n>_addr`` pins show, but every run of the bench passed on it.
The bench checked that no slot was written while the fabric or a queued cell
still owned it, and not which slot a cell took. No RTL was changed.

2 Check
=======

The refill-order step (commit 235208c, test plan, section 4) runs at the
start of the ptr_low run and alone as ``+test=refill_order``. After a core
reset, with nothing refused, dequeued or released, one slice chosen by the
seed sends a 48-cell packet to one VOQ. Cell 0 must be written at the VOQ's
placeholder and cell k at the (k + 3)-th pointer that the queue took, the
four end-marker reserves having taken pointers 0 to 3. Pointer n must lie in
bank (n div 4 + n mod 4) mod 4, at an index from 64 to 65 + n div 4. The
bank is exact. The index has a range because the specification leaves free
which of a bank's two held pointers leaves first, and on the RTL a held
pointer can stay behind for the whole step (index 67 of bank 2 in the run
with seed 1). The specification now states the three rules that the step
relies on (commit 4a4ca3f): the first turn after a reset starts at bank 0,
a list gives its indices in rising order, and the held pointers leave in no
fixed order.

3 Results
=========

The results table gives the runs of the step. The bench was built with the
simulator's Verilator front end from the design's file list.

================================== ======== ====================================================
RTL                                Result   First lines
================================== ======== ====================================================
040c9ac, refill_order, seeds 1-40  pass     48 cells checked, 669 to 675 cycles for the step
                                            (673 with seed 1), 4,112 cycles for the run
040c9ac, ptr_low, seed 1           pass     14,633 cycles, was 13,931
040c9ac with the fault, ptr_low    FAIL     35 errors, first at cycle 2931: "refill order:
and refill_order, seed 1                    cell 5 of voq 177 on cw0 expected in bank 2 at
                                            index 64 to 67, got 0x0842 (bank 1 index 66)"
================================== ======== ====================================================

Sign-off's bench check (``signoff run signoff/aqm_top.toml --only
design,bench``) on a clean clone of commit ab4ff2f with the fault applied
gave ``FAIL bench 15 of 16 items passed``: the ptr_low run failed with the
same first line and the other eleven runs passed. On the fault the workload
run dequeues 0.953 cells a cycle in 8,225 cycles, against 0.915 in 8,150 on
the RTL, both above the 0.80 required, so no other check sees it.

The ptr_low run takes 702 cycles more. Line and branch coverage at the top
stay at 99.9% and 99.0% (sign-off's coverage check, section 4 of the test
plan).

4 Not Checked
=============

The index of a pointer is judged only within its range. The order of pointers
after refusals, releases or dequeues, when returns join the pointers held
ahead and banks can hold none at their turn, is not checked, because the
scoreboard does not model the pointer supply cycle by cycle. The reference
model takes each list strictly in order with no held pointers, and it
advances a round after four banks tried, where the specification advances
it after four pointers taken. The two agree whenever every bank holds a
pointer at its turn, as in this step, and the bench does not compare the
model's addresses with the pins.
