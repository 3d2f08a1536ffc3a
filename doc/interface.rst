..
   ============================================================================
   interface.rst
   Aeolian-AQM ports, registers and transfer rules
   ============================================================================

===================================
Aeolian-AQM Interface Specification
===================================

1 Overview
==========

Aeolian-AQM takes packets from four ports, cuts them into 256-byte cells and
decides on each cell. Admitted cells leave on four cell-write ports to the
packet buffer and are linked into one of 256 VOQs. The fabric scheduler
dequeues them through the dequeue port and returns each pointer when it has
read the cell. Software reaches the registers over APB3. Every number and rule
below is seen at the pins of ``aqm_top``.

A transfer on a port with a ready signal (``pkt<n>_``, ``dq_req_`` and
``dq_rel_``) takes place in a cycle in which valid and ready are both 1. The
cell-write, response and announcement ports have no ready and must be taken in
the cycle in which they are valid. All ports except ``apb_`` are on ``clk``.

2 Clocks and Resets
===================

2.1 Pins
--------

The clock and reset pins are listed below.

============= ==== =========================================
Pin           Dir. Description
============= ==== =========================================
``clk``       in   core clock, 941 ps
``rst_n``     in   core reset, active low, asynchronous
``apb_clk``   in   APB clock, 10 ns, asynchronous to ``clk``
``apb_rst_n`` in   APB reset, active low, asynchronous
============= ==== =========================================

2.2 Reset Rules
---------------

Either reset may be asserted at any time, alone or together with the other, and
released in either order. The reset table gives the minimum length of each.
A shorter pulse is not supported.

============= =======================
Reset         Minimum low time
============= =======================
``rst_n``     8 cycles of ``clk``
``apb_rst_n`` 4 cycles of ``apb_clk``
============= =======================

No port accepts a transfer while the logic behind it is in reset or
initialising. A core reset passes two synchroniser stages and two distribution
registers, so the core logic enters reset at the fifth rising edge of ``clk``
after ``rst_n`` falls (the sixth if the fall is close to an edge). From then
until ``core_ready`` rises, ``pkt<n>_tready``, ``dq_req_ready`` and
``dq_rel_ready`` are 0, and ``cw<n>_valid``, ``dq_rsp_valid`` and
``dq_enq_valid`` are 0. A transfer taken at one of the first five edges is
lost with the state that the reset clears. The APB logic enters reset at the
third rising edge of ``apb_clk`` after ``apb_rst_n`` falls (the fourth if the
fall is close to an edge). While it is in reset, ``apb_pready`` is 0.

2.3 Core Reset Alone
--------------------

A core reset with the APB domain running has the effects below.

- Every cell held in a slice, in admission or in a write queue is lost. A cell
  that is leaving on ``cw<n>_`` may stop after fewer than four beats. Its
  pointer was never announced.
- Every VOQ is emptied. Pointers that the fabric holds from dequeues before the
  reset are void. Initialisation puts every pointer back on a free list or
  makes it a placeholder, so a void pointer must never be released.
- CTRL, STATUS, WRED_SHIFT, ECC_INJECT, the map, the profiles and every counter
  return to their reset values (section 7).
- After the reset the top writes all 2,048 descriptors of each bank and the
  admission partition its 128 VOQ-state words. ``core_ready`` rises at the
  2,053rd rising edge of ``clk`` at which ``rst_n`` is high (one edge later if
  the rise is close to an edge). Until then an APB access to a core-domain
  register ends with ``apb_pslverr``. ID and SCRATCH answer normally
  throughout.
- ``dq_req_ready`` rises one cycle after ``core_ready``. ``pkt<n>_tready`` and
  ``dq_rel_ready`` stay 0 until software sets TRAFFIC_EN.
- Once TRAFFIC_EN is set, each slice accepts beats and discards them up to and
  including the first beat with ``tlast``, because AXI4-Stream marks no packet
  start. The next beat starts a packet. While a slice discards, ``tready``
  is 1. The discard follows only the first setting of TRAFFIC_EN after a
  core reset, and setting it again after a clear starts a packet with the
  next beat.

2.4 APB Reset Alone
-------------------

