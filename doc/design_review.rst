..
   ============================================================================
   design_review.rst
   Failing cases found in the architecture and their fixes
   ============================================================================

=========================
Aeolian-AQM Design Review
=========================

1 Scope
=======

The architecture was reviewed before design work by reviewers who had no part
in it, working from the requirements and the architecture alone. They worked
ordinary traffic, the limits, errors and mode changes, and the area, pin,
routing, timing and power budgets through it, and reported only faults that
they could show with a failing case. A second review of the refined interfaces
added five cases. Every fix below is part of the specification. The runs named
in the last column are those of the test plan.

2 Findings
==========

The findings table lists the eleven findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 28 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - WRED refuses the first cell of a six-cell packet. The refusal reaches
       the slice 6 to 9 cycles after the request, when cell 2 (often cell 3)
       is already requested. Cell 2 is no first cell, passes tail-drop and is
       linked, so the fabric carries a packet without its head. A tail-drop in
       mid-packet likewise links a cell behind the end-marker or spends a
       second end-marker.
     - high
     - A3 keeps each slice's packet state and refuses every later cell of a
       refused packet itself, with no check and no end-marker, until the
       slice's next first cell.
     - trim
   * - 2
     - A cell is linked into empty VOQ 20 at a placeholder in bank 1 while
       dequeue reads of other VOQs hold that bank. The cell is announced and
       requested while its descriptor write still waits, and the read returns
       the old word, which passes SEC-DED.
     - high
     - Every bank read is compared with the queued writes and returns the
       newest match.
     - bank_stress, with an assertion that no read returns a word older than
       the youngest queued write to its address
   * - 3
     - After a core reset a VOQ's head is a placeholder whose descriptor was
       never written. A request reads random data, which decodes as valid in
       40 cases of 128, and moves the head to a random pointer. The dequeue
       count then passes the enqueue count, the occupancy wraps to 65,535 and
       the VOQ refuses every cell.
     - high
     - Initialisation writes every descriptor unlinked and every release is
       written unlinked, so a dequeue of a free pointer or placeholder answers
       empty and changes nothing.
     - empty
   * - 4
     - A write queue of eight entries reaches six in cycle c, and the
       registered ready falls in c + 1. Requests accepted up to c still read
       the bank in c + 1 to c + 4 while writes keep arriving, so the queue
       overflows, or a delayed read breaks the four-cycle loop and dequeues
       one cell twice.
     - medium
     - Ten-entry write queues. The registered ready falls when a queue with
       its arriving writes reaches five, which leaves room for the writes
       that come while accepted reads hold the bank. Reads keep priority and
       the queue drains once they have passed.
     - bank_stress, with assertions that no queue overflows and no dequeue
       read is delayed
   * - 5
     - A dequeued pointer was freed at once. Under load it became a
       placeholder 6 cycles after its response, and a new cell's beat 0 reached
       the cell-write port at that slot about 12 cycles after the response, so
       the fabric had 7 cycles to read the old cell, which nothing stated.
     - medium
     - A dequeued pointer belongs to the fabric until it is released on
       ``dq_rel_``.
     - ptr_low, with late releases, and an assertion in every run that no
       cell-write beat targets a pointer between its response and its release
   * - 6
     - First cells to VOQ 7 arrive from three slices in cycles c, c + 1 and
       c + 2. Each reads the stored average before the first write-back lands
       and each overwrites the one before, so the average moves one step
       instead of three.
     - medium
     - The average is forwarded like the counters and updated in A4. The
       specification states which stored average each decision uses.
     - incast
   * - 7
     - A core reset alone hits every port in mid-packet while the APB domain
       stays up. Each slice then sends the rest of its packet as a whole
       packet, judged against profiles that the reset cleared.
     - medium
     - TRAFFIC_EN, cleared by the core reset, keeps ``tready`` low until
       software sets it, and each slice discards input up to the first
       ``tlast``.
     - reset_core
   * - 8
     - The valid flop of the cell-write stage was behind the clock gate that
       it enabled, so it never captured the 0 after a last beat and the port
       repeated its last write, possibly to a reused pointer. At power-up the
       gate stayed closed through the synchronous reset and valid was unknown.
     - medium
     - Valid on the free-running clock, and every clock-gate enable forced on
       during reset.
     - every run checks that ``cw<n>_valid`` falls after each cell, and the
       four-state reset simulation
   * - 9
     - ``cw2`` and ``cw3`` could not turn east below ``u_admit``. Their 1,056
       wires need 67.6 um of M6, the channel there has 62 tracks, and turning
       both across ``u_slice1`` would fill 94% of its 1,125 tracks before the
       power via stacks.
     - high
     - ``cw2`` turns over ``u_slice1`` and ``cw3`` over ``u_slice0``, 47% of
       M6 each. M7 over ``u_slice0`` carries 1,056 of 1,797 tracks.
     - global route of the first placed top, with its congestion map
   * - 10
     - The SRAMs give 66.8 mW over 0.072 mm2 and the flip-flops about 23 mW,
       about 1.25 W/mm2 before the tree and logic. One feed point a bump at a
       50 um pitch reads about 2.1% here, over the top's 2%.
     - high
     - Each bump is modelled as the M9 straps under a 16 um pad at a 50 um
       pitch, which reads about 1.0%.
     - first full pass: IR check of the top with these sources and the
       workload's power
   * - 11
     - With the banks in R0 the read data leaves at y 16 to 84, and the next
       pointer reaches ``u_admit`` at 590 to 660 ps against a 565 ps share.
       With registered ports the loop takes six cycles, and a request in the
       fourth cycle dequeues one descriptor twice.
     - medium
     - Banks in MX and R180, decode beside the read-data pins, and the head
       pointer sent unregistered from the SRAM of ``u_admit``, so the loop
       closes in E0 to E3. The next-pointer port gives the top 85% of the
       period, because the east bank's path still needs about 610 ps.
     - dq_limit, and placed timing of the loop paths

