..
   ============================================================================
   verification.rst
   Aeolian-AQM test plan and testbench runs
   ============================================================================

=====================
Aeolian-AQM Test Plan
=====================

1 Testbench
===========

The testbench ``aqm_tb`` (``tb/``) holds one ``aqm_top`` as ``dut`` and
drives it only at its pins. It has four AXI4-Stream packet sources, a fabric
scheduler and releaser on the dequeue port, and an APB3 master. The core clock
takes its period from ``+period_ns`` (0.941 for 941 ps) and ``apb_clk`` runs
at 10 ns from an unrelated phase. A run is chosen with ``+test=NAME`` and
``+seed=N``. Every wait has a limit and a watchdog ends a run that passes
400 us of simulated time. The last line of a run is ``BENCH PASS``, or
``BENCH FAIL`` with the number of errors and the first failing observation
(cycle, port, expected and seen values).

Every field that a port ignores carries noise: ``tdata``, ``tkeep``,
``tlast`` and ``tuser`` in idle cycles, the bytes of a last beat without
``tkeep`` and ``tuser`` after the first beat of a packet. A cell that takes
any of them is seen in its content check.

Expected results come from two places, neither of them the RTL. The reference
model (section 2) writes programs for the trim, incast, ecc and apb runs, with
the outcome of every packet and register access. The bench's own scoreboard,
written from the Aeolian-AQM Interface Specification, checks every run as in
section 3. Its cell builder is compared with the model's cells at the start of
every run.

2 Reference Model
=================

The Python package ``aqm_model`` (``model/``) models the subsystem cell by
cell, in the order in which cells enter A1. It covers cutting with the header
and CRC-32, slot order, WRED with the stored average of the Aeolian-AQM
Interface Specification, section 8.3, tail-drop, trimming with each slice's
packet state and end-marker reserve, linking through placeholders, the free
lists and the pointer queue, dequeue with its empty and error answers,
releases, SEC-DED and the register map with nine drop profiles. Its tests run
with ``python3 -m pytest model/tests``.

``python3 -m aqm_model.vectors``, run with ``model`` on ``PYTHONPATH`` from the
project root, writes the files in ``tests/cases``, each naming its generator
in its first line. A program is split into phases at each sync or settle step.
The generator runs every phase in all 24 slot orders of the four slices, with
back-to-back and with spaced A1 cycles, and with the end-marker reserves filled
at initialisation or not. A packet's admitted cell count is written only where
all of these agree, and a count over a group of packets only where it is the
same in every order. The bench cannot know the LFSR value at a decision, so a
phase stops the generator if a WRED decision falls between the thresholds with
a refusal limit above 1. A limit of 0 or 1 always passes, because the LFSR is
never 0. The one exception is a band step, whose first cells are decided
between the thresholds on purpose. Only the admitted total of its group is
then bounded, to six standard deviations either side of the binomial mean
that the refusal probability of section 8.3 gives, and the program judges
that VOQ no further. A rapid step sends requests for one VOQ closer than four
cycles apart, and the model gives the number that dequeue. A pytest case keeps
the committed files equal to the generator's output, which takes about a
minute to produce.

3 Checks in Every Run
=====================

The scoreboard applies the checks below in every run. Section numbers refer to
the Aeolian-AQM Interface Specification. Cycle counts are taken between the
clock edges at which the bench samples the pins.