An APB reset with the core running leaves the core running, with every
core-domain register unchanged and traffic undisturbed. SCRATCH is cleared.
``apb_pready`` is 0 while the APB logic is in reset, so an access in progress
when ``apb_rst_n`` falls gets no response then. An access presented while the
APB logic is in reset is taken as a new access when the reset ends. A
core-domain write that had already reached the core before the reset may thus
be performed twice, which matters only for ECC_INJECT. An access whose setup
phase begins in the first ``apb_clk`` cycle after ``apb_rst_n`` rises
completes normally, with at most one wait state more than section 7.2 gives
(two if the rise is close to an edge).

2.5 Both Resets
---------------

Both resets together have the effects of a core reset, and SCRATCH is cleared.

3 Packet Input
==============

3.1 Ports
---------

Each of the four packet ports (n = 0 to 3) is an AXI4-Stream receiver.

================= ==== ===== ==================================
Pin               Dir. Width Description
================= ==== ===== ==================================
``pkt<n>_tvalid`` in   1     beat valid
``pkt<n>_tready`` out  1     beat accepted, registered
``pkt<n>_tdata``  in   512   beat data, byte i in bits 8i+7:8i
``pkt<n>_tkeep``  in   64    byte enables
``pkt<n>_tlast``  in   1     last beat of the packet
``pkt<n>_tuser``  in   10    VOQ in 7:0, drop precedence in 9:8
================= ==== ===== ==================================

3.2 Transfer Rules
------------------

A packet is one or more beats, the last with ``tlast``. ``tkeep`` is all ones
on every beat but the last, and on the last it is contiguous from byte 0 with at
least one byte set. ``tuser`` is taken from the first beat of the packet and
ignored on the others. Packets have no length limit.

``tready`` is registered. Besides back-pressure from the slice's holding
buffer (16 cells), it is 0 for exactly one cycle after each twelfth of every
fifteen beats of a packet, counted from the packet's first beat, and for up to
four cycles after a beat with ``tlast``, while the slice writes cell beats that
take no input. In sustained traffic a port therefore accepts 15 beats in 16
cycles. Every accepted beat after the discard of section 2.3 is used.
``tready`` stays 0 at a packet start while TRAFFIC_EN is 0. If TRAFFIC_EN is
cleared, the slice finishes the packet in progress and then holds ``tready``
at 0. A change of TRAFFIC_EN reaches ``tready`` 3 cycles after it takes effect
in the core.

4 Cell Format
=============

A cell is 256 bytes sent as four 64-byte beats. Cell bytes 0 to 15 are the
header and bytes 16 to 255 the payload field. Packet byte k goes to cell
k / 240 (rounded down) as cell byte 16 + (k mod 240). The payload field of a
packet's last cell is padded with zero bytes. Cell byte b is byte b mod 64 of
beat b / 64. The header table gives the fields, which are little-endian.

======= ==== ==================================================================
Byte    Bits Field
======= ==== ==================================================================
0       7:0  VOQ
1       1:0  drop precedence
1       2    first cell of the packet
1       3    last cell of the packet
1       7:4  0
2       7:0  payload bytes in this cell, 1 to 240
3       7:0  cell index within the packet, modulo 256
4 to 7       CRC-32 of the 240-byte payload field, least significant byte first
8 to 15      0
======= ==== ==================================================================

The CRC-32 is that of IEEE 802.3 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF), taken over the 240 bytes of the
payload field in order, pad bytes included.

5 Cell Write Ports
==================

5.1 Ports
---------

Each slice n writes its admitted cells to the packet buffer on its own port.
The port has no ready.

=============== ==== ===== ========================================
Pin             Dir. Width Description
=============== ==== ===== ========================================
``cw<n>_valid`` out  1     one beat of a cell
``cw<n>_addr``  out  13    buffer slot, equal to the cell's pointer
``cw<n>_beat``  out  2     beat number, 0 to 3
``cw<n>_data``  out  512   beat data
=============== ==== ===== ========================================

5.2 Timing
----------

An admitted cell leaves as four beats in consecutive cycles, beat 0 first, with
one address. ``cw<n>_valid`` is 0 in every cycle that carries no beat, and
``cw<n>_addr``, ``cw<n>_beat`` and ``cw<n>_data`` then hold their last values.
During a core reset, and from its end until the first beat after it, these
three are undefined, because the clock gate of the cell-write stage is held
open while the reset is asserted. Cells of one slice leave in the order of the
slice's input. The decision reaches the slice at most 14 cycles after the
cycle in which the cell's last input beat was accepted, so beat 0 is at the
pins at most 18 cycles after it. Requests of one slice are at least four
cycles apart. A cell waits for request spacing when its slice's previous
request was issued less than four cycles before the cycle after the cell's
last beat, or later. The 14 cycles are reached by the second of two cells that
one ``tlast`` beat closes, and a cell that waits for no request spacing is
decided within 10. A refused cell is never written. The cell is announced on
``dq_enq_`` in the cycle after its last beat is at the pins.

