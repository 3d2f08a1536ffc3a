==========================
Placed timing of the top
==========================

1 Design
========

The top was placed on the partitions' placed abstracts with the floorplan of
the record of the top's placement, and timed at SS (0.63 V, 100 C) with 5% OCV,
30 ps of setup uncertainty and ideal clocks. Every figure rests on abstracts
and typical-only SRAM views, so all are estimates. The starting point is the
run ``top_final`` (RTL of 8ccdd0c), which misses setup by 368.7 ps over 1,193
endpoints. Every change below keeps the cycles seen at the ports, and the
top-level testbench passes all 16 of its items after each one.

2 Causes
========

Two paths carried most of the misses. The link write left the last stage of
the delay line, passed the descriptor mux, the SEC-DED encoder and the error
injection, and then fanned out to the write queues of all four banks, about
100 um apart::

    Startpoint: u_link_delay.stage_entry[6][45]$_DFF_P_
    Endpoint: u_bank0.entry_code[5][31]$_DFFE_PP_
      1238.6   data arrival time
      -364.5   slack (VIOLATED)

The dequeue loop's E1 step selected the forwarded queue word, decoded it and
chose the bank before the admission partition's next-pointer inputs. The E0
step compared the head pointer, which arrives from the partition at 328 ps,
with every queued write of all four banks before the pick register, through a
priority select of the newest match::

    Startpoint: u_admit (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_bank0.pick_held[0]$_DFF_P_
     327.6  327.6 v u_admit/hd_ptr[6] (aqm_admit)
      1057.4   data arrival time
      -175.6   slack (VIOLATED)

3 Changes
=========

The changes were made in the top's RTL and in the setup repair of the
placement stage.

* The link codeword is encoded from the delay line's second-last stage. The
  last stage is kept once per bank, next to its write queue. A return or a
  release links to its bank's free-list head, whose check bits the free lists
  keep in a register, selected from precomputed candidates. The link that
  takes an ECC_INJECT request is chosen one stage earlier, and the refill
  error event is registered once before it crosses to the register block.
  Both move by one core cycle behind the asynchronous APB crossing only.
* Only the newest queued write of an index stays live, so a read matches at
  most one entry and needs no priority select. A queued word is kept clean,
  with its injected flips beside it, so a forwarded word needs no decoder.
* The read address and the live flags are registered in the read cycle, and
  the compare with the queue runs in E1 beside the SRAM access. The head
  pointer then only reaches the address register and the SRAM pins in E0.
* The uncorrectable and corrected flags are looked up from the syndrome
  instead of following the 32 column compares.
* Placement runs a second setup repair and legalisation after the first,
  because legalisation moves the repaired cells.

4 Runs
======

The table lists the runs in order. Each adds to the one before unless it
says otherwise.

======================= ========= =========== ========= ======= =====================================================
Run                     WNS (ps)  TNS (ps)    Hold (ps) Cells   Change
======================= ========= =========== ========= ======= =====================================================
``top_final``           -368.7    -128,658    -2.6      36,019  none
``top_link_encoded``    -178.2    -13,417     -3.9      37,192  link encoded early, one lane register per bank
``top_live_entries``    -326.3    -19,864     -4.2      40,888  live entries, clean queued words
``top_head_check``      -193.6    -14,897     6.4       40,114  head check bits selected, releases end live entries
``top_second_repair``   -182.9    -8,836      6.4       40,189  second setup repair after legalisation
``top_read_compare_e1`` -103.0    -3,504      -2.5      38,730  queue compare in E1
``top_bank_qualified``  -243.1    -17,369     -2.8      38,068  each bank qualifies its dequeue result (withdrawn)
``top_repair_margin``   -110.2    -7,547      -2.9      39,958  second repair with 50 ps margin (withdrawn)
``top_syndrome_tables`` -183.8    -9,232      -4.7      39,164  corrected flag also from a table (withdrawn)
``top_column_compares`` -189.1    -10,233     6.4       37,503  uncorrectable flag from the column compares (withdrawn)
======================= ========= =========== ========= ======= =====================================================

The run ``top_live_entries`` added a compare of the release pointer and of the
initialisation index with every queued entry, and recomputed the head's check
bits after the head select. Both lay on long paths and were rebuilt before
``top_head_check``. The withdrawn runs are kept because they decided against
their changes. The flow repeats a run exactly, and ``top_read_compare_e1``
gave -103.0 ps again on the committed state. Small changes of the decoder's
logic, however, moved the worst path by 80 ps, because they move the decoder's
cells along the 67 um row of read-data pins of each bank.

The second setup repair runs at every level. It took the slice from -8.1 ps
to +5.7 ps (1,983 tracks of overflow against 2,182) and left the admission
partition's placement unchanged at +12.2 ps.

5 Remaining failures
====================

In ``top_read_compare_e1`` the worst paths start at the registered read
address of a bank and end at the dequeue response registers or at the
admission partition's next-pointer inputs. They pass the compare with the ten
queued entries, the select of the forwarded word, the bank select and the
gating of the response fields::

    Startpoint: u_bank0.read_index_held[5]$_DFF_P_
    Endpoint: u_dequeue_port.dq_rsp_slice[1]$_DFF_P_
     321.9 ^ _23270_/Y (AO32x1_ASAP7_75t_L)
     618.3 ^ rebuffer26861/Y (BUFx3_ASAP7_75t_R)
      989.8   data arrival time
      -103.0   slack (VIOLATED)

The path from the SRAM's read data through the decoder to the partition
follows at -54.2 ps, and the response registers of the dequeue port stand far
from their pins on the notch (-63.7 ps from ``dq_rsp_ptr[3]`` to its pin).
The target of -47 ps is not reached.

6 Pins and bank strips
======================

The pins of the dequeue port, ``clk`` and ``rst_n`` were snapped to the
die's bounding box, which put them 196 um north of the notch and outside the
outline. They now stand on the notch's edges. The dequeue response registers
then meet their pins, but bank 0's decoder spreads into the channels east of
its macro and sets the new worst path::

    Startpoint: u_bank0.u_ram.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_dequeue_port.dq_rsp_bytes[4]$_DFF_P_
      1018.6   data arrival time
      -137.0   slack (VIOLATED)

Each bank's registers, and every gate whose registered fan-in lies in that
bank alone, were then held in a strip along the bank's pin edge during
global placement. The table lists these runs, each on the pins above. With
four strips, global placement put about 3,700 of the top's cells over the
partitions, and repair added 36,000 to 41,500 cells. The pairs and triples tried
did not do so, but with three the decoder of the bank left without one
spread instead, and sharing one strip across the middle channel was worse
still. The strips were withdrawn and only the pins were kept.

======================== ========= ============ ========= ======= ===================================================
Run                      WNS (ps)  TNS (ps)     Hold (ps) Cells   Change
======================== ========= ============ ========= ======= ===================================================
``top_read_compare_e1``  -103.0    -3,504       -2.5      38,730  none
``top_notch_pins``       -137.0    -5,338       -6.8      39,385  pins on the notch (kept)
``top_bank_strips_wide`` -3,651.6  -3,602,395   2.2       74,697  four strips, each to the middle of its channel
``top_bank_strips``      -2,669.0  -3,392,294   -0.4      80,264  four strips 5.4 um wide
``top_three_strips``     -131.5    -15,356      -7.0      38,765  banks 0, 1 and 3 only
``top_shared_strip``     -251.8    -44,278      -8.0      42,817  banks 1 and 2 share one strip across the channel
======================== ========= ============ ========= ======= ===================================================

The target of -47 ps is not reached. The floorplan check does not notice a
pin outside the outline, because it names a pin's side by the nearest edge.

7 Not checked
=============

No clock tree, routing or hold repair was run. The partitions' timing views
come from their placed databases. The equivalence check and the sign-off
checks other than the testbench were not run on these netlists.

8 Response in E3
================

The dequeue response now leaves six cycles after acceptance, so the decoded
descriptor is held for one cycle before the response registers. The run
``top_branch_start`` (RTL of 64dd2c4, still with the five-cycle response,
which the testbench no longer accepts) misses setup by 225.0 ps. Its worst
paths ran from the SRAM through the decoder and the uncorrectable lookup to
the admission partition, and from the queue compare, whose match ended about
340 ps of repeaters away from the select it drives::

    Startpoint: u_bank1.u_ram.u_macro
    Endpoint: u_admit (rising edge-triggered flip-flop clocked by clk)
     251.9 v u_bank1.u_ram.u_macro/rd_out[29] (fakeram7_2048x39)
    1089.9 ^ u_admit/nx_uncorr (aqm_admit)
    -225.0   slack (VIOLATED)

    Startpoint: u_bank2.entry_index[7][3]$_DFFE_PP_
     247.1 ^ remap31022/Y (NAND2x1_ASAP7_75t_L)
     589.2 ^ rebuffer12736/Y (BUFx6f_ASAP7_75t_L)
    1063.2 v u_admit/nx_ptr[7] (aqm_admit)
    -194.9   slack (VIOLATED)

The write queue limit also failed at -172.9 ps, because the release register
of the dequeue port reached all four queues, passed an adder there and came
back to ``dq_rel_ready`` and ``dq_req_ready``.

The following changes were made in the top's RTL.

* Each bank's response fields and its corrected and uncorrectable flags are
  registered in E2, and the bank is chosen after the register, so the
  ``dq_rsp_`` registers are loaded in E3. The counter events leave with the
  response, as they did before, one cycle later than in the five-cycle design.
* The queue compare runs in the read cycle and its match is registered. The
  dequeue index and the refill index each have their own compare, so the late
  head pointer only passes its compare and the read select. The result equals
  that of the compare in E1, because entries live in the read cycle keep
  their contents into the next one.
* The next pointer and linked bit sent to the admission partition flip a
  data bit when the three syndrome bits of its column are set. This decode is
  one level shallower and differs from the full decode only for an
  uncorrectable word, whose fields the partition ignores. An assertion checks
  that both agree on every correctable word.
* The bank is selected for ``nx_`` by an AND-OR with a registered one-hot
  select.
* Each bank gives its write queue limit for the cases with and without a
  release in the cycle, from its occupancy and lane A, and the dequeue port
  picks one with its own release register. Initialisation writes are left out
  because ``core_ready`` and the release enable are 0 while they run, which
  two new assertions check.

The table lists the runs on the partitions' placed abstracts of ed7de04. Only
``top_response_e3`` is kept. The testbench passed all 16 items on its RTL and
on the RTL of ``top_loop_decode_all``.

======================== ========= ========== ========= ======= ======================================================
Run                      WNS (ps)  TNS (ps)   Hold (ps) Cells   Change
======================== ========= ========== ========= ======= ======================================================
``top_branch_start``     -225.0    -8,213     -6.6      37,778  none
``top_response_e3``      -35.9     -455       -6.6      40,251  response in E3, compare in E0, column decode, limit
``top_loop_decode_all``  -166.8    -6,860     -6.9      38,765  flags from the codeword parity, column decode for the
                                                                response, occupancy select (withdrawn)
``top_response_decode``  -111.2    -5,166     -6.6      40,472  as above without the parity flags (withdrawn)
``top_occupancy_select`` -119.3    -5,200     -7.9      40,384  occupancy select only (withdrawn)
======================== ========= ========== ========= ======= ======================================================

The withdrawn changes took logic off their paths or left it as it was, yet
each made the worst path 75 to 130 ps longer. In their placements the
decoders of the inner banks spread out of their channel, and the repeater
trees of the head pointer, which now loads 40 compares per bit, grew.
``top_response_e3`` gave -35.9 ps again on a second run of its committed
state. The parity form of the flags did not survive synthesis, and the worst
flag path still started at the syndrome.

In ``top_response_e3`` 36 endpoints fail. The worst is the uncorrectable flag
of bank 0, where the lookup from the syndrome takes 220 ps::

    Startpoint: u_bank0.u_ram.u_macro
     259.0 v u_bank0.u_ram.u_macro/rd_out[16] (fakeram7_2048x39)
     532.9 v remap37300/Y (XOR2x1_ASAP7_75t_L)
     789.5 v _26070_/Y (AO332x2_ASAP7_75t_L)
     900.9 ^ u_admit/nx_uncorr (aqm_admit)
     -35.9   slack (VIOLATED)

The same flag reaches the response register at -35.4 ps and the free lists
at -32.0 ps, and six ``nx_ptr`` bits fail by up to 22.7 ps. The E0 paths from
the head pointer to bank 3's address pins and to bank 2's occupancy miss by
up to 23.4 ps. The write queue limit now passes with 68.0 ps to spare, and the
response registers with 101.7 ps.

Two scan outputs fail in the functional mode, ``scan_out[5]`` by 28.8 ps
and ``scan_out[0]`` by 6.2 ps. The admission partition's ``scan_out[1]``
leaves its abstract at 295 ps, and ``u_slice0`` lies about 300 um from the
north edge, so neither path fits in the 625 ps that the output delay of
283 ps leaves. The scan pins already stand at the end of the north edge
nearest both, so pins cannot close this. It needs a change of the functional
constraint on ``scan_out``, which carries data only in the shift mode, and
that change was not made.

The target of -47 ps is met at placement. No clock tree, routing or hold
repair was run, the equivalence check and the sign-off checks other than the
testbench were not run, and the four-state simulation was not run.

9 Decoders beside the read pins
===============================

The fix of the register handshake during an APB reset (ec8e9b9) changed four
flops and two gates in the register block, yet the run ``top_apb_reset_hold``
missed setup by 156.3 ps against 35.9 ps before. Synthesis had remapped the
whole flat top. The worst paths again ran from a bank's SRAM through the
syndrome and the uncorrectable lookup to the admission partition, now from
bank 2. Its syndrome tree ran from the channel west of bank 2 (x 185 um) to
the column east of bank 3 (x 229 um) and back::

    Startpoint: u_bank2.u_ram.u_macro
     254.4 v u_bank2.u_ram.u_macro/rd_out[20] (fakeram7_2048x39)
     341.5 v remap34183/Y (XNOR2x1_ASAP7_75t_L)
     522.6 v remap33240/Y (XNOR2x1_ASAP7_75t_L)
    1018.4 ^ u_admit/nx_uncorr (aqm_admit)
    -156.3   slack (VIOLATED)

The cells driven from each bank's read pins were traced in the placed DEF.
Bank 0's decode cone lay wholly in the middle channel, 40 um from its own
pins, about a fifth of bank 2's lay in bank 3's column, and 270 of bank 2's
queue flops stood in the column west of bank 0. Nothing in the netlist or
the floorplan tied a bank's decoder to its pins.

The following changes were made.

* Synthesis keeps ``aqm_bank_ctrl`` and ``aqm_secded_dec`` of the top as
  units and writes the netlist flat with their instance paths. A change
  elsewhere no longer remaps a decoder, and its cells can be found by name.
* Global placement holds each bank's decoder (``u_bank<n>.u_decoder``) in a
  box on the bank's pin side that spans the read-data pins (the top 68 um of
  the bank). A column shared by two facing pin edges is split at its middle.
