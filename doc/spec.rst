..
   ============================================================================
   spec.rst
   Aeolian-AQM cell admission subsystem specification
   ============================================================================

=========================
Aeolian-AQM Specification
=========================

1 Design
========

Aeolian-AQM is the fabric-bound cell admission and trimming subsystem of a
line-card ingress chip. One instance serves four 400G ports, and the chip
carries two instances. Each port slice takes packets on a 512-bit AXI4-Stream,
cuts them into 256-byte fabric cells and holds each cell until the admission
partition decides on it. Admitted cells are written to the packet buffer below
the subsystem and linked into one of 256 virtual output queues (VOQs), from
which the fabric scheduler dequeues them through the dequeue port. A refused
cell trims its packet. The design is implemented in ASAP7 at 1.0625 GHz with
about 113,000 placed cells and 41 SRAM macros.

The subsystem admits one cell and dequeues one cell in every cycle, and any one
VOQ is dequeued at most every fourth cycle. Four ports of long packets need
4 x 400 Gb/s / (240 x 8 bit) = 833 M cells/s, which is 0.784 cells a cycle, so
the workload must show at least 0.80 cells a cycle on both sides. Each slice
owns one admission slot in four cycles, which gives it 0.25 cells a cycle
against the 0.196 that its port needs.

The ports, registers and every observable rule are given in the Aeolian-AQM
Interface Specification. This document gives the structure behind them.

2 Levels and Partitions
=======================

The design has three sign-off levels, each with its own limits file of the same
name. The level table below gives the planned sizes, the sizes that synthesis
at 941 ps gave on the frozen RTL, and the cells limit of each limits file.

========== ============= ============================ ============= =========== =========== ========
Level      Module        Instances                    Planned cells At freeze   Cells limit Layers
========== ============= ============================ ============= =========== =========== ========
top        ``aqm_top``   one                          14,000 own    21,448 own  28,000      M1 to M7
port slice ``aqm_slice`` ``u_slice0`` to ``u_slice3`` 20,000        11,466      40,000      M1 to M5
admission  ``aqm_admit`` ``u_admit``                  19,000        18,599      38,000      M1 to M6
========== ============= ============================ ============= =========== =========== ========

The cells limit is a ceiling at twice each level's planned size, because
synthesis settings alone move the count by half. Sign-off's size check allows
1.5 times the limit. The admission figure at freeze is at ``DROP_PROFILES`` =
9.

M8 and M9 carry power only. The four slices are placed from one abstract in R0,
with one constraint set and no per-instance exception. The parameter that moves
size most is ``DROP_PROFILES`` in ``aqm_admit`` (planned 8, accepted 4 to 12).
It is set once in the module and never overridden. The first synthesis at
941 ps gave ``aqm_admit`` 14,072 cells at 4 profiles, 17,703 at 8, 18,604 at 9
and 21,332 at 12, so it is 9, the nearest to the planned 19,000.

3 Clocks and Resets
===================

3.1 Clocks
----------

Two clocks are used. They are asynchronous to each other.

============ ======== ========= ===========================================
Clock        Domain   Period    Source and use
============ ======== ========= ===========================================
``clk``      core     941 ps    53.125 GBd lane rate / 50, every partition
``apb_clk``  APB      10 ns     register block in the top only
============ ======== ========= ===========================================

Clock uncertainty is 30 ps for setup and 8 ps for hold. Timing is signed off at
SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. The two domains meet only
in the APB block, through a four-phase request and acknowledge handshake whose
signals pass ``aqm_sync`` two-stage synchronisers.

3.2 Resets
----------

Both resets are active low and asynchronous at the pins. Each enters a two-
stage synchroniser in its own domain. The synchronised core reset is registered
once more in the top and fed to every partition as ``rst_n``, and each
partition registers it once at its input before its own reset tree. The top's
own logic takes two registers after the synchroniser, so it leaves reset on the
same edge as the partitions. The synchronisers assert and release the reset
alike, so a reset acts only while its clock runs. Every flip-flop has a
synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous
reset. Wide data registers have no reset and are qualified by valid bits that
do. A clock gate's enable is forced on while its local reset is asserted,
because a closed gate would block the synchronous reset.

The minimum lengths are set by the synchronisers and by the one handshake that
crosses the domains. The reset table gives them.

============= ========== ==================== ==================================
Reset         Domain     Minimum low time     Clears
============= ========== ==================== ==================================
``rst_n``     core       8 ``clk`` cycles     slices, admission, top core logic,
                                              profiles, map, TRAFFIC_EN, counters
``apb_rst_n`` APB        4 ``apb_clk`` cycles APB side of the register block,
                                              SCRATCH, core side of the
                                              handshake
============= ========== ==================== ==================================

Every reset is synchronous and every clock gate is forced open in the cycle in
which its reset arrives, so one edge in reset clears every register. A pulse at
the pin must span two rising edges to be caught, because the first may be lost
to metastability in the first synchroniser stage. The synchronisers themselves
have no reset, and a stale value in them does no harm. The core side of the
register handshake takes a request only after it has seen the request low, and
the APB side raises a request only after it has seen the response low. The APB
reset also reaches the core domain through two synchronisers, one from the pin
and one from the APB side's synchronised reset. Together they hold the core
side of the handshake idle from the second ``clk`` edge after ``apb_rst_n``
falls until the APB side has left reset, so the core side never samples a
request that the APB reset has not yet cleared. The core's registers and
counters are not affected. The
initialisation after a core reset lasts over 2,000 cycles, about 190
``apb_clk`` periods, so the APB side always sees the core leave the ready state
and ends a waiting access with ``pslverr``, however short the core reset was.
The minimum lengths of eight and four cycles therefore leave six and two edges
of margin over the two that a reset needs.

3.3 Initialisation
------------------

After a core reset ``aqm_admit`` writes the VOQ state (128 cycles) and the top
writes every descriptor as unlinked while it builds each bank's free list
(2,048 cycles, one word a cycle into each bank's write queue, the four banks in
parallel). At the ports of ``aqm_admit``, ``init_done`` rises at the 129th
rising edge of ``clk`` at which ``rst_n`` is high, and no slice request or
dequeue may reach it before then. ``core_ready`` is registered from both done
flags. Its exact timing is given in the Interface Specification, section 2.3.
Until it rises no port accepts a transfer and no output is valid. The profiles,
the VOQ map, TRAFFIC_EN and every counter are cleared, so software must write
the profiles and set TRAFFIC_EN again before traffic resumes.

4 Modes and Scan
================

Two modes are signed off. The mode table lists them.

===== =========== ======= =========== ===============================
Mode  ``scan_en`` ``clk`` ``apb_clk`` Outside share at the top's pins
===== =========== ======= =========== ===============================
func  0           941 ps  10 ns       section 9
shift 1           10 ns   10 ns       30% of the period
===== =========== ======= =========== ===============================

In shift both clocks run from their own pins. Scan is full scan with one clock
domain per chain, so no lock-up latch is needed. The chains are stitched by the
flow by location after the first global placement. The RTL carries the scan
ports with inputs unused and outputs tied low. The chain table gives the eight
chains of ``aqm_top``.

========== ============================= ==========
Chain      Partition                     Domain
========== ============================= ==========
0 to 3     ``u_slice0`` to ``u_slice3``  core
4 and 5    ``u_admit``                   core
6          top logic                     core
7          top logic                     APB
========== ============================= ==========

No chain ends on the first stage of a synchroniser. Clock gates are ASAP7
integrated clock gates behind ``aqm_clock_gate``, with the test enable tied to
``scan_en``. Because the ASAP7 scan flip-flop has only an inverted output, a
chain may invert its data at each such stage.

5 Memories
==========

All 41 SRAMs are ASAP7 platform macros behind the wrappers ``aqm_ram_64x64``,
``aqm_ram_128x64`` and ``aqm_ram_2048x39``. The memory table gives their use.