6 Dequeue Port
==============

6.1 Ports
---------

The dequeue port serves the fabric scheduler. It has four groups.

================ ==== ===== =======================================
Pin              Dir. Width Description
================ ==== ===== =======================================
``dq_req_valid`` in   1     dequeue request
``dq_req_voq``   in   8     VOQ to dequeue
``dq_req_ready`` out  1     request accepted, registered
``dq_rsp_valid`` out  1     response
``dq_rsp_ptr``   out  13    pointer of the dequeued descriptor
``dq_rsp_bytes`` out  8     payload bytes of the cell
``dq_rsp_slice`` out  2     source slice
``dq_rsp_eop``   out  1     end of packet
``dq_rsp_trim``  out  1     end-marker of a trimmed packet
``dq_rsp_empty`` out  1     VOQ empty, nothing dequeued
``dq_rsp_error`` out  1     request refused, nothing dequeued
``dq_rel_valid`` in   1     pointer release
``dq_rel_ptr``   in   13    pointer released
``dq_rel_ready`` out  1     release accepted, registered
``dq_enq_valid`` out  1     a cell or end-marker became dequeueable
``dq_enq_voq``   out  8     its VOQ
================ ==== ===== =======================================

6.2 Requests and Responses
--------------------------

Every accepted request gets exactly one response, 6 cycles after the cycle in
which it was accepted, so responses come in request order. A request accepted
in cycle c for VOQ v is served in this order: the head of v is read in c + 3,
its descriptor in c + 4, and the new head is written in c + 6. The response table
gives the outcomes.

========== ======= ======== ===== ========= ==== ===== =====
Outcome    ptr     bytes    slice eop       trim empty error
========== ======= ======== ===== ========= ==== ===== =====
data cell  pointer 1 to 240 slice last cell 0    0     0
end-marker pointer 0        slice 1         1    0     0
empty      head    0        0     0         0    1     0
error      0       0        0     0         0    0     1
========== ======= ======== ===== ========= ==== ===== =====

A data cell's pointer is its buffer slot. An end-marker's slot holds no data
and closes a packet whose later cells were refused, so the egress line card
discards that packet. An empty answer names the VOQ's placeholder and changes
nothing. An error answer is given to a request that comes too soon (section
9.4), to every request for a frozen VOQ, and to a request whose head
descriptor is uncorrectable, which freezes that VOQ until a core reset.

A frozen VOQ also refuses every cell, as a VOQ mapped to a profile of
DROP_PROFILES or more does (section 8.4), and the other VOQs are not
affected. With R the cycle in which ``dq_rsp_error`` answers the request that
froze the VOQ, every cell of it whose last beat is accepted in cycle R - 3 or
later is refused. The outcome of a cell of it accepted before that is free.

``dq_req_ready`` is 1 from the cycle after ``core_ready`` rises, and it falls
for as long as any bank's write queue, counting the writes that arrive in that
cycle, holds five or more entries, and for at most 327 cycles in a row
(Aeolian-AQM Specification, section 6.4). It is registered, so it falls one
cycle after the queue reaches five. It stays low for long only while links
reach one bank in nearly every cycle, as when the tails of many VOQs lie in
that bank. Requests may be sent in every cycle, and a request is taken in
every cycle in which both valid and ready are 1.

6.3 Releases
------------

The fabric owns every pointer from a data-cell or end-marker response until it
releases it on ``dq_rel_``, exactly once, after it has read the cell. Pointers
from empty and error answers are never released. A released pointer is written
unlinked and becomes free. ``dq_rel_ready`` falls with ``dq_req_ready`` while a
write queue holds five or more entries. After a core reset it stays 0 until
TRAFFIC_EN has been set once, and clearing TRAFFIC_EN later does not close it.
Releases may come in any order and in any cycle.

6.4 Announcements
-----------------