* Each bank gates its next pointer, linked bit and uncorrectable flag with
  its own registered dequeue read, and the dequeue port only ORs the four
  banks. The one-hot bank select in the dequeue port is removed.
* The uncorrectable flag is taken from the codeword parity, which equals the
  syndrome's parity because every column has odd weight. An even syndrome is
  uncorrectable unless it is zero, and an odd one when it has five or more
  bits set or is one of the three unused weight-3 patterns. This is exactly
  the table of the decoder for all 128 syndromes. The new assertion
  ``uncorrectable_exact`` compares the two on every known codeword.
* The forwarded queue word is selected inside the decoder, after the decode.
  In ``top_parity_flag`` that select had been placed by the write queue,
  56 um south of the decoder.

The table lists the runs on the partitions' placed abstracts of ed7de04.
Each adds to the last run that was kept. The testbench passed
all 16 items after each RTL change.

======================== ========= ========== ========= ======= =======================================================
Run                      WNS (ps)  TNS (ps)   Hold (ps) Cells   Change
======================== ========= ========== ========= ======= =======================================================
``top_apb_reset_hold``   -156.3    -3,560     -6.9      39,217  none (ec8e9b9)
``top_decoder_regions``  -258.2    -37,505    -8.3      41,986  kept bank controllers and decoders, decoders held
``top_bank_gated_loop``  -65.1     -975       -7.2      39,930  each bank gates its loop fields
``top_parity_flag``      -67.5     -1,198     -6.7      40,251  uncorrectable flag from the codeword parity
``top_decoder_select``   -52.8     -667       -7.0      40,973  forwarded word selected in the decoder
``top_ordered_or``       -105.6    -11,867    -7.9      43,249  banks ORed from the east (withdrawn)
``top_loop_chain``       -124.0    -2,061     -6.6      40,282  loop fields ORed bank by bank, east to west (withdrawn)
======================== ========= ========== ========= ======= =======================================================