===================== ====================== ====== =======================================
Use                   Macro                  Count  Organisation
===================== ====================== ====== =======================================
slice holding buffer  ``fakeregfile_64x64``  32     8 per slice, one 64-bit lane each,
                                                    64 beats or 16 cells
VOQ tail state        ``fakeregfile_128x64`` 2      even and odd VOQ: tail pointer 13,
                                                    enqueue count 16, WRED average 16
VOQ head state        ``fakeregfile_128x64`` 2      even and odd VOQ: head pointer 13,
                                                    dequeue count 16
dequeue-count copy    ``fakeregfile_64x64``  1      masked, word VOQ[7:2], 16-bit field
                                                    VOQ[1:0]
descriptor banks      ``fakeram7_2048x39``   4      one word per pointer, section 6.5
===================== ====================== ====== =======================================

VOQ v lives in the SRAM of parity v[0] at address v[7:1]. A tail-state word
holds the tail pointer in bits 12:0, the enqueue count in 28:13 and the WRED
average in 44:29, and a head-state word the head pointer in 12:0 and the
dequeue count in 28:13. The frozen flags of the 256 VOQs are flip-flops,
because the error answer leaves registered in E0, before the head word arrives.
The register files are two-port with both clocks on ``clk``, and read data is
valid in the cycle after the read and held until the next read. A read and a
write of one address on the same edge are legal, and the read returns the old
word. The descriptor banks are single-port with one access a cycle. A write
replaces the word and leaves the read data unchanged.

The platform's behavioural models of the register files have the wrong ports,
so the project keeps its own models in ``models/``. They start with random
contents. Every SRAM view is typical-only, so figures that rest on them are
estimates. The constraints of every level derate its macros by 10% each way,
and those of the top derate every SRAM of the design, so that flat timing and
chip integration read the partitions' register files as the partitions' own
runs do. Clock-to-data is 218 ps (240 ps derated) and input setup and hold are
50 ps.

A pointer is 13 bits, with the bank in bits 12:11 and the index in bits 10:0.
A pointer is also the cell's slot in the packet buffer.

6 Units and Pipelines
=====================

6.1 Port Slice
--------------

``aqm_slice`` contains an input stage, a cutter, a CRC-32 unit, the holding
buffer, the admission requester and the cell-write stage. A cell carries a
16-byte header and 240 payload bytes, so the payload of each cell starts one
16-byte lane earlier in the input beat than that of the cell before. The
cutter rotates the lanes by 0 to 3 and keeps one beat of carry. The CRC-32
covers the 240-byte payload field with the pad bytes at zero and is stored in
the header. SRAMs 0 and 1 hold the header lane, so they skip their beat-0
write and take the header in the cycle after beat 3, which is always a beat 0
or an idle cycle of the buffer.

The requester issues one request per cell in cell order. An admitted cell is
read from the buffer and sent as four consecutive beats, with the pointer from
the reply as the address. A refused cell's slot is freed with no output. The
slice obeys every reply. The slice cycle table gives its fixed timing, with
cycle r the cycle in which the reply is at the slice's input.

=============================== ===========================================
Cycle                           Event
=============================== ===========================================
last beat + 1                   request register set (+ 5 for the second of
                                two cells closed by one beat)
r                               reply at the slice input, registered there
r + 3                           beat 0 leaves the slice's ``cw`` port
r + 4 to r + 6                  beats 1 to 3
r + 4 to r + 7                  beats 0 to 3 at the top's ``cw<n>_`` pins
=============================== ===========================================

Fifteen input beats fill four cells, so the cutter writes one cell beat in
every fifteen that takes no input, and after ``tlast`` it writes the pad of
the last cell. The input stage holds ``tready`` low for those cycles, so every
accepted beat reaches the cutter in the next cycle and no cell waits behind
earlier beats. ``tready`` also falls when the input stage's skid register is
full, which happens while the holding buffer has no free slot. An accepted beat
is never dropped. Requests of one slice are at least four cycles apart, which
is the slot period.

6.2 Admission Partition
-----------------------

``aqm_admit`` serves the slices in fixed slots. A free-running two-bit counter
started by the reset gives the slot, and slot s serves slice s, so a request
waits at most three cycles and no slice contends with another. At the ports of
``aqm_admit`` a slice request is a one-cycle ``req_valid`` per cell, and each
slice has a two-entry input queue. The admission table follows one cell X that
enters A1 in cycle t.

====== ====== ===============================================================
Stage  Cycle  Work
====== ====== ===============================================================
A1     t      request register, tail-state and dequeue-count-copy reads,
              VOQ map lookup, one pointer taken from the pointer buffer
A2     t + 1  SRAM data, occupancy (enqueue count minus dequeue count), WRED
A3     t + 2  forwarding, decision, 16-bit increment, reply and link registers
A4     t + 3  WRED average update, tail-state write
====== ====== ===============================================================

The reply and the link write leave registered from A3 and are at the ports in
cycle t + 3. The latency table shows that a decision reaches its slice within
the 14 cycles allowed after the cell's last beat. The figures were measured on
the RTL over all four slot phases.

====================================================== ========
Step                                                   Cycles
====================================================== ========
last beat accepted to request register in the slice    1
slice to admission, registered at the admission input  1
wait for the slot                                      0 to 3
A1 to A3                                               3
reply register and wire to the slice, registered there 2
worst case for a cell                                  10 of 14
second of two cells that one ``tlast`` beat closes     14 of 14
====================================================== ========

The second of two cells closed by one beat has its cell beats written in the
four cycles after those of the first, and its request follows the first by the
four-cycle request spacing. It therefore takes exactly the 14 cycles allowed,
with no margin. Any other cell completed less than four cycles after the one
before it also waits for the request spacing and is decided within 14, and a
cell that does not wait is decided within 10.

A VOQ's counters updated by one cell are seen by that VOQ's next cell in the
following cycle. Every stored field of the tail state that X reads is forwarded
from every older cell that is not yet written, that is from the cells in A2, A3
and A4 when X is in A1. A2 takes the tail pointer and count from the cell in A4
or from the one written on the edge of the read. A3 then compares the VOQ with
the cell one ahead, selects its state and increments the 16-bit count in one
cycle, with both occupancies and both tail-drop compares formed before the
select. The WRED product is formed in A2 as average x slope against
min_th x slope + lfsr, which needs no subtraction first, and no cell is
refused there while lfsr is 65535, which gives the cap of the Interface
Specification, section 8.3. The WRED decision
of a first cell uses the average as read in A1, which holds the updates of
every first cell that entered A1 at least four cycles before X. The average
update in A4 uses the fully forwarded average, so no update is lost when first
cells of one VOQ arrive back to back. The occupancy uses the dequeue count as
read from the copy in A1, so dequeues still in flight are not counted.

WRED runs on a packet's first cell and tail-drop on every data cell, against
the profile that the VOQ map gives. A1 also reads the frozen flag of the cell's
VOQ (section 6.3) and registers it into A2, and A3 refuses a cell whose flag is
set exactly as it refuses one whose profile number is ``DROP_PROFILES`` or
more, so its packet is trimmed like any other. A3 keeps each slice's packet
state (open, any cell linked, refused). A slice's next requests are already in
flight when a refusal reaches it, so A3 refuses every later cell of a refused
packet itself, with no drop check and no further end-marker, until that slice's
next first cell. The rules are given in full in the Interface Specification,
section 8.

The top pushes free pointers into a six-entry pointer buffer and gets a credit
back for each one taken. Every slot takes one pointer in A1, whether the cell
needs it or not. Each slice also keeps one reserved end-marker pointer. An
unused slot pointer fills its slice's empty reserve, else it returns to the top
through the link delay line onto its bank's free list. A slot with no request
tops up its slice's empty reserve from the buffer.

