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
=====================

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