.. list-table::
   :header-rows: 1
   :widths: 18 70 12

   * - Check
     - Rule
     - Section
   * - cell content
     - every beat of every cell equals the cell built from the packet: header, CRC-32,
       payload and zero pad
     - 4
   * - cell order
     - a slice's cells leave in input order, and a refused cell takes the rest of its packet
       with it
     - 5.2, 8.5
   * - cell-write beats
     - four beats in consecutive cycles with one address, ``cw<n>_valid`` 0 after the last
       beat, and address, beat and data held while valid is 0
     - 5.2
   * - cell latency
     - beat 0 within 18 cycles of the cell's last input beat, and within 14 of it plus the
       cycles by which the four-cycle request spacing holds the slice's request back
     - 5.2
   * - packet input
     - ``tready`` 0 in the cycle after beat 12 of every 15 of a packet, and no first beat
       taken once a cleared TRAFFIC_EN has reached the port
     - 3.2
   * - announcements
     - each written cell announced exactly once, in the cycle after its last beat, in link
       order, and every other announcement counted as an end-marker
     - 6.4
   * - responses
     - one response 6 cycles after each accepted request, with the fields of the outcome
       table
     - 6.2
   * - queue order
     - cells and end-markers of a VOQ dequeued in link order, the first one at the VOQ's
       placeholder
     - 6.2, 9.2
   * - empty answers
     - a request accepted up to three cycles before an announcement gets that descriptor,
       one accepted four or more cycles before it answers empty with the head and changes
       nothing
     - 6.4, 9.5
   * - errors
     - an error answer for a request one to three cycles after another for its VOQ, and for
       every request to a frozen VOQ
     - 9.4
   * - frozen VOQs
     - no cell of a frozen VOQ admitted whose last beat was accepted three cycles before the
       error answer that froze it, or later
     - 6.2
   * - pointer ownership
     - no cell-write beat to a pointer held by the fabric or still queued, one owner for
       every pointer
     - 6.3
   * - releases
     - a release accepted only for a pointer that the fabric holds, and ``dq_rel_ready``
       equal to ``dq_req_ready`` from its first rise after a reset
     - 6.3
   * - resets
     - every ready and valid 0 from the fifth edge after ``rst_n`` falls, ``dq_req_ready``
       high at the 2,054th edge with ``rst_n`` high, no ``tready`` or ``dq_rel_ready`` before
       TRAFFIC_EN is written, and ``apb_pready`` 0 during an APB reset
     - 2.2, 2.3
   * - APB timing
     - no wait state for ID and SCRATCH, four or five for a core-domain register with the
       core ready, and one with ``pslverr`` while the core is in reset
     - 7.2
   * - unknown outputs
     - no control output unknown once the first reset has acted
     - 2.2
   * - counters
     - ADMIT_COUNT, DROP_COUNT, TRIM_COUNT, DEQ_COUNT and FREE_COUNT equal the bench's own
       counts at the end
     - 7.4
   * - trimmed packets
     - one end-marker for each packet with linked and refused cells, from its slice and in
       its VOQ
     - 8.5

The APB wait states are judged only where the core has been ready, or in reset,
for 60 core cycles on both sides of the access, because the core's state
reaches the APB side through a synchroniser. The first access after an APB
reset may wait longer.

4 Runs
======

The runs table lists the twelve runs, what each does and the review finding or
case that it covers. Findings are numbered as in the Aeolian-AQM Design
Review, section 2, and the second review's cases as in its section 4.

