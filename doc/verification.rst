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
releases, SEC-DED and the register map. Its tests run with
``python3 -m pytest model/tests``.

``python3 -m aqm_model.vectors``, run with ``model`` on ``PYTHONPATH`` from the
project root, writes the files in ``tests/cases``, each naming its generator
in its first line. A program is split into phases at each sync or settle step.
The generator runs every phase in all 24 slot orders of the four slices, with
back-to-back and with spaced A1 cycles, and with the end-marker reserves filled
at initialisation or not. A packet's admitted cell count is written only where
all of these agree, and a count over a group of packets only where it is the
same in every order. A phase in which a WRED decision falls between the
thresholds stops the generator, because the bench cannot know the LFSR value
at a decision. A pytest case keeps the committed files equal to the
generator's output.

3 Checks in Every Run
=====================

The scoreboard applies the checks below in every run. Section numbers refer to
the Aeolian-AQM Interface Specification.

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
     - four beats in consecutive cycles with one address, and ``cw<n>_valid`` 0 after the
       last beat of a cell
     - 5.2
   * - cell latency
     - beat 0 within 16 cycles of the cell's last input beat
     - 5.2
   * - announcements
     - each written cell announced once, a fixed number of cycles after its beat 0 and after
       its last beat, end-markers between
     - 6.4
   * - responses
     - one response 5 cycles after each accepted request, with the fields of the outcome
       table
     - 6.2
   * - queue order
     - cells and end-markers of a VOQ dequeued in link order, the first one at the VOQ's
       placeholder
     - 6.2, 9.2
   * - empty answers
     - empty with the head for a VOQ whose next descriptor is not announced before the
       request, and no change
     - 9.5
   * - pointer ownership
     - no cell-write beat to a pointer held by the fabric or still queued, one owner for
       every pointer
     - 6.3
   * - releases
     - a release accepted only for a pointer that the fabric holds, and ``dq_rel_ready``
       never 1 while ``dq_req_ready`` is 0
     - 6.3
   * - resets
     - no ready and no valid from 6 cycles after ``rst_n`` falls     2 until 2,048 cycles
       after it rises, and no ``tready`` or ``dq_rel_ready`` before TRAFFIC_EN is written
     - .2, 2.3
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
       over 2,000 steady cycles, both at least 0.80 and no cell refused. Slice 0 then fills
       its eight VOQs alone, and they are drained with nothing else queued at 0.80 cells a
       cycle or more (``FIGURE one_slice_dequeued_per_cycle``)
     - requirement throughput, case 5, finding 5
   * - trim
     - model program: a WRED refusal of a first cell, tail-drop of a middle and of a last
       cell, the next packet after each, and four slices trimming in the same slots. Cell
       counts per packet and drained VOQ lengths from the model
     - finding 1, end-marker counts
   * - incast
     - model program: first cells from four slices to one VOQ in           f consecutive
       slots, then two probe packets whose WRED outcome shows the stored average that the
       model computes (a lost update is seen). Single cells of four slices against a tail
       limit of 2 admit exactly two, and four interleaved packets link in full
     - inding 6, forwarding
   * - bank_stress
     - sixteen VOQs whose placeholders lie in bank 0, fed by every slice,  f heads dequeued
       as soon as announced, and the fabric's bank 0 pointers returned in bursts of 48 or
       more. No lost write and no stale read show as a wrong or empty answer
     - indings 2 and 4, case 1
   * - empty
     - never-used VOQs after reset answer empty with their placeholder,    f twice. A
       drained VOQ answers empty and its next cell is written at the head named. Requests
       swept over four VOQs in every cycle meet cells just admitted and must answer empty
       until the announcement
     - inding 3, case 2
   * - dq_limit
     - requests for one VOQ at the four-cycle limit, then one, two and     f three cycles
       after a request (error, nothing dequeued), four VOQs in turn in every cycle, and
       back-to-back requests
     - inding 11
   * - apb
     - model program: reset values, read and write of every register       m kind, address
       bits 1:0 ignored, pslverr for unmapped addresses and read-only writes, shadows active
       only after COMMIT, an invalid map entry. Then core-domain accesses during a core
       reset end with pslverr while ID and SCRATCH answer
     - inor point on shadows
   * - ecc
     - model program: ECC_INJECT bit 0 corrected and counted, bit 1        m answered with
       the error flag, the VOQ frozen and named in STATUS,   u a second frozen VOQ leaving
       STATUS unchanged, other VOQs served
     - inor point on ncorrectable heads
   * - reset_core
     - core reset alone in mid-traffic with pointers held, an APB access, fi a request and
       releases in the first cycle after it. Held pointers are offered until TRAFFIC_EN and
       must not be taken. Input up to the first ``tlast`` is discarded. A second reset with
       inputs stalled in mid-packet
     - nding 7, case 4
   * - reset_apb
     - APB reset alone at six points of core-register accesses with        A traffic
       running, then an access in the first cycle after. The core and its registers carry on
       and SCRATCH reads 0
     - PB reset rules
   * - reset_min
     - both resets at their minimum length from power-up, each alone and  re both together
       in mid-traffic, a minimum core reset in each core cycle of an APB access to a core
       register, and a minimum APB reset in each APB cycle of one
     - set lengths
   * - ptr_low
     - the fabric holds every dequeued pointer. Admission from the free    c lists alone
       must reach 0.80 cells a cycle (``FIGURE cells_admitted_per_cycle_from_free_lists``),
       then the     o free pointers run out, FREE_COUNT falls to 16 or less and every
       refused packet with linked cells is closed. The pointers then come back at full rate
       while the slices keep sending
     - ase 3, minor point n the reserve, finding 5

