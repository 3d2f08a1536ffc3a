======================================
Scan shift and four-state reset checks
======================================

1 Design
========

Two simulations of the project's own stand beside the sign-off command,
which neither traces scan chains nor judges unknown values after a reset.
Both are make targets of ``checks/sim.mk`` and write a report of PASS and
FAIL lines in ``build/checks_sim``. A missing netlist or chain plan, a
simulator that stops with an error and a run that does not reach its end
are failures.

The scan shift check reads a level's final netlist (``final.v``) and its
chain plan (``place/scan_chains.json``). It traces every chain from its
scan input through buffers and inverters to its scan output, and holds the
traced flops to the plan in number and order. It also checks that each
flop's scan enable comes from ``scan_en`` without inversion and that its
clock reaches the planned clock port. The top links the partitions'
netlists, so chains 0 to 5 are traced and shifted through them against the
partitions' own plans. Every chain of the level is then shifted at once
with ``scan_en`` at 1 and both clocks at 10 ns, as in the shift
constraints, with the kit's cell models at zero delay. Each chain gets its
own pseudo-random stream. After the planned number of shifts the scan
output must equal the stream delayed by the chain length and inverted by
the traced parity, for as many further cycles as the chain has flops
(at least 512). Each SDFH stage inverts, so a chain of odd length with no
inverter between stages has parity 1.

The four-state check runs one bench per level from an all-unknown start.
The register files keep their models' random start contents. The bench
asserts each reset for its minimum length (``rst_n`` 8 ``clk`` cycles,
``apb_rst_n`` 4 ``apb_clk`` cycles), sends traffic, asserts the core reset
alone in mid-traffic and, at the top, the APB reset alone during an access.
From the end of the first reset to the end of the run, the control outputs
are judged in every cycle and the fields that a valid qualifies in every
cycle of that valid. The watched outputs are listed below.

============= ======================================================= ================================================================================
Level         Judged in every cycle                                   Judged with their qualifier
============= ======================================================= ================================================================================
``aqm_slice`` ``pkt_tready``, ``req_valid``, ``cw_valid``             request fields with ``req_valid``, ``cw_addr`` and ``cw_beat`` with ``cw_valid``
``aqm_admit`` ``rsp_valid``, ``ptr_credit``, ``ptr_return_valid``,    ``rsp_admit`` and ``rsp_addr``, link fields, ``hd_error`` and ``hd_ptr``,
              ``lnk_valid``, ``hd_valid``, ``cfg_ack``, ``init_done`` ``ptr_return``, ``cfg_hit`` and ``cfg_rdata``
``aqm_top``   ``pkt<n>_tready``, ``cw<n>_valid``, ``dq_req_ready``,   ``dq_rsp`` fields, ``dq_enq_voq``, ``cw<n>_addr`` and ``cw<n>_beat``,
              ``dq_rsp_valid``, ``dq_rel_ready``, ``dq_enq_valid``,   ``apb_pslverr``, and ``apb_prdata`` on reads
              ``apb_pready``
============= ======================================================= ================================================================================

The make targets are given in the next table.

============================= ==================================================================
Target                        Run
============================= ==================================================================
``scan-shift-<level>``        trace and shift of every chain of the level's final netlist
``fourstate-<level>``         four-state bench on the RTL and on the final netlists
``fourstate-rtl-<level>``     the RTL half alone
``fourstate-netlist-<level>`` the netlist half alone
``scan-shift-broken``         expected failure, slice with two scan inputs swapped
``fourstate-unreset``         expected failure, slice RTL with ``skid_valid`` left unreset
``sim-checks``                all of the above
``placed-netlists``           netlists written from the placed databases, for early runs
============================= ==================================================================

``SIM_SOURCE`` names the folder that holds each level's netlist and plan
(``build`` by default), so an early run can point at placed netlists.

2 Inputs
========

The runs below used the RTL at 321be24, the final netlists of the slice and
the admission partition as routed at the time, and, since the top has not
been routed, a netlist written from its placed database with the partitions'
final netlists linked in. The inputs are listed below.

============= ============================================== =========== ======================
Level         Netlist                                        Instances   Chains (flops)
============= ============================================== =========== ======================
``aqm_slice`` final netlist                                  20,522      1 (2,463)
``aqm_admit`` final netlist                                  26,889      2 (3,807 and 3,806)
``aqm_top``   placed netlist, partitions' final netlists     45,412      8 (6 through partitions,
                                                                         5,336 and 120 own)
============= ============================================== =========== ======================

3 Results
=========

The results are given below. The top's rows marked placed were run with
``SIM_SOURCE`` set to the placed inputs. With the default inputs both top
targets fail, because the top has no final netlist yet::

    FAIL scan shift aqm_top: no build/aqm_top/final.v
    FAIL fourstate aqm_top netlist: no build/aqm_top/final.v