The configuration bus from the top's register block reaches the map, the
profiles, WRED_SHIFT and the admission counters. ``cfg_ack`` follows
``cfg_valid`` by exactly two cycles, with ``cfg_hit`` set when the address is a
register of ``aqm_admit`` that allows the access. A COMMIT copies the map one
cycle after its decode, the profiles one cycle later and the shift three cycles
after that, which are the stages at which a cell reads each of them.

6.3 Dequeue Loop
----------------

The dequeue side of ``aqm_admit`` and the bank controllers form a four-cycle
loop. The loop table gives each step, counted from cycle c in which the request
is accepted at the ``dq_`` pins.

====== ======= ================================================================
Step   Cycle   Work
====== ======= ================================================================
       c       request accepted by the top and registered
E-1    c + 2   admission input register, head SRAM read, too-soon check
E0     c + 3   head from the SRAM, forwarded from E3, sent unregistered to the
               bank as ``hd_ptr``, compared with the queued writes, read
               address and match registered
E1     c + 4   bank read, matched queued word selected, SEC-DED decode beside
               the bank's read-data pins
E2     c + 5   next pointer registered at the admission input, decoded
               descriptor registered for the response
E3     c + 6   new head and dequeue count written and forwarded, response at
               the ``dq_rsp_`` pins
====== ======= ================================================================

A request for the same VOQ accepted in c + 4 reads the head in its E0 in
c + 7 through the forward from E3. A request accepted in c + 1 to c + 3 finds
the first request in E0 to E2 and is answered with the error flag and no
dequeue. Requests answered with the error flag count in this check too. A
free pointer and a placeholder always read unlinked, so a dequeue that finds
an unlinked head answers empty and changes nothing. At the ports of
``aqm_admit``, ``hd_*`` follow ``dq_valid`` by two cycles, and the top answers
a head sent without ``hd_error`` with ``nx_*`` three cycles after
``dq_valid``.

An uncorrectable head sets the frozen flag of its VOQ at the end of E3, so the
flag reads 1 from c + 7, the cycle after the error response is at the pins. A
cell whose A1 falls in c + 7 or later is refused, and one in A1 before it is
decided by the usual rules. A cell's last beat reaches the cutter one cycle
after it is accepted, the request register and the slot queue take one cycle
each, and A1 takes the cell from its slot one cycle later, so a cell enters A1
at least four cycles after its last beat is accepted. Every cell of the VOQ
whose last beat is accepted in c + 3 or later is therefore refused. Cells of
the VOQ admitted before the freeze stay linked until a core reset.

6.4 Top
-------

The top contains four descriptor bank controllers, the free lists, the pointer
queue, the dequeue port, the APB block, the reset synchronisers and the
south-edge cell-write stage.

Each bank controller owns one bank with a SEC-DED encoder and decoder and a
ten-entry write queue. Two write lanes feed the queues. Lane A carries link
writes and the unused pointers that return onto a free list, lane B releases
and initialisation, and each gives at most one write a cycle. Only the newest queued write of an
index is live, so a read matches at most one entry. The read index is
compared with the live entries in the cycle in which the read is issued, and
the match is registered with the address. In the next cycle a match replaces
the bank's read data with the queued word, which a live entry still holds, so
a read never overtakes a write. A write that arrives in the cycle in which the
read is issued is not yet queued and is not seen by it. Queued words are kept without their
injected bit flips, which are stored beside them, so a forwarded word needs no
decode. The dequeue read has priority, refill reads
come next and writes drain otherwise.

Each bank registers its decoded response fields and its corrected and
uncorrectable flags in E2, and the dequeue port picks the bank after that
register. The next pointer and the linked bit for the loop are corrected in
E1 from the three syndrome bits of each data bit's column alone. That equals
the full correction for every correctable word, and an uncorrectable word is
answered with the error flag, whose next pointer the admission partition
ignores.

``dq_req_ready`` and ``dq_rel_ready`` are registered and fall in the cycle
after any queue, counting the writes that arrive in that cycle, reaches five.
A queue then holds at most four older writes and the two arriving ones, and
while the dequeue reads already accepted hold the bank for up to four more
cycles, at most four further writes arrive, so ten entries never overflow. A
refill read is issued only while fewer than three writes are queued, which
keeps it out of that window.

Link writes and returns from ``aqm_admit`` pass a seven-stage delay line. A
link at the top's port in cycle d + 1 (d is A3) enters lane A in cycle d + 8,
together with its announcement, which is on the ``dq_enq_`` pins in cycle
d + 9. The cell's last beat is on the ``cw`` pins in d + 8, so a cell can be
dequeued only after its data has left.

The pointer queue holds eight pointers. A release takes a free place first,
and refills take what room is left, at most one a cycle. Each bank holds up
to two pointers taken ahead from its free list. A bank reads the head of its
list while a place is free for the pointer and fewer than three writes are
queued, with one read in flight, and it reads the next head from the
registered next pointer in the cycle the read completes, so one bank can give
a pointer every second cycle. A push onto the list while a read is in flight
cancels that read. The queue takes the held pointers in turn from a starting
bank that advances by one after every four pointers, so that no slot is tied
to one bank, and a bank that holds none is passed over in the same cycle. The
first turn after a core reset starts at bank 0. A bank's two held pointers
leave in no fixed order. The queue pushes pointers to ``aqm_admit`` while it
holds credits for the six-entry pointer buffer there.
``ptr_low`` is set while eight or fewer pointers are free in all.

A return joins its bank's pointers held ahead when there is room, and goes
from there to the pointer queue without a head read. Only a return that goes
onto its list is written, with the link to the old head. A return held ahead
is on no list, and its descriptor still holds the unlinked word written when
it was last freed, so pointers can circle from the pointer buffer of
``aqm_admit`` through refused slots and the delay line back to the buffer
without a bank write.

``dq_req_ready`` stays low for at most 327 cycles in a row. Let t be the
first cycle in which a queue, with the writes arriving, holds five or more.
Requests accepted up to t read their banks up to t + 3, and releases accepted
up to t are written in t + 1. After that a bank sees no dequeue read, release
or initialisation write, and a refill read only while fewer than three writes
are queued. From t + 4 on, a queue of four or more entries loses one in every
cycle in which lane A brings it nothing and never grows, and a queue of three
or fewer stays there. A queue holds at most ten entries at t + 4, so it stays
at five or more without a lane A write for at most six cycles, and in every
other cycle of the run lane A writes into a queue of four or more. Such a bank
reads no head of its free list up to that write. Each of its lane A writes
therefore spends something that existed at t + 4: a link already decided, a
VOQ tail, or a free pointer that was off the lists. Such a pointer is written
at most once in the run, either when a later link writes it as a tail or when
it returns onto its list. The table gives the terms.

====================================================== ======
Term                                                   Cycles
====================================================== ======
Dequeue reads accepted up to t, cycles t to t + 3      4
Cycles at five or more without a write, four banks     24
Links decided before t + 4                             8
VOQ tails at t + 4                                     256
Pointer queue                                          8
Pointers held ahead or being read, four banks          8
Pointers in ``aqm_admit`` and on their way back        19
Total                                                  327
====================================================== ======

The 19 pointers of ``aqm_admit`` are the six that its credits allow between
the pointer queue and A2, one in A3, the four slice reserves and eight on the
way back from d + 1 to the delay line's output in d + 8. The run is that long
only while links reach one bank in nearly every cycle. A stream of refused
cells alone writes a bank only for the returns that go onto its list, which
use up pointers of the last three terms.

The cell-write stage registers each slice's 528-bit bus once next to its pins
on the south edge. Its data and address flops are behind a clock gate enabled
by the incoming valid, and the valid flop is on the free-running clock, so the
0 after a last beat is always captured.