.. list-table::
   :header-rows: 1
   :widths: 12 62 26

   * - Run
     - Stimulus and checks
     - Covers
   * - workload
     - four slices at line rate with packets of 1,500 to 9,000 bytes, a scheduler that
       requests in every cycle within the four-cycle rule and releases 16 to 96 cycles late.
       Prints ``FIGURE cells_admitted_per_cycle`` and ``FIGURE cells_dequeued_per_cycle``
       over 2,000 steady cycles, both at least 0.80, with no cell refused, exactly one idle
       cycle of ``tready`` after beat 12 of 15 and at most four after ``tlast``. Slice 0 then
       fills its eight VOQs alone, and they are drained with nothing else queued at 0.80
       cells a cycle or more (``FIGURE one_slice_dequeued_per_cycle``)
     - requirement throughput, case 5, finding 5
   * - trim
     - model program: a WRED refusal of a first cell, tail-drop of a middle and of a last
       cell, the next packet after each, and four slices trimming in the same slots. Then
       each of the 36 profile entries with its own tail limit, one packet through each.
       Cell counts per packet and drained VOQ lengths from the model
     - finding 1, end-marker counts
   * - incast
     - model program: first cells from four slices to one VOQ in four consecutive slots,
       then probe packets whose WRED outcome shows the stored average that the model
       computes (a lost update is seen), one of them with the average exactly at min_th.
       Single cells of four slices against a tail limit of 2 admit exactly two, and four
       interleaved packets link in full. Every bit of min_th and max_th of every profile
       entry decides a probe. VOQ 120 is then filled to an average of 4,096, and one
       first cell through each of the 36 entries, with min_th 0 and a slope of 0, must pass.
       Last, 64 first cells at a refusal limit of 32,768 must admit 8 to 56 cells
     - finding 6, forwarding, slope and LFSR
   * - bank_stress
     - sixteen VOQs whose placeholders lie in bank 0, fed by every slice, half of them
       trimmed at two cells, their heads dequeued as soon as announced, and the fabric's bank
       0 pointers returned in bursts of 48 or more. Then every cell is refused while the
       fabric returns its backlog at full rate, so unused slot pointers and releases reach the
       free lists together. The traffic is then admitted for 1,200 cycles with the fabric
       holding every pointer, and refused again while bank 0's held pointers are released back
       to back. It is paused and restarted eight times, and in each pause the pointer queue
       fills, so a release and the return of a cell refused just before meet on bank 0's list
       in one cycle. With the fabric holding its pointers, every VOQ then takes one
       cell in each of four rounds and is read once more when empty, so each new placeholder
       from the free lists is decoded and CORR_COUNT must stay 0. Traffic then opens again. No
       lost write and no stale read show as a wrong or empty answer
     - findings 2 and 4, case 1
   * - empty
     - never-used VOQs after reset answer empty with their placeholder, twice. A drained
       VOQ answers empty and its next cell is written at the head named. Requests swept over
       four VOQs in every cycle meet cells just admitted, and some must fall three and four
       cycles before an announcement
     - finding 3, case 2
   * - dq_limit
     - requests for one VOQ at the four-cycle limit, then one, two and three cycles after a
       request (error, nothing dequeued), four VOQs in turn in every cycle, and back-to-back
       requests. After a core reset, one-cell packets use up the free pointers, the fabric
       dequeues them all and releases only those of one bank, and about 1,980 more are
       queued, all but the first of each VOQ on that bank's pointers. Every map entry is
       then set to 9 to 15. The backlog is dequeued and released 0 to 8 cycles late, for
       1,500 cycles with nothing arriving and 1,500 while four ports send packets of 2,000
       to 9,000 bytes, so each refused cell's slot pointer comes from that bank and returns
       to it. ``dq_req_ready`` must never stay low for longer than the limit, and requests
       must go on being taken. Prints ``FIGURE one_bank_ready_low_longest_refused_input``
       and ``FIGURE one_bank_dequeued_per_cycle_refused_input``, and both again with
       ``no_input`` for the quiet cycles
     - finding 11, ready limit, section 6.2
   * - apb
     - model program: reset values, read and write of every register kind, ``pslverr`` for
       unmapped addresses, addresses that are not a multiple of 4 and read-only writes,
       shadows active only after COMMIT, profile 8 in use and map entries of 9 and 15
       refusing, then every map word and profile register written with a pattern and its
       complement and read back. Core-domain accesses during a core reset end with
       ``pslverr`` while ID and SCRATCH answer, and every shadow reads 0 after it. Then,
       while four slices send to one map word, one commit moves that word from profile 1 to
       profile 2 (or back) and swaps their tail limits of 0 and 65,535, for each of the 32
       words. A cell decided with the new map and the old profiles, or the reverse, would
       be refused, so no cell may be refused. After a core reset, ECC_INJECT written 0
       disarms, then 160 trials of a write of 1 or 2, a single-cell packet 0 to 60 cycles
       later and a second write 0 to 40 cycles later. After two more links ECC_INJECT reads
       0, and the dequeues show the second value on the first cell alone or the first value
       on it and the second on the next
     - minor point on shadows, section 9.8, re-armed injection, section 7.4
   * - ecc
     - model program: ECC_INJECT bit 0 corrected and counted, bit 1 answered with the error
       flag, the VOQ frozen and named in STATUS, a second frozen VOQ leaving STATUS
       unchanged, a packet to a frozen VOQ refused, other VOQs served. Both injections again
       while requests to four bank 3 VOQs in every cycle hold the injected write in that
       bank's write queue. Three cells with a corrected error each take four requests one,
       two or three cycles apart, and only the first request of each group dequeues and
       counts in CORR_COUNT. After a core reset, an uncorrectable head freezes a VOQ while a
       40-cell packet to it is decided. Every cell whose last beat comes three cycles before
       the error answer or later is refused, and the packet is trimmed. Later cells to the
       VOQ raise DROP_COUNT alone and take no pointer, while other VOQs are admitted in full
     - minor point on uncorrectable heads, section 9.4, frozen VOQ admission, section 6.2
   * - reset_core
     - core reset alone in mid-traffic with pointers held, an APB access, a request and
       releases in the first cycle after it. Held pointers are offered until TRAFFIC_EN and
       must not be taken. Input up to the first ``tlast`` is discarded. A second reset with
       inputs stalled in mid-packet
     - finding 7, case 4
   * - reset_apb
     - APB reset alone at six points of core-register accesses with traffic running, then an
       access in the first cycle after. The core and its registers carry on and SCRATCH reads
       0. A write and a read held through an APB reset complete afterwards. TRAFFIC_EN is
       cleared in mid-traffic, each port finishes its packet and takes no new one while the
       dequeue port runs on, and traffic resumes with no packet discarded
     - APB reset rules, section 9.8
   * - reset_min
     - both resets at their minimum length from power-up, each alone and both together in
       mid-traffic, a minimum core reset in each core cycle of an APB access to a core
       register, and a minimum APB reset in each APB cycle of one
     - reset lengths
   * - ptr_low
     - first the refill-order step below. Then the fabric holds every dequeued pointer.
       Admission from the free lists alone must
       reach 0.80 cells a cycle (``FIGURE cells_admitted_per_cycle_from_free_lists``), then
       the free pointers run out, FREE_COUNT falls to 16 or less and every refused packet
       with linked cells is closed. The pointers then come back at full rate while the
       slices keep sending
     - case 3, minor point on the reserve, finding 5, refill turns (specification,
       section 6.4)