5 Running
=========

The bench builds with Verilator (``--binary --timing``) from the design's file
list, the macro models and the clock gate model in ``models/``, with
``tb/aqm_tb_pkg.sv`` and ``tb/aqm_tb.sv`` last, and runs from the project root
so that it finds ``tests/cases``. The four-state simulator of the tool layer
(``tools/``) runs the same files. The bench uses no DPI, writes no
file, overrides no parameter and reaches no signal inside ``dut``.

6 Results
=========

The results table gives the first run of every test on the RTL as of commit ff88637,
with seed 1 in Verilator. Times are wall-clock seconds on one core, about 4 s
for all twelve runs. The four-state simulator gave the same verdicts and the
same first failing observations.

.. list-table::
   :header-rows: 1
   :widths: 12 8 6 8 66

   * - Run
     - Cycles
     - Time
     - Result
     - First failing observation
   * - workload
     - 7,938
     - 0.27
     - fail
     - Cycle 3251, ``cw0``: cell 20 of VOQ 1 left 17 cycles after its last input beat,
       over 16. Otherwise 1.000 cells admitted and 0.905 dequeued a cycle, and one slice's
       VOQs drained at 0.966
   * - trim
     - 5,589
     - 0.12
     - pass
     - none
   * - incast
     - 5,706
     - 0.12
     - pass
     - none
   * - bank_stress
     - 7,502
     - 0.26
     - fail
     - Cycle 3066, ``cw3``: cell latency of 17 cycles, as in workload. Nothing else
   * - empty
     - 4,218
     - 0.09
     - fail
     - Cycle 3362, ``dq_rsp``: the request for VOQ 21 accepted in cycle 3357 was answered
       with the cell at 0x0805, announced only in cycle 3360, where empty was expected.
       Cells are returned to requests accepted up to 3 cycles before their announcement
   * - dq_limit
     - 4,070
     - 0.09
     - pass
     - none
   * - apb
     - 17,768
     - 0.35
     - fail
     - Cycle 2348, ``apb_pslverr``: a read of 0x003 ended with pslverr where ID was
       expected, so address bits 1:0 are not ignored
   * - ecc
     - 4,633
     - 0.09
     - pass
     - none
   * - reset_core
     - 14,314
     - 0.45
     - fail
     - Cycle 3253, ``cw2``: cell latency of 17 cycles, as in workload. Nothing else
   * - reset_apb
     - 7,406
     - 0.25
     - fail
     - Cycle 3119, ``cw0``: cell latency of 17 cycles, as in workload. Nothing else
   * - reset_min
     - 27,024
     - 0.58
     - fail
     - Cycle 3060, ``cw1``: cell latency of 17 cycles, as in workload. Nothing else
   * - ptr_low
     - 39,362
     - 1.29
     - fail
     - Cycle 5686, ``cw3``: cell latency of 17 cycles. At cycle 6310 only 699 cells were
       admitted in 3,000 cycles (0.233 a cycle) with no pointer released, and after 30,000
       more cycles the fabric held 5,530 pointers while FREE_COUNT read 2,325. The
       empty-answer fault of the empty run shows here too

Gate-level runs, coverage and mutants were not run for this plan.