The APB block runs on ``apb_clk`` and reaches the core-side register block
through the four-phase handshake. An access to a core-domain register while the
synchronised ``core_ready`` is 0, or that loses it while waiting, ends with
``pslverr``. After a core reset the core side takes a request only after it
has seen the request low. CTRL, DEQ_COUNT, CORR_COUNT and FREE_COUNT are kept
in the core side of the block, and every other core-domain address but
ECC_INJECT goes over the configuration bus to ``aqm_admit``. ``aqm_admit``
answers STATUS with ``init_done`` in bit 0, its uncorrectable flag in bit 1 and
the frozen VOQ in bits 15:8, and the top ORs its core-ready and uncorrectable
bits into bits 0 and 1.

A write to ECC_INJECT acts in the core side in cycle w and is registered
towards the descriptor writer, which holds the armed bits until a link takes
them, and a read of the register returns the armed bits. The descriptor writer
picks the link at the delay line's second-last stage, which a link reaches in
d + 7, so the first link there from w + 1 on takes the injection and enters
lane A one cycle later. That link may have been decided in A3 as early as
w - 6.

6.5 Descriptor Format
---------------------

A descriptor is a (39,32) SEC-DED codeword of a 32-bit data word. The
descriptor table gives the data fields.

========== ======== =====================================================
Bits       Field    Meaning
========== ======== =====================================================
12:0       next     next pointer, or the next free pointer on a free list
13         zero     always 0
14         eop      end of packet
15         trim     end-marker of a trimmed packet
23:16      bytes    payload bytes, 1 to 240, 0 for an end-marker
25:24      slice    source slice
30:26      spare    always 0
31         linked   1 once the pointer holds a cell or end-marker
========== ======== =====================================================

The codeword is {check[6:0], data[31:0]}, so check bit ck is codeword bit
32 + k. The code is a Hsiao (39,32) code. Every data bit enters exactly three
check equations, and each check bit is the XOR of the data bits in its mask, as
the check table gives.

========= ========== =================================================================
Check bit Mask       Data bits
========= ========== =================================================================
c0        0x00003FFF d0 to d13
c1        0x00FFC00F d0 to d3, d14 to d23
c2        0x1F03C0F1 d0, d4 to d7, d14 to d17, d24 to d28
c3        0xE31C4712 d1, d4, d8 to d10, d14, d18 to d20, d24, d25, d29 to d31
c4        0x6D649924 d2, d5, d8, d11, d12, d15, d18, d21, d22, d24, d26, d27, d29, d30
c5        0xB6A92A40 d6, d9, d11, d13, d16, d19, d21, d23, d25, d26, d28, d29, d31
c6        0xD8D23488 d3, d7, d10, d12, d13, d17, d20, d22, d23, d27, d28, d30, d31
========= ========== =================================================================

The syndrome is the recomputed check XOR the stored one. A zero syndrome is
clean. A syndrome with one bit set is a check-bit error, the column of a data
bit flips that bit, and both are corrected and counted. Any other syndrome is
uncorrectable. A free descriptor and a placeholder are unlinked, with next[11]
marking the last pointer of a free list and next[10:0] the index of the next
free pointer in the same bank. An initial placeholder's word is all zero, which
is a valid codeword.

7 Queues, Free Lists and Trimming
=================================

Each VOQ always holds one placeholder descriptor at its tail. A linked cell is
written to the packet buffer at the placeholder's address, its descriptor is
written with a newly taken pointer as next, and that pointer becomes the new
placeholder. End-markers count in the enqueue and dequeue counts like cells.
The initial placeholder of VOQ v is index v[7:2] in bank v[1:0], so indices 0
to 63 of each bank are the initial placeholders and indices 64 to 2047 start on
the bank's free list, which gives them in rising order.

Each bank has its own free list, linked last in, first out through the next
field. A pointer released on ``dq_rel_`` is written unlinked and goes to the
pointer queue when it has room, else onto its bank's list. A cell costs three
bank operations (a link write, a dequeue read and a release write), so a bank
is busy about three cycles in four at full rate. A dequeued pointer belongs to
the fabric side until it comes back on ``dq_rel_``, so its buffer slot is never
rewritten before the fabric has read it.

A refused cell trims its packet. If earlier cells of the packet are linked, a
pointer closes the packet as an end-marker with trim and end of packet set.
Otherwise nothing is written, and the slot's pointer fills the slice's
reserve or goes back to its bank, where it joins the pointers held ahead if
there is room and the free list otherwise. Each slice owns
one reserved end-marker pointer, so an end-marker can always be written. Data
cells are refused while eight or fewer free pointers remain, which covers the
reserves and the pointers still in A1 to A3 when the count is read.

8 Floorplan
===========

8.1 Outline and Areas
---------------------

The top is an L whose bounding box is 1.6 times as tall as it is wide, with the
northeast quarter notched out for the fabric-side PCS. Utilization is
standard-cell plus macro area over core area. A partition counts its own cells
and SRAMs, and the top counts every cell and SRAM of the design over the L
without the notch. The first floorplan rests on 0.13 um2 a cell and the macro
outlines of the platform LEFs (64x64 8.36 x 28.0 um, 128x64 8.36 x 33.6 um,
2048x39 20.33 x 166.6 um). It is redrawn from the first synthesis and fixed at
RTL freeze.

The area table derives each outline from its starting utilization.

=============== ======= ========= =========== ========= ============== =========== ======
Level           Cells   Cell area SRAMs       SRAM area Needed at      Outline     Util.
                        (um2)                 (um2)     target (um2)   (um2)
=============== ======= ========= =========== ========= ============== =========== ======
slice           20,000  2,600     8 x 64x64   1,873     8,283 at 54%   115 x 72    54.0%
                                                                       = 8,280
admission       19,000  2,470     4 x 128x64, 1,358     7,361 at 52%   115 x 66    50.4%
                                  1 x 64x64                            = 7,590
top, all cells  113,000 14,690    41          22,396    71,319 at 52%  L = 72,030  51.5%
=============== ======= ========= =========== ========= ============== =========== ======

The L's area is 1.2 W\ :sup:`2` for a width W, so 71,319 um2 gives W = 243.8 um,
rounded to a die of 245 x 392 um with the notch at x over 122.5 and y over 196.
The L is then 96,040 - 24,010 = 72,030 um2. The admission partition takes the
66 um that the stack leaves between ``u_slice1`` and ``u_slice2``, so it starts
at 50.4%. Its height comes down to meet 52% when the floorplan is redrawn from
the first synthesis. Outside the partitions the top has 31,320 um2, of which
its own cells and the four banks fill 49%.

The outline table fixes each outline from the areas of the frozen RTL
(commit 7315c04) at 941 ps: the cell area at synthesis plus the SRAM area,
over the core, which lies 1.08 um inside the die on its sides. The figures
are those of ``make targets`` on the final layouts. Each partition's height is
the whole number of row pairs nearest its target at the fixed width of
114.97 um, and the L is set by the height of the stack and the banks, so the
top stays below its 52%. The floorplan holds the partitions' rows as
settings (222 for the slice, 293 for the admission partition), so a later
change of the RTL moves the utilization and not the outline. With the
frozen-VOQ refusal of commit dfe181f the admission partition starts at 52.2%
(``make targets`` after the whole run ``so_admit_s11``).

================ ========== =========== =============== ============ ========
Level            Real area  Core at     Outline (um)    Die area     Util.
                 (um2)      target                      (um2)
================ ========== =========== =============== ============ ========
``aqm_slice``    3,645      6,750 at    114.97 x 62.10  7,139.4      53.9%
                            54%
``aqm_admit``    4,640      8,923 at    114.97 x 81.27  9,343.3      52.0%
                            52%
``aqm_top``, all 35,947     69,129 at   L 244.94 x      72,020.9     50.4%
cells and SRAMs             52%         392.04, notch
                                        122.47 x 196.02
================ ========== =========== =============== ============ ========

8.2 Regions
-----------

The region table places every block. Coordinates are in um from the die's
southwest corner.