The refill-order step follows the pointers from the free lists to the
``cw<n>_addr`` pins. After a core reset each list gives indices 64 upwards,
and the pointer queue takes one pointer from every bank in each round of four,
round r starting at bank r mod 4 (Aeolian-AQM Specification, sections 6.4 and
7). No bank is passed over, because each refills a pointer every second cycle
while the queue takes at most one a cycle. With nothing refused, dequeued or
released yet, the n-th pointer taken is
therefore in bank (n div 4 + n mod 4) mod 4, at an index from 64 to
65 + n div 4, because a bank's two held pointers leave in no fixed order. The
four end-marker reserves take pointers 0 to 3 before TRAFFIC_EN is set. One
slice, chosen by the seed, then sends a packet of 48 cells to one VOQ, all
admitted, so cell 0 is written at the VOQ's placeholder and cell k at pointer
k + 3, and the step fails on every cell outside its bank or index range.
The VOQ is then drained and every pointer released.

The steps after the core reset in the ecc, apb and dq_limit runs, and the
refill-order step of the ptr_low run, can also be run alone from power-up,
with ``+test=frozen_voq``, ``+test=ecc_rearm``, ``+test=one_bank_refusals``
and ``+test=refill_order``.

One more run, long_packet, sends packets of 258 and 300 cells, whose cell
index wraps past 255, and expects every cell admitted. On the RTL as of commit
321be24 it failed, because cell 256 of a packet was taken as a first cell and
admission's packet-order assertion fired. The slice's cutter now keeps a flag
for the first cell, and the run passes. It stays outside the sign-off's twelve
runs, which are the limit, and is run by hand with ``+test=long_packet``.

5 Running
=========

The bench builds with Verilator (``--binary --timing``) from the design's file
list, the macro models and the clock gate model in ``models/``, with
``tb/aqm_tb_pkg.sv`` and ``tb/aqm_tb.sv`` last, and runs from the project root
so that it finds ``tests/cases``. The four-state simulator of the tool layer
(``tools/``) runs the same files. The bench uses no DPI, writes no file,
overrides no parameter and reaches no signal inside ``dut``.

6 Results
=========

6.1 Runs
--------