In ``top_decoder_regions`` every decoder was ready about 540 ps after the
clock, but the bank select in the dequeue port was placed 140 um north of
the banks, and bank 3's next pointer took 580 ps to reach the partition. The
gated loop fields removed that select. In ``top_bank_gated_loop`` the
uncorrectable lookup after the syndrome still took ten levels (446 ps to
767 ps), and in ``top_parity_flag`` it no longer set the worst path.

The run ``top_ordered_or`` wrote the OR of the banks as a chain ending in
bank 0. It remapped the flat rest of the top, and the worst paths moved to
the link delay, the free lists and the pointer queue, so it was withdrawn.
The flat logic outside the kept units still moves the result by tens of
picoseconds for small changes. The run ``top_loop_chain`` passed the loop
fields through the banks, each ORing in its own, so that the OR follows the
way west. Bank 3's flag then passed three ORs placed along the north ends of
the banks and reached the partition at 988.0 ps, so this was withdrawn too.

A second run of the committed state of ``top_decoder_select`` (6b95589) gave
-52.8 ps again. In it 20 endpoints fail. The worst is bank 0's
uncorrectable flag, whose decoder stands 9 um from the partition's pins. The
OR of the four banks was built with bank 0 entering a gate in the middle
channel, 45 um east, and coming back. The AO22 below stands at x 129 um and
the AO21 at x 173 um::

    Startpoint: u_bank0.u_ram.u_macro
     258.3 ^ u_bank0.u_ram.u_macro/rd_out[31] (fakeram7_2048x39)
     688.6 ^ remap28689/Y (AO22x1_ASAP7_75t_L)
     821.7 ^ remap29989/Y (AO21x1_ASAP7_75t_L)
     922.7 v u_admit/nx_uncorr (aqm_admit)
     -52.8   slack (VIOLATED)