================ ============================== ==========================================
Region           Place                          Contents
================ ============================== ==========================================
south strip      y 0 to 14, full width          cell-write stage, ``cw0`` and ``cw1`` under
                                                the west arm, ``cw2`` and ``cw3`` under the
                                                south arm
``u_slice0``     x 3.5 to 118.5, y 14 to 76.1   R0
``u_slice1``     x 3.5 to 118.5, y 84.1 to      R0
                 146.2
``u_admit``      x 3.5 to 118.5, y 158.1 to     beside the elbow, its top-facing pins
                 239.4                          below the notch
``u_slice2``     x 3.5 to 118.5, y 251.3 to     R0
                 313.4
``u_slice3``     x 3.5 to 118.5, y 321.4 to     R0
                 383.5
north strip      x 0 to 122.5, y 384.5 to 392   APB block, APB and scan pins
column           x 118.5 to 124.5, y 14 to 196  slice to admission wiring, clock chains
column above     x 118.5 to 122.5, y 196 to     wires only, no cells
the elbow        384.5
descriptor banks x 124.5 to 243.9, y 16 to      two face-to-face pairs, section 8.5
                 182.6
bank pin         x 144.9 to 157.8 and 210.5 to  controllers of banks 0 and 1 and of banks
channels         223.5, y 16 to 182.6           2 and 3, each beside its own bank
central logic    x 179.2 to 189.1, y 67.7 to    link delay, descriptor writer, free lists,
                 182.6                          pointer queue and their loose logic
dequeue logic    x 124.5 to 245, y 183.6 to 196 dequeue port
================ ============================== ==========================================

Every slice uses R0, so its packet pins face west, its cell-write pins face
south and its admission pins face east. The partitions stand 3.5 um inside
the west die edge, whose rows of 2.3 um hold eight BUFx2 each, 1,840 places
per slice for its 589 port buffers and about 500 hold delay cells. At 2.5 um
the rows held half as many, and the delay cells that did not fit were placed
up to 50 um from their pins, which cost the packet inputs up to 364 ps of
setup on global routes. Fifteen of the slice's packet inputs carry 8 to 16 fF
inside the slice, and a delay cell that drives one of them has a BUFx4f
between it and the pin. The column beside the partitions is 4 um wide, since
the bus repeaters no longer stand in it. The channels beside
``u_admit`` are 11.9 um and the others 8 um, so the stack in y is
14 + 4 x 62.1 + 81.27 + 8 + 11.9 + 11.9 + 8 = 383.47 um, below the core's top
at 390.96 um. Each block is placed on the routing tracks of its pin layers,
which moves it by less than 0.05 um from its planned place.

The column between the partitions and the notch above the elbow leads nowhere.
East of it lies the notch, and no pin that the top's logic serves faces it, so
it carries only the wires of the register block and the clock chains of
``u_slice2`` and ``u_slice3``, and a placement blockage keeps every cell out
of it. Cells placed there drew their wires up and down the column, which
overflowed in every global route of the earlier floorplan.

The logic that serves all four banks (link delay, descriptor writer, free
lists, pointer queue and the loose logic between them) is held during global
placement in the strip between the backs of the two bank pairs. Its wires to
the banks, about 560 of them, are then one bank wide, and its wires to
``u_admit``, about 80, cross one pair on M6. Placed beside ``u_admit``
instead, the logic would have had its wires to banks 2 and 3 cross three banks.
The box spans the banks' read end downwards for 2.4 times the units'
synthesized area at a density of 0.6, where 2.4 is the placed area of the
units with their loose logic and repair buffers over their synthesized area
in the runs. Loose logic joins the group that holds most of its neighbours,
and the central group where it ties with others, while a cell at a
partition's pin or split evenly between other groups stays loose, so that
the select of the four banks' next pointers stands beside ``u_admit``.
Timing-driven global
placement keeps none of its buffers, since a buffer that joins no group is
kept out of every fence. Without these two rules, loose logic filled the
column beside the banks.

8.3 Channels
------------

The channels between partitions are 8 um wide, and 11.9 um beside
``u_admit``, all within the 12 um allowed with room for the placer's move onto
the tracks. They carry no signal routing of their own, because the top's buses
cross the partitions on M6 and M7. A channel holds the repeaters of the buses
that cross it, one bus in each channel. ``cw3`` is repeated in the channels
under ``u_slice3`` and under ``u_slice1``, and ``cw2`` in the two channels
beside ``u_admit``. With both buses in the channel under ``u_admit``, 1,056
repeaters and their via stacks there took 97% of its M6 tracks. The
repeaters stand in two lines at a third and two thirds of the channel's
height, spread evenly across the slice's width in the order of the bits'
pins, which keeps the two buses over ``u_admit`` at about 10 wires a micron of
M7. In one line their via stacks and the other bus passing through filled the
vertical layers along it, and in four lines the outer ones met the
partitions' edges.

The router's capacity follows the channels' load. Above ``u_admit`` M6 and M7
keep 95% of their tracks, as over a partition, and in both channels beside
``u_admit`` M6 takes a region adjustment of 0.4 more, which leaves it to the
pins there and sends most of ``cw2``'s turn over ``u_slice1`` (section 8.4).
With the 75% of the other channels, bits of ``cw2`` and ``cw3`` from the
slices' east end went round through the column beside ``u_admit``, and the
global route overflowed
by 76 tracks at the notch's corner; with these settings it leaves 19 tracks
on seven edges there (run ``top_s6_turn``, run record of the top's clock
tree and route, section 17).

8.4 Cell-Bus Routing
--------------------

Each cell bus is 528 wires (valid, 13 address bits, 2 beat bits and 512 data
bits). The slices route on M1 to M5, so the top's buses cross them on M6 and
M7, and the banks block only M1 to M4. M6 (horizontal) and M7 (vertical) both
have a 64 nm pitch in the ASAP7 technology LEF. The buses run south on M7.
``cw0`` leaves ``u_slice0`` straight into the south strip, and ``cw1`` runs
down over ``u_slice0``. Most bits of ``cw2`` turn east on M6 over ``u_slice1``
and most of ``cw3`` over ``u_slice0``, and both descend past the banks on M5
and M7 to the south strip under the south arm. The router turns the other
bits at their repeaters in a channel, over the next slice south or in the
south strip, as the turn table below gives.

The span table gives each bus's repeaters. The first repeater of each bus
stands in the channel at its slice's pins, because the slice's own drivers are
weak. The last one drives the whole way to the cell-write stage, with no
repeater in the column, whose rows and vertical layers the 1,056 turn
repeaters of the earlier floorplan filled. The long spans take BUFx16f, and
repair may size every repeater up. On global routes of the
earlier floorplan ``cw3`` had 125.8 ps to spare and ``cw2`` 30.0 ps, and with
these spans both keep over 240 ps.

A span that runs straight keeps within the slew limit of 320 ps: on the
routed layout of ``top_s6_turn`` the inputs of ``cw3``'s second repeaters
read a median of 168 ps and a 90th percentile of 232 ps. The bits that the
router leads round through the column reach up to 449 ps. The top's ECO
step on the routed layout gives each pin over 95% of the limit a repeater of
its own in the rows nearest to the middle of its span and routes only the
nets that it touched again, in two rounds (``flow/eco_repeat.tcl``).

========= ============================== ========== ======================================
Bus       Repeater                       Cell       Span it drives
========= ============================== ========== ======================================
``cw3``   channel under ``u_slice3``     BUFx8      over ``u_slice2``, ``u_admit`` and
                                                    ``u_slice1``, about 237 um
``cw3``   channel under ``u_slice1``     BUFx16f    turn over ``u_slice0``, descent past
                                                    the banks, about 200 um
``cw2``   channel over ``u_admit``       BUFx8      over ``u_admit``, about 93 um
``cw2``   channel under ``u_admit``      BUFx16f    turn over ``u_slice1``, descent past
                                                    the banks, about 270 um