``dq_enq_valid`` announces each linked cell and each end-marker once, with its
VOQ, when it has become dequeueable. Announcements come at most one a cycle and
in link order. A cell's announcement is on the pins in the cycle after its last
beat. An end-marker has no beats and is announced in the cycle in which a cell
decided with it would be. A request
for the VOQ accepted in the cycle of the announcement, or up to three cycles
before it, sees the new descriptor. One accepted four or more cycles before it
answers empty if that descriptor is the VOQ's head.

7 Register Access
=================

7.1 Ports
---------

The register block is an APB3 completer on ``apb_clk``.

=============== ==== ===== ========================================
Pin             Dir. Width Description
=============== ==== ===== ========================================
``apb_psel``    in   1     select
``apb_penable`` in   1     access phase
``apb_pwrite``  in   1     1 write, 0 read
``apb_paddr``   in   12    byte address, a multiple of 4
``apb_pwdata``  in   32    write data
``apb_prdata``  out  32    read data, valid with ``apb_pready``
``apb_pready``  out  1     access complete
``apb_pslverr`` out  1     access failed, valid with ``apb_pready``
=============== ==== ===== ========================================

7.2 Timing
----------

A transfer starts in the cycle in which ``apb_psel`` rises, and
``apb_penable``, which APB3 raises in the next cycle, is not read. An access to
an APB-domain register (ID, SCRATCH) completes with no wait state. Every other
address, mapped or not, is answered from the core domain, with its wait states.
A core-domain access crosses to the core and back through the handshake and
completes after four or five wait states, as the phase of the two clocks falls.
It acts in the core between its first cycle and ``apb_pready``, and a read
returns the register's value in one ``clk`` cycle of that time. A core-domain
access that fails because the core is not ready completes after one wait state.
Addresses are byte addresses of 32-bit registers, and an address that is not a
multiple of 4 is unmapped. ``apb_pslverr`` is 1 for an unmapped address, for a
write to a read-only register, and for a core-domain access while the core is
in reset or initialising, or that loses the core's ready state while it waits.
A failed write changes nothing.

7.3 Register Map
----------------

The register map lists every register. All are 32 bits wide, and unused bits
read 0.

===================== ================ ====== ====== ========== ===================================================
Address               Name             Domain Access Reset      Fields
===================== ================ ====== ====== ========== ===================================================
0x000                 ID               APB    RO     0x41514D01 identification
0x004                 SCRATCH          APB    RW     0          31:0 free for software
0x008                 CTRL             core   RW     0          0 TRAFFIC_EN
0x00C                 STATUS           core   RO     0          0 core ready, 1 uncorrectable seen, 15:8 frozen VOQ
0x010                 COMMIT           core   WO                0 copy the shadow set to the active set
0x014                 ADMIT_COUNT      core   RO     0          data cells linked
0x018                 DROP_COUNT       core   RO     0          cells refused
0x01C                 TRIM_COUNT       core   RO     0          end-markers written
0x020                 DEQ_COUNT        core   RO     0          linked descriptors dequeued
0x024                 CORR_COUNT       core   RO     0          corrected single-bit descriptor errors
0x028                 FREE_COUNT       core   RO                12:0 free pointers
0x02C                 WRED_SHIFT       core   RW     3          2:0 average weight, shadowed
0x030                 ECC_INJECT       core   RW     0          0 flip bit 0, 1 flip bits 0 and 1, self-clearing
0x100 + 4w            MAP[w]           core   RW     0          4i+3:4i profile of VOQ 8w + i, shadowed
0x400 + 0x40p + 0x10d PROFILE[p][d] +0 core   RW     0          15:0 min_th, 31:16 max_th, shadowed
0x404 + 0x40p + 0x10d PROFILE[p][d] +4 core   RW     0          7:0 slope, shadowed
0x408 + 0x40p + 0x10d PROFILE[p][d] +8 core   RW     0          15:0 tail_limit, shadowed
===================== ================ ====== ====== ========== ===================================================

w runs from 0 to 31, p from 0 to DROP_PROFILES - 1 and d, the drop
precedence, from 0 to 3. DROP_PROFILES is 9, so the profiles occupy 0x400 to
0x63B. Every other address is unmapped, and so is offset +0xC of each profile
entry.

7.4 Register Behaviour
----------------------