3 Minor Points
==============

The minor points of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 48 8 28 16

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Whether end-markers count in the enqueue and dequeue counts was not
       stated. If one side counts them and the other does not, each trimmed
       packet moves the occupancy by one for good.
     - low
     - Both counts include end-markers.
     - trim
   * - The pin count of a packet port was not given, so the west edge could
       not be checked.
     - low
     - 589 pins a port, 2,356 in all.
     - floorplan check of pin sides
   * - The free-pointer reserve left out the pointers taken in A1 to A3 after
       the count was read, so a packet could find no pointer for its
       end-marker.
     - low
     - Data cells are refused while eight or fewer pointers are free.
     - ptr_low
   * - A profile written during traffic could be used half-written.
     - low
     - Shadow registers made active by one COMMIT write.
     - apb
   * - An uncorrectable head descriptor has no trustworthy next pointer, so
       moving the head on would lose the rest of the VOQ.
     - low
     - The VOQ answers every request with the error flag until a core reset,
       and STATUS keeps its number.
     - ecc
   * - Refilling the pointer queue from the bank with the shortest write queue
       lets one bank supply most pointers and the reads and releases that
       follow them.
     - low
     - The pointer queue refills from the banks in turn.
     - workload, bank_stress

4 Second Review
===============

The second review worked the refined interfaces through and found the five
cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 28 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Releases had no back-pressure. When links and releases both fall on
       one bank while dequeue reads hold it, its write queue overflows
       whatever its depth.
     - high
     - ``dq_rel_ready`` falls with ``dq_req_ready`` while a write queue is at
       its threshold, and the depth covers links, releases and the reads still
       in flight.
     - bank_stress
   * - 2
     - A link entered the bank's write queue at the decision. A request for
       the VOQ right after the cell before it was dequeued received the new
       cell's pointer before its last beat had reached the packet buffer, and
       the fabric read a partly written slot.
     - high
     - Links pass a fixed delay line and enter the write queue together with
       the announcement, after the cell's last beat has left its pins.
     - empty, with a request timed to meet a cell just admitted
   * - 3
     - A refusal after linked cells needs a pointer for its end-marker. With
       the pointer queue empty the slot had none, so the packet could not be
       closed and stayed open in its VOQ.
     - high
     - Each slice owns one reserved end-marker pointer. A data cell is refused
       without a slot pointer or while pointers are low, and a first cell
       while its slice's reserve is in use.
     - ptr_low
   * - 4
     - After a core reset the fabric still holds pointers from before and
       releases them. Initialisation has already freed every pointer, so a
       late release puts one pointer in two places and two cells share a slot.
     - high
     - ``dq_rel_ready`` stays 0 after a core reset until TRAFFIC_EN is set,
       and software sets it only after the fabric side has returned or
       discarded every pointer from before the reset.
     - reset_core
   * - 5
     - Filling the pointer queue from the banks in strict turn gives each of
       the four slots the same bank in every round, so each slice's cells, and
       the reads and releases that follow them, load one bank.
     - medium
     - The starting bank advances by one after every four pointers.
     - workload, in its phase that drains one slice's VOQs alone

5 Third Review
==============