========= ============================== ========== ======================================

The turn table counts the bits of each last span by the place where the
route crosses the partitions' east edge (x 118.47 um) towards the banks, on
the routed layout of run ``top_s6_repeat`` (flow of d59861b). Every bit
crosses it on M6.

=============================== ======== ========
Turn                            ``cw2``  ``cw3``
=============================== ======== ========
channel under ``u_admit``       65       0
over ``u_slice1``               381      0
channel under ``u_slice1``      5        49
over ``u_slice0``               58       386
south strip                     19       93
all bits                        528      528
=============================== ======== ========

The track table gives the load on each span as planned and as routed in run
``top_s6_repeat``. Tracks are those of the layer's grid across the span,
less the tracks that supply straps close. A routed figure counts the signal
wires on the layer that cross the span's fullest line, taken at least 2 um
inside the span's edges, over the same tracks.

=============================== ===== ====== ======== ======== ======== ========
Span                            Layer Tracks Planned  Planned  Routed   Routed
                                             wires    load     wires    load
=============================== ===== ====== ======== ======== ======== ========
M6 over one slice (62.1 um)     M6    970    528      54%      463      48%
M6 in an 8 um channel           M6    125    1,056    does not 71       57%
                                                      fit
M7 over ``u_slice1`` (115 um)   M7    1,796  1,056    59%      1,097    61%
M7 over ``u_admit`` (115 um)    M7    1,650  1,056    64%      913      55%
M7 over ``u_slice2`` (115 um)   M7    1,796  528      29%      684      38%
M7 in the south arm (122.5 um)  M7    1,914  1,056    55%      744      39%
=============================== ===== ====== ======== ======== ======== ========

The 22 M7 supply straps of the admission partition, 11 pairs of 288 nm every
10.8 um, close 146 of the 1,796 M7 tracks over ``u_admit``, with the 72 nm
that the technology LEF asks beside a wire over 33 nm wide, so the planned
1,056 wires load the rest 64% and not the 59% of a slice. These are the
straps of run ``top_s6_repeat``. The committed grid moves them 1.29 um at
the same pitch, and its routed layout was not measured. Every routed wire
over ``u_admit`` is a bus bit (409 of ``cw2``, 504 of ``cw3``), and the
other 143 bits pass it in the column beside it (82) or in the rows along the
die's west edge (61). At mid height M7 over ``u_slice2`` carries the 528
bits of ``cw3``'s first span and 123 other wires, 68 of them to pins of
``u_admit``. Over ``u_slice1`` the fullest line lies near its north edge,
with 1,049 wires of the buses and 48 others, and the load falls to 662 wires
near its south edge as ``cw2`` turns. In the south arm the buses descend on M5
as well, and 485 of the 744 wires belong to them. M6 over ``u_slice0`` is
fullest at its east edge, with 384 wires of ``cw3``, and the 71 wires of the
channel under ``u_slice1`` hold the 54 bits that turn there. The M7 pads of
the slices' supply stacks are not counted.

The second row is the reason that neither bus is planned to turn in a
channel. Two buses there would need 1,056 x 64 nm = 67.6 um of M6. The
routed layout turns 119 bits in channels, 114 of them in the channel of
their own repeater. The margins left on M6 and M7 carry the via stacks of
the power grid down to the partitions' supply pins and the top's own
routing. The router's capacity cut outside the partitions stops two routing
cells short of each partition's edge, so the edge keeps the tracks of the
partition that the buses cross.

The load of every region is set by the top's routing budget
(``make route-budget``). It takes the netlist, the floorplan's DEF and,
where there is one, a placement, routes each net's spanning tree as Ls on
the layers that its class may use, with the buses on the layers that the
layout holds them to, the via stacks of their repeaters and of the power
grid, and sets the demand of each class against the tracks of every layer
less the grid's straps and the blocks' obstructions. Its region table for
the present floorplan, its calibration against the router and its model
are given in the run record of the top's clock tree and route, section 13.
On the placement of run ``top_new_views`` (run ``budget_top_new_views``,
flow of 717f662) the fullest lines reach 175% on M3 at the west edge, 117%
on M3 in the column north of the elbow and 112% on M2 in the channel
between ``u_slice0`` and ``u_slice1``, while M6 and M7 over the partitions
stay below 75%.

8.5 Descriptor Banks
--------------------

The four banks stand in x 124.5 to 243.9 and y 16 to 182.6, as two
face-to-face pairs. Each pair is one bank in R180 with its pins on the east
and one in MX with its pins on the west, so the 13 um between them is the
pin channel of both. Banks 0 and 1 face the channel at x 144.9 to 157.8 and
banks 2 and 3 the one at x 210.5 to 223.5. The backs of banks 1 and 2 face
the central logic's box, and bank 0's back faces the column. Each channel is
split at its middle, and each controller, its decoder included, is held in
its half along its bank's whole pin edge. Boxes of their own for the decoders
beside the read pins sent the match select, which the decoder reads, to the
bottom of the bank and back, 140 um on the dequeue loop's next pointer.

Both orientations put the read data (pins at y 0 to 67.5 in the macro) at the
north end of each bank, at y 115 to 182.6 beside ``u_admit``, where the
SEC-DED decoders stand, and the address, control and clock pins at the south
end (y 16 to 42), which the unregistered head pointer reaches in E0. The
choice rests on the dequeue loop of section 6.3. E1 (bank read, SEC-DED
decode beside the read pins, next pointer to ``u_admit``) has 760 ps at the
top, of which the read and the decode take about 530 ps. E0 (head pointer to
the address pins) has 518 ps for its wire, a select and 55 ps of setup.
Both budgets count from the mean clock arrival at the registers, but the
banks' clock pins are reached 53.9 to 59.5 ps before the mean of the top's
registers at SS (run ``top_s6_repeat``, clock report of its final
stage). E0 therefore ends that much sooner and has about 460 ps at the
address pins, and E1 starts as much sooner and gains the same.

The loop table gives the longest wires of face-to-face pairs and their
repeated delays at the slow corner for both choices, as the top's routing
budget script lays them out on the placed floorplan of run
``top_repeater_lines`` (run record of the top's clock tree and route,
section 11). Its delays come to about 0.58 ps/um, the script's repeated
BUFx4f on the platform's signal RC (same record, section 13.4), while the
path table of section 9.1 takes 0.64 ps/um for a BUFx8 every 100 um of M5.
The table gives both. With the address near ``u_admit`` the worst E1 wire
would take 119 to 132 ps of the about 230 ps that the read and the decode
leave it, against 62 to 68 ps with the read data near it. E0's wire takes
122 to 134 ps with the read data near and 48 to 52 ps with the address near,
which leaves about 280 ps and 355 ps for the select after the early clock
and the setup.

============================ ======= ======= ========= ========= ========= =========
Bank end near ``u_admit``    E0 wire E1 wire E0 at     E1 at     E0 at     E1 at
                             (um)    (um)    0.58      0.58      0.64      0.64
                                             ps/um     ps/um     ps/um     ps/um
============================ ======= ======= ========= ========= ========= =========
read data (chosen)           209.2   106.5   121.7 ps  62.0 ps   133.9 ps  68.2 ps
address                      81.3    205.5   47.9 ps   119.4 ps  52.0 ps   131.5 ps
============================ ======= ======= ========= ========= ========= =========