Counters are 32 bits and wrap, and a read during an update returns the value
before or after it. DEQ_COUNT counts data cells and end-markers dequeued, and
CORR_COUNT the corrected errors found by dequeue reads. FREE_COUNT (13 bits) is
the number of free pointers: those on the free lists (including the up to eight
that the banks hold ahead), in the pointer queue, and in the admission
partition's pointer buffer and end-marker reserves. It is 7,936 after
initialisation. FREE_COUNT also counts the pointers on their way from the
pointer queue to the buffer, those that slots have taken and that are not yet
decided, and the unused ones on their way back to a list, so during traffic it
can exceed the pointers in the places above by up to 12. An uncorrectable
descriptor met on a free list ends that list, and the pointers behind it stay
in FREE_COUNT but are not used again before a core reset.

Shadowed registers (WRED_SHIFT, MAP and PROFILE) are written into a shadow
set, and a read returns the shadow value. Writing COMMIT with bit 0 set copies
the whole shadow set into the active set, so a decision never uses a
half-written profile. The map, the profile fields and the shift are copied in
the cycles in which a cell uses each of them, so every cell is decided with
one committed set. COMMIT reads as 0. A core reset clears both sets, and with
all fields at 0 every cell is refused, so software must write and commit a
profile before traffic.

Each write of a nonzero value to ECC_INJECT arms exactly one injection, which
flips the named codeword bits of the first link that reaches its bank's write
queue after the write acts in the core. That link may be a cell or end-marker
decided up to six cycles before the write. Bit 0 alone gives a correctable
error, and bit 1 an uncorrectable one. The error is found when that descriptor
is dequeued. ECC_INJECT reads the armed value until that link is chosen and 0
after, so an injection stays pending while no cell or end-marker is linked. A
write of 0 disarms it. A second nonzero write before the injection is made
replaces the first, and one injection is made with the newer bits.

STATUS bit 1 is set by the first uncorrectable descriptor, met either at a
VOQ's head or on a free list. Bits 15:8 hold the VOQ of the first uncorrectable
head and stay 0 if only a free list met one. Both hold until a core reset. Bit
0 reads 1 whenever STATUS can be read, because a core-domain read fails while
the core is not ready. CTRL reads back as written.

8 Admission Rules
=================

8.1 Profiles
------------

Each VOQ maps to one profile through MAP. A profile holds, for each drop
precedence d, a minimum threshold, a maximum threshold, a slope and a tail
limit. A VOQ whose map entry is DROP_PROFILES or more has every cell refused.

8.2 Occupancy and Average
-------------------------

A VOQ's occupancy is its enqueue count minus its dequeue count, 16 bits modulo
2\ :sup:`16`. Both counts include end-markers. The occupancy seen by a cell
includes every cell of the VOQ decided before it. A dequeue counts from the
cycle after its head write (c + 6 for a request accepted in c), and dequeues
still in flight when the cell reads the counts are left out.

The WRED average of a VOQ is updated on every first cell, whether admitted or
refused. With occ the occupancy before the cell and avg the fully updated
average before the cell, the update is avg := avg + ((occ - avg) >>>
WRED_SHIFT), with a 17-bit signed difference, an arithmetic shift that rounds
down, and a 16-bit result.

8.3 WRED
--------

WRED judges a packet's first cell against the average A that it reads. A holds
the updates of every first cell of the VOQ decided four or more cycles before,
and none from the last three cycles. With the profile p and the drop
precedence d of the cell, the decision table applies, row by row in order.

=========== ============================================================
Condition   Decision
=========== ============================================================
A < min_th  pass
A >= max_th refuse
otherwise   refuse if lfsr < min(65535, (A - min_th) x slope), else pass
=========== ============================================================

lfsr is a 16-bit Fibonacci LFSR with polynomial x\ :sup:`16` + x\ :sup:`14` +
x\ :sup:`13` + x\ :sup:`11` + 1. It shifts right and takes bit 0 XOR bit 2 XOR
bit 3 XOR bit 5 into bit 15. A core reset seeds it with 0xACE1, and it steps in
every ``clk`` cycle from the end of the reset. Its value is never 0, so between
the thresholds a cell is refused with a probability of (X - 1) / 65535, where
X = min(65535, (A - min_th) x slope). The ports do not show which LFSR value a
decision took. A slope of 0 never refuses between the thresholds.

8.4 Refusal
-----------

A cell that does not belong to an already refused packet is refused if any of
the conditions below holds. The first two apply to first cells only.

- WRED refuses it (section 8.3).
- Its slice's reserved end-marker pointer is in use.
- Its VOQ maps to a profile of DROP_PROFILES or more, or is frozen (section
  6.2).