The scan input ``scan_in[0]`` reaches ``u_slice0`` at -48.2 ps in the
functional mode, through 300 um of repeaters from the north edge. Like the
scan outputs of section 8, it carries data only in the shift mode, and it
needs a change of the functional constraint. The E0 paths from the head
pointer to the queue compares of banks 2 and 3 follow at -30.6 ps. The target
of -47 ps is not reached.

No clock tree, routing or hold repair was run. The equivalence check, the
four-state simulation and the sign-off checks other than the testbench were
not run on these netlists, and the effect of the kept units on the
equivalence job is unchecked.

10 Placement on the rebuilt partitions
======================================

The top was placed once more on the frozen RTL (bc15501), with the 8 um
channels, the west rows and the bus repeater chains of the top's routing
work, and with the placed abstracts of the rebuilt partitions, whose scan
chains now start and end beside their ports. The run ``top_final_abstracts``
gives -48.2 ps at SS (TNS -638.1 ps) and hold -9.0 ps, with 43,439 cells.
The scan input and output paths no longer appear among the failures. The
worst path runs from the head pointer, which leaves the partition at
344 ps, through the bank select and a write queue's occupancy adder in
bank 2::

    Startpoint: u_admit (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_bank2.occupancy[3]$_SDFF_PP0_
     344.2 v u_admit/hd_ptr[11] (aqm_admit)
     721.4 ^ u_bank2._2869_/A (INVx2_ASAP7_75t_L)
     935.2 v u_bank2.occupancy[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
     -48.2   slack (VIOLATED)

The placement misses the target of -47 ps by 1.2 ps. The adder could take
its two results ahead of the bank select, as the write queue limit does since
``top_response_e3``, but that is an RTL change after the freeze and was not
made in this pass. With the partitions' routed views instead of their placed
abstracts, the same placement reads -150.3 ps, because the views carry the
slice's own failing packet-input paths to its pins.

A trial that formed both occupancy counts of each bank ahead of the dequeue
read, with the drain selecting between them, passed the bench but placed at
-139.7 ps (run ``top_occupancy_sums``, working tree). The worst path moved to
bank 1's pick register into the partition's next-pointer inputs, so the
change was withdrawn and the RTL stays as frozen. The placement still moves
by about 100 ps for a change inside one kept unit.

11 Late select of the occupancy
===============================

The state of section 10 was placed again (5503bee), and the run repeated
``top_final_abstracts`` exactly: -48.2 ps, TNS -638.1 ps, hold -9.0 ps. Two
changes were then tried in a working tree, in this order.

* Each bank formed its occupancy count with and without a dequeue read
  ahead of ``dq_read`` and let ``dq_read`` pick the count last, with an
  assertion that the picked count equals the original sum (run
  ``top_late_select``).
* The cells between the partition's ``hd_*`` and ``nx_*`` pins and the
  banks (the OR of the four banks and the head pointer's decode into each
  bank's dequeue read, 55 cells up to six levels deep) were held during
  global placement in a box of the column between ``u_admit`` and bank 0,
  around the partition's pins (run ``top_loop_region``).

The table gives the results on the placed abstracts.

========================= ========= ========== ========= ======= =============================================
Run                       WNS (ps)  TNS (ps)   Hold (ps) Cells   Worst path
========================= ========= ========== ========= ======= =============================================
``top_final_abstracts``   -48.2     -638.1     -9.0      43,439  ``u_admit/hd_ptr[11]`` to bank 2's occupancy
``top_late_select``       -175.9    -8,933.6   -8.0      42,478  bank 2's SRAM to ``u_admit/nx_ptr[2]``
``top_loop_region``       -65.5     -2,590.1   -8.2      42,184  bank 2's SRAM to ``u_admit``
========================= ========= ========== ========= ======= =============================================

In ``top_late_select`` the occupancy path was gone, but the rest of the top
was placed anew. Bank 2's next pointer was decoded beside its read pins at
554 ps, and the OR of the banks then took it east to x 235 um, back west to
x 121 um and north to (123.6, 191.2) um, so it reached ``nx_ptr[2]`` at
1,027.5 ps. The box of ``top_loop_region`` recovered 110 ps of that. Its
remaining paths are bank 2's and bank 3's reads into ``u_admit`` (-65.5 ps
and -52.1 ps), the link delay's stage entries into the descriptor writer's
bank code (-54.4 ps), ``u_admit`` into ``u_bank1.pick`` (-53.7 ps) and a
slice's scan output to ``scan_out[0]`` (-52.1 ps). Keeping the dequeue port
as a unit of its own in synthesis, so that its cells can be held by name,
was not tried.

Neither change was kept, because neither reached the -47 ps of section 10,
and the RTL stays as frozen. The bench was not run on the late select.
The target is still missed by 1.2 ps, on ``top_final_abstracts``.