On the routed layout of run ``top_s6_repeat``, read by OpenROAD's timer from
its final DEF and extracted SPEF at SS with the functional constraints and
without the router's aim, every E0 and E1 path meets setup. The worst E0
path to an address pin runs from ``hd_ptr[11]`` through the select beside
``u_admit``, ten buffers and bank 2's address select to ``addr_in[10]``,
over about 330 um between cell places against the table's 209.2 um. The
top's part of it takes 403.1 ps and leaves 63.4 ps. The worst E0 path of all
ends at an occupancy register of bank 3 with 54.5 ps, and the worst E1 path,
from bank 0's read data through its decoder to ``nx_uncorr``, has 96.7 ps.
The flow's final stage, which reads with the router's aim, gives E0 -40.7 ps
at worst (a pick register of bank 3), and the whole sign-off run
``so_top_s6`` on the same layout reads every setup path at SS at +47.7 ps or
more.

8.6 Pins
--------

The pin table gives each edge's load.

=============================== ================================== ======
Edge                            Interfaces                         Pins
=============================== ================================== ======
west, y 14 to 384               ``pkt0_`` to ``pkt3_``             2,356
south, full width               ``cw0_`` to ``cw3_``               2,112
notch horizontal edge, y 196    ``dq_``                            62
notch vertical edge, x 122.5    ``clk``, ``rst_n``                 2
north, west arm                 ``apb_``, ``apb_clk``,             100
                                ``apb_rst_n``, ``scan_``
=============================== ================================== ======

Each slice's 589 packet pins lie within its own 72 um of the west edge, at a
mean pitch of 122 nm, which is every 2.5 M4 tracks. The south edge places 1,056
pins in each half at a mean pitch of 116 nm. The dequeue pins lie beside the
elbow, and ``clk`` and ``rst_n`` enter next to it. Both groups stop 96 nm
short of the notch's edges, because the router takes the notch for an
obstruction and a pin that touched it broke end-of-line spacing.

The admission partition's pins are placed for the top as the partition pin
table gives. Positions are from the partition's southwest corner. The
configuration bus and every pin that serves the top's logic moved from the
upper east edge, which faces the column above the elbow, to edges that face
where their wires go. The configuration wires now come straight down from
the register block in the north strip on M7. No bus crosses ``u_slice3``,
and over ``u_slice2`` they share M7 with the 528 bits of ``cw3``'s first
span (section 8.4). The pins to the banks, the central logic and the
dequeue port face the south arm, below the notch at 37.9 um from the
partition's south edge. The floorplan stops with an
error where an east pin of ``u_admit`` lies above the notch.

============= ======================== =============================================== ======
Edge          Place (um)               Interfaces                                      Pins
============= ======================== =============================================== ======
south         x 74.2 to 111.6          ``req_``, ``rsp_`` of slices 0 and 1            72
north         x 74.2 to 111.6          ``req_``, ``rsp_`` of slices 2 and 3            72
north         x 34.1 to 69.7           ``cfg_``                                        80
east          y 3.2 to 34.0            ``hd_``, ``nx_``, ``dq_``, ``lnk_``, ``ptr_``,  125
                                       ``clk``, ``rst_n``, ``init_done``, ``scan_``
============= ======================== =============================================== ======

9 Timing Budgets
================

9.1 Version 1
-------------

Version 1 gives a partition 40% of the period (376 ps) inside for a registered
port, and the top the rest. A port whose first flip-flop stands right at the
pin needs only the wire and the setup inside, so there the partition keeps
15% (141 ps) and the top gets 800 ps. The slice requests are written into the
slot queues of ``aqm_admit`` at the pins, through the queue's write select, so
there the partition keeps 25% (235 ps) and the top gets 706 ps. The head
pointer leaves ``aqm_admit`` unregistered, and the partition keeps 423 ps for the SRAM's 240 ps, the forward
multiplexer and the wire to its pin. Minimum delays are 0 ps, so each side
holds on its own. Budgets count from the mean clock arrival at the partition's
registers. In shift every partition port keeps 40% of the 10 ns period.

The budget table lists the port groups of the partitions in the functional
mode. The external delay is the one that the partition's own constraints give.

========= ================================================================================== ======= ====== ==============
Partition Ports                                                                              Dir.    Inside External delay
========= ================================================================================== ======= ====== ==============
slice     ``pkt_*``                                                                          in      376 ps 565 ps
slice     ``pkt_tready``, ``req_*``, ``cw_*``                                                out     376 ps 565 ps
slice     ``rsp_*``, ``rst_n``                                                               in      141 ps 800 ps
slice     ``enable``                                                                         in      376 ps 565 ps
admission ``req_*``                                                                          in      235 ps 706 ps
admission ``dq_valid``, ``dq_voq``, ``nx_*``, ``rst_n``                                      in      141 ps 800 ps
admission ``ptr_valid``, ``ptr_value``, ``ptr_low``, ``cfg_*``                               in      376 ps 565 ps
admission ``rsp_*``, ``lnk_*``, ``ptr_credit``, ``ptr_return*``                              out     376 ps 565 ps
admission ``hd_valid``, ``hd_error``, ``cfg_ack``, ``cfg_rdata``, ``cfg_hit``, ``init_done`` out     376 ps 565 ps
admission ``hd_ptr``                                                                         out     423 ps 518 ps
both      ``scan_*``                                                                         in, out 376 ps 565 ps
========= ================================================================================== ======= ====== ==============

Every slice carries the same budget, so the farthest slice sets what the top
must deliver. The farthest slices are ``u_slice0`` and ``u_slice3``, about 200
um of wire from ``u_admit``. Their requests leave the top 330 ps (376 ps in the
slice and 235 ps in ``u_admit``) and their replies 424 ps (376 ps and 141 ps).
A repeated M5 wire at the slow corner, timed with the platform's layer RC and a
BUFx8 every 100 um, takes 0.64 ps/um, so those paths need about 128 ps of it.

The paths inside the top are estimated in the path table at the same wire rate.

============================ =========== ======== ========================================================
Path                         Top's share Estimate Made of
============================ =========== ======== ========================================================
slice request to ``u_admit`` 330 ps      128 ps   200 um of wire
``cw3`` to the south strip   565 ps      275 ps   about 430 um of wire and the register's setup
``hd_ptr`` to the east bank  518 ps      260 ps   230 um of wire, address multiplexer, 55 ps setup
east bank to ``nx_*``        800 ps      610 ps   240 ps read, about 290 ps SEC-DED decode, 130 um of wire
packet pins to a slice       190 ps      40 ps    port buffer and 2 um of wire
============================ =========== ======== ========================================================

At the top's pins the outside takes 375 ps each way on the packet ports, 470 ps
on the cell-write outputs, 425 ps each way on the dequeue port, 5 ns each way
on APB and 30% of the period on scan. Both reset pins and every path between
the clock domains are bounded to one core period, with their hold checks
dropped, because each ends on a synchroniser or on data that the handshake
holds still.

9.2 Version 2
-------------

Version 2 changes only the ports that a partition registers at its input.
The whole sign-off runs of both partitions missed setup at SS on these
inputs alone, because their 800 ps left about 64 ps inside a partition at SS
while hold at FF needed about 29 ps of buffers there, which cost up to 175 ps
at SS. The table gives the changed rows. Every other budget stays as in
version 1.

========= ====================================================== ======= ====== ==============
Partition Ports                                                  Dir.    Inside External delay
========= ====================================================== ======= ====== ==============
slice     ``rsp_*``, ``rst_n``                                   in      181 ps 760 ps
admission ``dq_valid``, ``dq_voq``, ``nx_*``, ``rst_n``          in      181 ps 760 ps
========= ====================================================== ======= ====== ==============

The top gives up 40 ps on each of these paths. The replies keep 384 ps for
200 um of wire and the next pointer 760 ps against the estimate of 610 ps.
Version 2 is the one revision. The flat timing table gives both flat runs:
the first on version 1 and the top's first routed layout, set by its
routing violations and detours, and the second on version 2 and the closed
layouts of every level, with sign-off's parasitics for every copy, as
``make flat-timing`` ran it after the whole runs ``so_slice_s12``,
``so_admit_s12`` and ``so_top_s12`` at commit 2bc8b96 (the flat timing
record, section 11). The top's constraints derate every SRAM of the design
by 10%, so the flat runs read the partitions' register files as their own
runs do (section 5).