=============================== ===================== ====== =============================================== ==========
Check                           Input                 Result Figures                                         Run time
=============================== ===================== ====== =============================================== ==========
scan shift ``aqm_slice``        final                 PASS   1 chain, 2,463 flops, parity 1, 0 mismatches    2.5 s
scan shift ``aqm_admit``        final                 PASS   2 chains, parities 1 and 0, 0 mismatches        3.7 s
scan shift ``aqm_top``          placed                PASS   8 chains, 0 mismatches                          10.9 s
four-state ``aqm_slice``        RTL                   PASS   5 watches, 983 cycles judged                    0.4 s
four-state ``aqm_slice``        final                 PASS   5 watches, 983 cycles judged                    0.8 s
four-state ``aqm_admit``        RTL                   PASS   15 watches, 1,566 cycles judged                 1.0 s
four-state ``aqm_admit``        final                 PASS   15 watches, 1,566 cycles judged                 1.2 s
four-state ``aqm_top``          RTL                   PASS   15 watches, 9,715 cycles judged                 1.1 s
four-state ``aqm_top``          placed                FAIL   10 of 15 watches fail, run stopped at 20 us     16.7 s
expected failure, scan shift    broken slice          PASS   trace and shift both fail                       2.5 s
expected failure, four-state    unreset slice RTL     PASS   ``pkt_tready`` and ``req_valid`` unknown        0.7 s
=============================== ===================== ====== =============================================== ==========

The chains of the top pass through the partitions as the chain table of the
Aeolian-AQM Specification (section 4) gives them. Chain 4 runs from
``scan_in[4]`` through the admission partition's chain 0 (3,807 flops,
parity 1), and chain 5 through its chain 1 (3,806 flops, parity 0).

4 Unknown Outputs at the Top after Power-up
===========================================

On the top's placed netlist, ``pkt<n>_tready`` and ``dq_rel_ready`` become
unknown when ``core_ready`` rises, and ``apb_pready`` 70 ns later::

    FAIL fourstate aqm_top netlist pkt<n>_tready: 19189 of 21207 cycles unknown, first at 1943.165 ns
    FAIL fourstate aqm_top netlist dq_rel_ready: 19190 of 21207 cycles unknown, first at 1942.224 ns
    FAIL fourstate aqm_top netlist apb_pready: 1799 of 1995 cycles unknown, first at 2013.300 ns

Traced back through the netlist, ``slice_enable`` takes the unknown from
``u_apb.u_core.traffic_en``, whose write enable is unknown because the core
side's state register (``u_apb.u_core.state``) is unknown from 12.7 ns on.
Both resets start together at time 0. The core reset ends after 8 ``clk``
cycles, and the core logic leaves reset at about 12 ns. The APB reset lasts
4 ``apb_clk`` cycles and reaches the APB side's request register later, so
for some cycles the core side reads a synchronised request that is still
unknown. ``armed`` and ``take`` then become unknown, and the state machine
never returns to a known state. In the RTL the same request is unknown, but
``if (!request_core)`` takes its else branch on an unknown condition, so the
RTL run hides it. In hardware the request holds one value until the APB
reset clears it, and an early request would be answered with ``pslverr``,
because ``core_ready`` is still 0. The design is therefore safe in silicon,
but the four-state check cannot show it.

The same netlist passes every watch when the core reset is released only
after the APB reset has ended (a bench variant kept out of the project)::

    watch pkt<n>_tready: 9741 cycles judged, 0 unknown
    watch apb_pready: 917 cycles judged, 0 unknown

The fix belongs in the APB register block. For example, the core side of the
handshake can also be held in reset while the APB reset is asserted,
synchronised into the core domain. The failure stays in the top's report
until then.

5 Failing Inputs
================

``scan-shift-broken`` writes a copy of the slice's final netlist in which
the flops a third and two thirds along the chain swap scan inputs. The chain
then skips 821 flops, which close into a loop::

    FAIL trace aqm_slice scan_in to scan_out: 1642 flops traced, 2463 planned, first difference at position 821
    FAIL shift aqm_slice scan_in to scan_out: length 2463, parity 0, 2463 bits compared, 1185 mismatches, 0 unknown, first at cycle 2464

``fourstate-unreset`` removes the reset of ``skid_valid`` from a copy of the
slice's input stage and runs the slice bench on it::

    FAIL fourstate aqm_slice rtl pkt_tready: 64961 of 65015 cycles unknown, first at 32.935 ns
    FAIL fourstate aqm_slice rtl req_valid: 65003 of 65015 cycles unknown, first at 10.351 ns

Each target passes only if its simulation ran to the end and saw the fault.

6 Not Checked
=============

- The top's final netlist, which does not exist yet. Its results above rest
  on the placed top.
- Timing. Netlists run at zero delay with timing checks off, so shift-path
  hold and the ``scan_en`` tree are left to the timing sign-off in shift
  mode.
- Capture cycles and test patterns. Only shift is simulated, and no fault
  coverage is measured.
- Unknown register-file contents. The macro models start with random words.
- A random start state of two values, and seeds other than 1.
- Data outputs (``cw<n>_data``, ``apb_prdata`` on writes, ``scan_out``
  in functional mode).
- The partitions' neighbours. The partition benches answer requests,
  pointers and bank reads with simple models of the top, not with its RTL.