The results table gives every run of the bench as of commit 235208c, with
the RTL as of commit 040c9ac, with seed 1 in Verilator, as the whole
sign-off run ``so_top_s13`` (commit ab4ff2f) ran it at twelve cores. Times
are wall-clock seconds of one run on one core. The four-state simulator and seeds 2 to 4
have not been run on this bench.

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 8 60

   * - Run
     - Cycles
     - Time
     - Result
     - Figures
   * - workload
     - 8,150
     - 0.11
     - pass
     - 1.000 cells admitted and 0.915 dequeued a cycle, 0.963 for one slice's VOQs
   * - trim
     - 16,588
     - 0.15
     - pass
     -
   * - incast
     - 147,226
     - 1.48
     - pass
     - 32 of the 64 band probes admitted
   * - bank_stress
     - 28,501
     - 0.41
     - pass
     -
   * - empty
     - 4,218
     - 0.06
     - pass
     -
   * - dq_limit
     - 47,173
     - 0.60
     - pass
     - one-bank step: ``dq_req_ready`` low at most 6 cycles in a row and 0.589 cells
       dequeued a cycle with nothing arriving, 8 and 0.335 with every cell refused
   * - apb
     - 163,995
     - 1.60
     - pass
     - 160 re-arm trials: the second write replaced the first in 64, both injected in 96
   * - ecc
     - 11,211
     - 0.14
     - pass
     -
   * - reset_core
     - 14,250
     - 0.19
     - pass
     -
   * - reset_apb
     - 8,756
     - 0.12
     - pass
     -
   * - reset_min
     - 27,247
     - 0.32
     - pass
     -
   * - ptr_low
     - 14,633
     - 0.27
     - pass
     - 1.000 cells admitted a cycle from the free lists; refill-order step: 48 cells
       checked in 673 cycles

All twelve runs take 5.5 s of simulation together, against the 40 s allowed.
The longest wait from a cell's last input beat to its beat 0 was 18 cycles,
and 14 for every request that the request spacing did not hold back.

6.2 Coverage
------------

Sign-off's coverage check over all twelve runs of the bench as of commit
235208c, with the RTL as of commit 040c9ac, gave the figures below at the top
(whole run ``so_top_s13``).

========== ========= ======
Measure    Reached   Bar
========== ========= ======
lines      99.9%     90%
branches   99.0%     90%
========== ========= ======

Six branch points were not reached. The ``else`` arms of the two
``load_main`` tests in ``aqm_slice_input`` and the skid register behind them
need a full holding buffer. A cell is decided within 14 cycles of its last
beat and leaves four cycles later, so a slice holds about seven of its 16
cells at most, and no input sequence fills it. The second entry of the
request queue in ``aqm_slice_requester``, the idle arm of the response bus in
``aqm_apb_regs`` and one arm of the second refill search in
``aqm_free_lists`` were not reached by these runs.

6.3 Mutants
-----------

Sign-off draws 30 mutants over all modules and 20 more in control logic, from
the text of each expression, so the draw moves where the RTL changes. The
mutant table gives the outcome at the top with the RTL as of commit 040c9ac
and the bench as of commit 235208c (whole run ``so_top_s13``).

============= ====== ==== ========== ======== ====== ======
Draw          Caught Hung Equivalent Survived Result Bar
============= ====== ==== ========== ======== ====== ======
all modules   26     0    3          4        26/30  26/30
control logic 15     0    2          5        15/20  14/20
============= ====== ==== ========== ======== ====== ======

On the RTL as of commit c5e590b the top's draw over all modules gave 24 of 30,
and on the bench as of commit e527ef6 it gave 25. The release phase of the
bank_stress run (section 4) catches the 26th, check bit 5 of a release's list
word stuck at 0 in bank 0: under that mutant the placeholder reads decode a
corrected word and CORR_COUNT reads 0x14 instead of 0. The probes added
earlier for the survivors of both levels are the slope and band probes of the
incast run, the commit swaps of the apb run, the rapid requests of the ecc run
and the placeholder reads of the bank_stress run.