========= ====== ============ ============== ========== ============ ============
Mode      Corner Setup WNS,   Setup TNS,     Hold WNS,  Setup WNS,   Hold WNS,
                 first        first          first      second       second
========= ====== ============ ============== ========== ============ ============
func      SS     -1,765.6 ps  -940,998 ps    +19.6 ps   +35.60 ps    +21.27 ps
func      FF     -504.8 ps    -9,665 ps      +2.7 ps    +279.61 ps   +6.47 ps
shift     SS     +254.7 ps    0              +19.6 ps   +653.87 ps   +21.27 ps
shift     FF     +605.2 ps    0              +2.7 ps    +755.56 ps   +6.47 ps
========= ====== ============ ============== ========== ============ ============

The second run's TNS is 0 in every mode and corner, and every path that
crosses a partition's boundary meets setup and hold. The top's outputs meet a
minimum delay against the mean clock arrival, which the flat run takes over
every level's registers and the top's own run over the top's. On the layout
``top_s12`` the flat mean at FF lies 19.7 ps after the top's own. The
top's last ECO step gives each output a delay cell where it misses against a
shifted mean with a margin of 28 ps, 1,012 outputs in all, which the
step's estimate of the shift needs (the flat timing record, section 11).

The first run's layouts came from older commits. The hand-off rebuilds the
layouts of version 1 from the checkout, with the same RTL, flow and
floorplan and generated constraints of version 1, and its first flat run
on them passes: setup +47.41 ps at SS and +276.24 ps at FF, hold
+15.07 ps at SS and +7.11 ps at FF in both modes, TNS 0 (hand-off
``handoff_s12``, the flat timing record, section 11). Both partitions of version 1 miss in
their own reading on exactly the inputs that version 2 changed, so version 2
stays.

10 Power
========

10.1 IR Drop
------------

The static IR-drop limit of 3% per rail is divided between the levels, whose
drops add. The top has 2% and each partition 1%. IR analysis takes 1.2 mW per
64x64, 1.8 mW per 128x64 and 5 mW per 2048x39, which is 66.8 mW for the 41
SRAMs over the L's 0.072 mm2. With about 23 mW of flip-flops this is about
1.25 W/mm2 before the clock tree and the logic. The top is fed from M9 straps
under 16 um pads at a 50 um pitch, standing for the chip's bump grid. A single
source point a bump would read about 2.1% at this density, over the top's
share, while the pad model reads about 1.0%.

The routed layouts draw far more. The top's whole run ``so_top_s6`` counted
368.1 mW with every copy of the partitions, 3.8 W/mm2 over the L, and each
slice draws 68.6 mW, 9.6 W/mm2 over its outline. Most of it is the
register files' and banks' own Liberty power, which sign-off counts from
the workload and to which it adds the figures above: the kit's view of the
64x64 register file charges 1.345 pJ on each edge of each of its two clock
pins, 5.88 mW an instance at the workload, so each 64x64 counts 7.08 mW
against the 1.2 mW above, and the eight of a slice 56.6 of its 68.6 mW. Of
the 368.1 mW, 229.3 mW is such Liberty power of the 41 SRAMs (run
``so_top_s7``, its power report by instance). With the SRAMs at the figures
above alone the design would draw about 138.8 mW, and the top's drop,
scaled by the slices' power, would be about 4.8%. That is an estimate by
proportion, not a run, and still over the top's 2%. Sign-off feeds a
partition's power in at the middle row of its supply pins, which for a slice
are 21 M5 stripes of 0.12 um a net, and reads the top's M8 and M9 at
0.401 ohm a square. The top's M9 straps are therefore 2.0 um wide in pairs
every 6 um, as wide and as close as the deck allows, and its M8 straps
1.6 um wide every 20 um. With them the top reads 14.70% on VDD and 15.24%
on VSS (whole runs ``so_top_s7``, ``so_top_s8`` and ``so_top_s11``), against
its 2%.
Eight grids were judged (run record of the top's clock tree and route,
section 18). Straps of the slices' own every 10 um, with a pair at each
middle row, took the drop to about 6%, but the via stacks that they add over
the slices moved the buses and the placement, and the top then missed
setup and hold. The top's share is not met.

10.2 Threshold Voltages
-----------------------

Synthesis maps every level to LVT and RVT cells, with LVT preferred, so the
flip-flops and clock buffers are LVT. SLVT cells are left out of synthesis and
may enter only through timing repair, at most 25% of each level's cells,
counted at that level. LVT is unrestricted.

11 Verification and Sign-off
============================

The reference model and this specification come before the RTL. The
self-checking testbench belongs to ``aqm_top``, is written from the
specifications by an engineer other than the RTL's authors and tests each
partition where it stands. Its runs are listed in the test plan. The workload
run prints ``FIGURE cells_admitted_per_cycle`` and
``FIGURE cells_dequeued_per_cycle``, and both must be at least 0.80. The same
run gives the activity for power.

Each level has its sign-off configuration (``signoff/aqm_top.toml``,
``signoff/aqm_slice.toml`` and ``signoff/aqm_admit.toml``), each including the
locked limits file of its name. Sign-off covers the testbench on RTL and
netlists, coverage and mutants, equivalence, clock-domain crossings, timing in
both modes at the slow and fast corners, electrical rules, layout, the power
grid and IR drop, DRC and LVS. The project's own scripts cover the rest: a scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, flat timing across the hierarchy, and
the floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers).

Every landing runs the design, bench, coverage and mutant checks, the flow
through global placement of the main partition, the equivalence check of that
netlist against the RTL, and the early constraint check on every level. ``make signoff``
rebuilds every level from a clean checkout to GDS and runs the whole sign-off.
The design is signed off when one such run passes at every level with the
single slice constraint set.

11.1 RTL Freeze
---------------

The RTL is frozen at commit 7315c04. From then on an RTL change needs a reason
from a report, a review or a failing test, and the commit that makes it gives
that reason. Coverage runs in CI from the freeze on. The changes after the
freeze are listed in the freeze table.

========= ==================================================================
Commit    Change and reason
========= ==================================================================
661698e   The admission partition's checks arm only after a reset of the
          minimum length. Reason: the gate-level bench of the routed slice
          fired quiet_during_init from one random start state.
bc15501   Every other module's checks arm the same way. Reason: the
          gate-level bench of the routed admission partition fired
          credit_bound from the same start state. Both changes touch
          assertion code only, which synthesis drops.
0918997   The decoder's check skips unknown words through a reduction
          compare instead of ``$isunknown``. Reason: the sign-off's design
          check found a system task outside an assertion, and its mutant
          run could not read the RTL.
1a4d7ed   The slice's input registers hold the last byte as ORs of at most
          four keep edges (bits 0 to 2 in 8, 4 and 2 parts), which are
          joined behind them. Reason: the whole sign-off run of the slice
          missed setup at SS by 12.2 ps from ``pkt_tkeep[23]`` into the
          ``last_byte`` bits, whose registers stand beside the cutter's byte
          count, 100 um from the keep pins. The result is unchanged for
          every keep that the interface specification allows.
dfe181f   A frozen VOQ refuses every cell as an unknown profile does.
          ``aqm_admit_dequeue`` exports its frozen flags, and
          ``aqm_admit_pipe`` reads the cell's flag in A1 and clears the
          profile check in A3 with it. Reason: a frozen VOQ is never
          dequeued, so every cell linked into it kept its pointer until a
          core reset.
dfe181f   Each nonzero write to ECC_INJECT arms one injection, held in the
          descriptor writer until a link takes it, and the register reads
          the armed value. Reason: a write that acted in the cycle of an
          injection or in the three after it made no injection, and one in
          the last of those cycles left ECC_INJECT nonzero with none to come.
========= ==================================================================