- Its occupancy is at least tail_limit[p][d] (tail-drop).
- No free pointer was at hand for its slot.
- Eight or fewer pointers are free in all (FREE_COUNT).

The second and fifth conditions depend on the pointer supply from the banks,
which the ports do not show, so during traffic they can refuse a cell at any
FREE_COUNT. At rest with nine or more pointers free, none of them behind an
uncorrectable descriptor on a free list (section 7.4), neither refuses a
cell.

8.5 Trimming
------------

Each slice's packet has three flags: open, linked (a cell of it is linked) and
refused. The trimming table gives the outcome of each cell.

=========================================== ====================================== ======================
Cell                                        Outcome                                Counted in
=========================================== ====================================== ======================
admitted                                    linked and written on ``cw<n>_``       ADMIT_COUNT
refused, earlier cells of the packet linked an end-marker closes the packet        DROP_COUNT, TRIM_COUNT
refused, no cell of the packet linked       nothing written                        DROP_COUNT
later cell of a refused packet              refused with no check, nothing written DROP_COUNT
=========================================== ====================================== ======================

A packet's last cell closes it, admitted or refused, and the slice's next cell
is a first cell. An end-marker has end of packet and trim set and no bytes. It
is linked into the VOQ like a cell, so it is announced, counted in the
occupancy, dequeued in order and released like a cell. End-markers are written
whatever the occupancy. The WRED average is updated by every first cell, and
by no other cell.

9 Meeting Requests
==================

9.1 Two-Port SRAMs
------------------

A read and a write of one address on one edge return the old word in every
register file. The meeting table states where the design meets this case.

================== ======================== ================================== ==========================================================================
SRAM               Read                     Write                              Outcome
================== ======================== ================================== ==========================================================================
holding buffer     cell beats to ``cw<n>_`` input beats and headers            a slot is written only after its last read, so they never meet
tail state         A1 of a cell             A4 of a cell three slots older     the old word is read, and forwarding supplies every update it misses
head state         request in E-1           E3 of a request three cycles older the old word is read, and the E3 head is forwarded into E0
dequeue-count copy A1 of a cell             E3 of a dequeue                    the old count is read, so the occupancy takes that dequeue one cycle later
================== ======================== ================================== ==========================================================================

9.2 Cells of One VOQ
--------------------

Cells of one VOQ may be decided in consecutive cycles, from different slices.
Each sees the counts and tail pointer left by the cell before it, and the
order of decision is the order of linking. Cells of different slices are
decided in slot order, and the order among slices is otherwise free.

9.3 Bank Reads and Queued Writes
--------------------------------

A bank read of a pointer with a queued write returns the newest queued write,
so a dequeue always sees the link or release written before it.

9.4 Dequeues of One VOQ
-----------------------

Requests for one VOQ accepted four or more cycles apart are served in order,
each seeing the head left by the one before. A request is answered with the
error flag, and nothing changes, if another request for the same VOQ was
accepted one, two or three cycles before it, whatever the answer to that
request. A scheduler that repeats a refused request every cycle is therefore
refused until it waits four cycles.

9.5 Empty VOQ
-------------

A request for an empty VOQ answers empty and changes nothing, and so does a
request that reaches a descriptor four or more cycles before its announcement
(section 6.4). An empty answer is not counted in DEQ_COUNT.

9.6 Pointer Release
-------------------

A release is written unlinked in its bank's write queue, and the pointer goes
to the pointer queue if it has room, else onto its bank's free list. A release
and a link write to one bank in one cycle are both queued, and the order of
the two is free because they name different pointers. Releases of different
pointers may come in any order. A pointer released twice, released after a
core reset from before it, or never handed out breaks the free lists, and the
outcome is undefined.

9.7 Register Access During a Core Reset
---------------------------------------

An APB access to a core-domain register during a core reset or the
initialisation after it ends with ``apb_pslverr`` and changes nothing. ID and
SCRATCH answer normally. An access whose setup phase begins one ``apb_clk``
cycle or more after ``core_ready`` rises completes normally.

9.8 Configuration During Traffic
--------------------------------

Map, profile and WRED_SHIFT writes change only the shadow set and may be made
during traffic. After a COMMIT each cell is decided wholly with the old set or
wholly with the new one. A packet whose map entry changes in mid-packet has
each cell judged by the profile in force at its decision. Clearing TRAFFIC_EN
stops each port at its next packet start and leaves the dequeue port
running.