The survivors table lists the four survivors over all modules at the top and
why no run shows them. Three of them cannot change any pin, as the probes
named there showed over all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``aqm_admit_packet``: a first cell no longer refused while its slice's
       end-marker reserve is empty
     - the case occurs (six times in a short-packet shortage phase of the
       ptr_low run that was tried), but the bench allows refusals during a
       shortage and the stale reserve is seldom spent afterwards. A test that
       judges it needs the pointer supply exact to the cycle, which the
       scoreboard does not model. The phase caught nothing and was not kept
   * - ``aqm_slice_input``: skid gate open in every cycle
     - the skid register is loaded only when the cutter cannot take a beat,
       which needs all 16 buffer slots in use. A probe over all twelve runs
       saw at most four slots in use and the skid never loaded
   * - ``aqm_free_lists``: reset value of the list head's check bits stuck at 0
     - after every core reset each bank's first refill read commits two cycles
       after initialisation ends and replaces those bits. No release or return
       reaches a list before TRAFFIC_EN is set over APB, which a probe saw at
       least 880 cycles later
   * - ``aqm_cw_stage``: gate of ``cw1`` open in every cycle
     - the slice's cell-write outputs are registers behind a gate of their own
       and change only when a beat leaves, so the stage captures the same value
       with its gate open. In reset both gates are open, and both resets fall
       and rise in the same cycles

The control draw's survivors are the same skid gate (twice more), the same
free-list check bits, the slot-unused term of ``aqm_admit_packet`` and an
inverted header condition of the cutter. The slot-unused mutant
returns an admitted cell's pointer in the cycle of that cell's link, and the
delay line keeps the link and drops the return. The cutter's header condition
has not been examined.

A fault outside both draws, the starting bank of the pointer queue's turns
held at its reset value in ``aqm_free_lists``, changed only which buffer slot
each cell took and passed every run. The refill-order step of the ptr_low
run (section 4) catches it: the cell that takes pointer 8 is written in bank
1 where bank 2 is due (``runs/refill_order.rst``).

6.3.1 Admission Level
~~~~~~~~~~~~~~~~~~~~~

At the admission partition's own level, sign-off draws 30 mutants over its
modules and 20 in its control logic. On the bench as of commit 6a06470 the
draws gave 25 of 30 (bar 26) and 16 of 20. Three survivors were then caught:

- a slope lookup bit read as 1, by the slope probes of the incast run. With an
  average of 4,096 and min_th 0, a slope bit of 16 or more gives a refusal
  limit of 65,535, so the probe that must pass is refused.
- LFSR bit 11 held at 1, by the band probes. The register then settles at
  0x0FFF, so every first cell at a limit of 32,768 is refused and the band
  admits none of its 64.
- the inverted clock of map word 17's active copy, by the commit swaps of the
  apb run. The word is copied half a cycle early, so the cell in A1 at the
  commit takes the new map with the old profiles and is refused.

On the bench as of commit e527ef6 with the RTL as of commit 321be24, the draws
gave 28 of 30 (bar 26) and 16 of 20 (bar 14). The two survivors over all
modules are the reset of the initialisation counter held at 1 and the
inverted write clock of the dequeue-count copy. The counter then runs on
through a reset with its writes enabled, so every word of the VOQ state is
written again after any reset, and only ``init_done`` can rise earlier, which
the top's 2,048-cycle initialisation hides. The inverted write clock moves a
dequeue-count write half a cycle early, so a cell that reads the counts in the
cycle of the head write sees the dequeue one cycle before section 8.2 says.
The pins fix neither of these two cycles, so no run can tell.

6.4 Not Checked
---------------

The following rules are not checked by the bench. The announcement of an
end-marker is not timed, because the cycle of the refused cell's decision is
not seen at the pins. A WRED decision between the thresholds with a refusal
limit above 1 is not judged on its own, because the pins do not show the LFSR
value, and only the admitted total of the band probes is bounded.
The wait states of an unmapped address are not judged. ``tready`` idling for
at most four cycles after ``tlast`` is judged only in the workload window,
where the holding buffer never fills. The cell-write address and data are not
judged during a core reset or before the first beat after it. Counter wrap
and an uncorrectable descriptor on a free list are not reached from the pins
in a run of this length. The one-bank step of the dq_limit run holds
``dq_req_ready`` low for at most 8 cycles in a row, so the bound of 327 is
checked but its larger terms, links into one bank in nearly every cycle, are
not reached. Packets of more than 256 cells are only in the long_packet run,
which is not among the twelve (section 4). The refill-order step judges the
bank of every cell's pointer exactly, but its index only within the range of
section 4, because the order of a bank's two held pointers is free.