The top's floorplan was changed after it failed to route: the descriptor
banks were paired face to face with a box for the logic that serves all
four banks between the pairs, the channels beside ``u_admit`` were widened
to 11.9 um, the column above the elbow was closed to cells, and the
admission partition's configuration pins moved to its north edge and its
top-facing pins below the notch (specification, section 8). One reviewer
who had no part in the change worked it from the requirements, the first
architecture and the changed specification, with the builds of the change
at global route, and found the six cases below. Outline, die areas,
channel widths, slice orientation, pin edges and layers, the configuration
bus's crossing into the core clock, the power grid under the M7 wires and
the tracks of the bank channels and the central box were worked through
without a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 28 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The dequeue loop's next pointer misses setup at SS by 234 ps on
       global routes: the pick register, the ten-entry select and the
       decoder of each controller were spread over 80 um of a 5.5 um strip,
       and the select of the four banks' next pointers was placed 70 to
       100 um from ``u_admit``'s pins, about 430 um of wire against the
       plan's 122 um.
     - high
     - Each controller, its decoder included, has one box along its bank's
       whole pin edge, and a cell at a partition's pin or split evenly
       between groups stays out of every group, so the select stands beside
       ``u_admit``.
     - top's route gate, runs ``top_bank_boxes`` and
       ``top_routed_floorplan`` (E0 -35.6 ps, E1 -9.5 ps on the flow's
       extraction)
   * - 2
     - The notch corner still overflows by 24 tracks, mostly with bits of
       ``cw2`` and ``cw3`` that leave M7 over ``u_admit``, so the route gate
       stops.
     - medium
     - Bus repeaters stand in two lines per channel, the router's capacity
       cut stops short of the partitions' edges, and the route gate passes
       up to 30 tracks that detailed routing takes. The remaining 20 tracks
       lie on one row at the notch's line. Moving the admission partition's
       scan and clock pins to its north edge was not done. Later, M7 above
       ``u_admit`` kept 95% of its tracks and M6 in both channels beside it
       took a region adjustment of 0.4, which sent ``cw2``'s turn over
       ``u_slice1`` and left 19 tracks on seven edges at the notch's corner;
       the bits that detailed routing still leads round get repeaters by the
       top's ECO step.
     - top's route gate, runs ``top_routed_floorplan`` (open: 20 tracks) and
       ``top_s6_turn`` (closed: 19 tracks, gate passed)
   * - 3
     - The admission partition on its new pins misses setup at SS by
       20.5 ps on ``dq_voq[5]`` (38 endpoints), after passing its whole run
       on the old pins.
     - medium
     - The partition's ECO step reads timing as sign-off does and gives the
       input paths' delay cells and capture registers faster threshold
       voltages within the hold margin. A minimum input delay, which the
       review proposed, was not taken, because budget version 2 is the last.
     - whole run ``so_admit_signoff_reading`` (setup +1.2 ps, hold +5.7 ps)
   * - 4
     - The ports of slices 2 and 3 move 7.8 um north with the wider channels,
       and the integration notes still gave the old spans.
     - medium
     - The integration notes give the spans of the routed top.
     - ``make handoff`` (hand-off ``handoff_s6`` on ``top_s6_repeat``),
       whose ``<level>.pins.txt`` gave the span table
   * - 5
     - The top's last scan chain ends with a 508 um hop from the south
       strip's east end to the north strip, through the notch corner.
     - low
     - Open. Shift timing at 10 ns is not at risk, and the chain order was
       not changed.
     - scan shift simulation (``make scan-shift-all`` passes on
       ``top_s6_repeat``)
   * - 6
     - Statements of the changed sections that their own figures contradict:
       M7 over ``u_slice2`` also carries ``cw3``, the M7 tracks over
       ``u_admit`` leave out its straps (63% rather than 59% loaded), not
       every bus bit turns over its slice, E0's margin leaves out the banks'
       early clock, and two wire rates are used.
     - low
     - Corrected in the specification's section 8 from the routed top. The
       track table names ``cw3`` over ``u_slice2``, takes the 146 tracks of
       ``u_admit``'s 22 M7 straps off (64% planned, 55% routed) and gives
       each span's routed load. A turn table counts where the bits turn.
       E0's margin takes off the banks' clock, 53.9 to 59.5 ps early, and
       the loop table gives both wire rates beside the routed E0 and E1
       slacks.
     - specification section 8, figures of run ``top_s6_repeat``: its
       routed DEF, its final stage's clock report, and its DEF and SPEF
       read by OpenROAD's timer at SS (E0 +54.5 ps, E1 +96.7 ps)
