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
never 0. A pytest case keeps the committed files equal to the generator's
output.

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
       interleaved packets link in full
     - finding 6, forwarding
   * - bank_stress
     - sixteen VOQs whose placeholders lie in bank 0, fed by every slice, half of them
       trimmed at two cells, their heads dequeued as soon as announced, and the fabric's bank
       0 pointers returned in bursts of 48 or more. Then every cell is refused while the
       fabric returns its backlog at full rate, so unused slot pointers and releases reach the
       free lists together, and traffic opens again. No lost write and no stale read show as a
       wrong or empty answer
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
       requests
     - finding 11
   * - apb
     - model program: reset values, read and write of every register kind, ``pslverr`` for
       unmapped addresses, addresses that are not a multiple of 4 and read-only writes,
       shadows active only after COMMIT, profile 8 in use and map entries of 9 and 15
       refusing, then every map word and profile register written with a pattern and its
       complement and read back. Core-domain accesses during a core reset end with
       ``pslverr`` while ID and SCRATCH answer, and every shadow reads 0 after it
     - minor point on shadows
   * - ecc
     - model program: ECC_INJECT bit 0 corrected and counted, bit 1 answered with the error
       flag, the VOQ frozen and named in STATUS, a second frozen VOQ leaving STATUS
       unchanged, other VOQs served. Both injections again while requests to four bank 3
       VOQs in every cycle hold the injected write in that bank's write queue
     - minor point on uncorrectable heads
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
     - the fabric holds every dequeued pointer. Admission from the free lists alone must
       reach 0.80 cells a cycle (``FIGURE cells_admitted_per_cycle_from_free_lists``), then
       the free pointers run out, FREE_COUNT falls to 16 or less and every refused packet
       with linked cells is closed. The pointers then come back at full rate while the
       slices keep sending
     - case 3, minor point on the reserve, finding 5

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

The results table gives every run of the bench as of commit 7a555cc on the RTL
as of commit c5e590b, with seed 1 in Verilator. Times are wall-clock seconds of
one run on one core of a loaded machine. The four-state simulator gave the
same verdicts, and seeds 2 to 4 passed in Verilator as well.

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 8 60

   * - Run
     - Cycles
     - Time
     - Result
     - Figures
   * - workload
     - 8,012
     - 0.38
     - pass
     - 1.000 cells admitted and 0.929 dequeued a cycle, 0.968 for one slice's VOQs
   * - trim
     - 16,376
     - 0.63
     - pass
     -
   * - incast
     - 6,089
     - 0.24
     - pass
     -
   * - bank_stress
     - 13,942
     - 0.74
     - pass
     -
   * - empty
     - 4,176
     - 0.18
     - pass
     -
   * - dq_limit
     - 4,070
     - 0.14
     - pass
     -
   * - apb
     - 73,761
     - 2.38
     - pass
     -
   * - ecc
     - 5,387
     - 0.20
     - pass
     -
   * - reset_core
     - 14,272
     - 0.55
     - pass
     -
   * - reset_apb
     - 8,820
     - 0.44
     - pass
     -
   * - reset_min
     - 28,108
     - 1.05
     - pass
     -
   * - ptr_low
     - 13,900
     - 0.62
     - pass
     - 1.000 cells admitted a cycle from the free lists

All twelve runs take 7.6 s of simulation together, against the 40 s allowed.
The longest wait from a cell's last input beat to its beat 0 was 18 cycles,
and 14 for every request that the request spacing did not hold back.

6.2 Coverage
------------

Sign-off's coverage check over all twelve runs gave the figures below.

========== ========= ======
Measure    Reached   Bar
========== ========= ======
lines      99.8%     90%
branches   98.8%     90%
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
the text of each expression. On the RTL as of commit ee2d2a9 the bench caught
26 of 30 and 15 of 20, which meets both bars. The RTL of the free lists, the
descriptor writer and the bank controllers changed after that, the draw moved
with it, and the mutant table gives the outcome on the RTL as of commit
c5e590b.

============= ====== ==== ========== ======== ====== ======
Draw          Caught Hung Equivalent Survived Result Bar
============= ====== ==== ========== ======== ====== ======
all modules   21     3    2          6        24/30  26/30
control logic 13     1    2          6        14/20  14/20
============= ====== ==== ========== ======== ====== ======

The draw on ee2d2a9 first left seven and eight survivors. Six were caught
after the trim, incast and apb runs were extended (section 4): the active copy
of profile 3, precedence 2 stuck, a WRED product bit inverted, a stuck map
shadow bit, the threshold shadow of profile 8 written by the wrong field, and
two slope shadows that a core reset did not clear. On c5e590b a flip of an
injected link write lost in bank 3's write queue was caught after the ecc run
was extended.

The survivors table lists the twelve survivors on c5e590b and why no run
shows them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``aqm_admit_packet``: a first cell no longer refused while its slice's
       end-marker reserve is empty
     - the reserve is empty only after an end-marker found no slot pointer, and
       it refills at the next unused pointer or idle slot. A run would need a
       first cell in that window with more than eight pointers free, which no
       pin sequence sets up with a known outcome
   * - ``aqm_dequeue_port``: ``nx_valid`` raised for an error answer
     - ``aqm_admit`` drops the result of an error request in E2 itself, so no
       output changes
   * - ``aqm_slice_input``: skid gate always open, skid load never taken,
       skid valid set without a push (three mutants)
     - the skid register is used only with the holding buffer full, which no
       input reaches (section 6.2)
   * - ``aqm_free_lists``: reset value of the list head's check bits stuck at
       0 (drawn twice)
     - every bank pops its list head after initialisation, which replaces the
       reset value before a release or return can be linked to it
   * - ``aqm_cw_stage``: gate of ``cw1`` not forced open in reset
     - only the address and data on the pins during and after a core reset
       change, and the specification does not say what they hold then
   * - ``aqm_desc_writer``: one check bit of a returned pointer's list word
       stuck at 0 in bank 0
     - the word is written only when a release and a return reach bank 0's
       list in one cycle. The single check-bit error is corrected silently on
       the free list and is seen only if that pointer becomes a placeholder
       and is read by an empty answer before its VOQ's next cell. bank_stress
       brings releases and returns together on the lists but does not reach
       that last step
   * - ``aqm_desc_writer``: reset of the delayed injection flag lost
     - a stray flag after reset clears ECC_INJECT, which the reset has already
       cleared
   * - ``aqm_admit_packet``: the slot pointer of an admitted cell also offered
       as unused
     - that pointer would leave on lane A in the cycle of the cell's own link
       write, which takes the lane, so no output changes
   * - ``aqm_slice_cutter``: the header's drop precedence register loaded in
       every cycle but the last beat
     - the precedence cannot change between the third and fourth beat of one
       cell, so the header holds the same value

6.3.1 Admission Level
~~~~~~~~~~~~~~~~~~~~~

At the admission partition's own level, sign-off drew 30 mutants over its
modules and 20 in its control logic. The first CI run caught 20 and 14. The
incast program was then extended so that every bit of min_th and max_th of all
36 profile entries decides a WRED probe whose outcome the LFSR cannot change,
first cells of a VOQ with a high average precede middle cells of other VOQs,
and VOQs that share one word of the dequeue-count copy are dequeued singly and
at the four-cycle limit before their occupancy is read through a tail limit of
4. On 6a06470 the draws then gave 25 of 30 (bar 26) and 16 of 20. The
survivors are a slope lookup bit and an LFSR bit, which act only between the
thresholds where the pins do not show the LFSR value, the reserve fill after an
end-marker without a slot pointer, TRIM_COUNT bit 13 (8,192 end-markers), two
resets held at 1 during initialisation, and two inverted register-file clocks,
which only move a write by half a cycle. The incast run now takes about 2.3 s.

6.4 Not Checked
---------------

The following rules are not checked by the bench. The announcement of an
end-marker is not timed, because the cycle of the refused cell's decision is
not seen at the pins. A WRED decision between the thresholds with a refusal
limit above 1 is not judged, because the pins do not show the LFSR value.
The wait states of an unmapped address are not judged. ``tready`` idling for
at most four cycles after ``tlast`` is judged only in the workload window,
where the holding buffer never fills. The cell-write address and data are not
judged during a core reset or before the first beat after it. Counter wrap,
the write-queue threshold behind ``dq_req_ready`` and an uncorrectable
descriptor on a free list are not reached from the pins in a run of this
length.
