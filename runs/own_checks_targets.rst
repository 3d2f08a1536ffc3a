======================================
Flat timing and the unmeasured targets
======================================

1 Design
========

Two of the project's own checks cover what sign-off leaves out. The flat
timing check links ``aqm_top`` with its four ``aqm_slice`` copies and its
``aqm_admit`` as netlists, reads the top's SPEF and each copy's SPEF into its
instance, and times each mode at SS and at FF in a session of its own with
propagated clocks. The target check judges utilization, the channels between
partitions, the SLVT share, the summed IR drop of the top and a partition,
and the clock slew at the clock-tree pins, on the final layouts and the
sign-off runs.

The make targets are listed below.

======================= ==========================================================
Target                  Work
======================= ==========================================================
``flat-timing``         Flat timing of ``func`` and ``shift`` at SS and FF, from
                        ``build/signoff/LEVEL/layout/final.v`` and
                        ``build/signoff/LEVEL/parasitics/CORNER.spef``
``targets``             Utilization, channels, SLVT share, IR drop and clock slew,
                        from ``build/LEVEL/final.def``, ``build/LEVEL/synth.v``
                        and ``build/signoff/LEVEL/ir``
``targets-cases``       Each target on its bad input in ``tests/cases``
``flat-timing-cases``   The flat check on a missing netlist, parasitics with no
                        net and a tightened constraint
``checks-cases``        Both sets of cases
======================= ==========================================================

Every input folder can be given on make's command line (``SIGNOFF_RUNS``,
``FLAT_RUN_LEVEL``, ``FLAT_SDC_MODE``, ``TARGETS_ARGS``), and the results go
to ``CHECKS_OUT``. The flat sessions run one after another with two threads.

2 Rules
=======

The flat check fails on a missing netlist, SPEF, library or constraint file,
on a SPEF that the timer cannot read, on any loaded driver without
parasitics or with only part of them, and on negative setup or hold slack. A
driver whose net has no load has no wire and no SPEF entry, so it is counted
and not failed (713 full-adder carry outputs in the slice). The SPEF is read
before the constraints and again after them, as sign-off does. The Liberty of
the integrated clock gate is read from a copy without the enable condition
on its output arcs, because the timer passes no clock edge through a gate
whose enable is held at 1, which leaves the registers behind it untimed in
shift.

The paths across a partition boundary are those through a pin of a copy.
For each pair of owners (the top or a copy) the worst path is printed, and
the full reports go to ``MODE_CORNER.paths``. The port delays count from the
mean clock arrival of every register of the flat design, partitions
included, so they differ slightly from the top's own sign-off run, where the
partitions are views.

The bars of the target check are given in the table below.

============= ===================================================== =================================
Target        Bar                                                   Source
============= ===================================================== =================================
utilization   start (synthesis cell and SRAM area over the final    Specification, section 8.1
              core) within 1 point of 54% at the slice and 52% at
              the admission partition, at most 52% at the top
channels      at most 12 um between any two facing partitions       Specification, section 8.3
SLVT share    at most 25% of each level's own cells, without fill,  Specification, section 10.2
              decap and taps
IR drop       top plus partition at most 3% per rail                Specification, section 10.1
clock slew    the SDC's ``set_max_transition -clock_path``, where   Constraints of each level
              one is set
============= ===================================================== =================================

The specification fixes utilization at the start and sizes each outline from
it, so the starting figure is judged and the final one is printed beside
it. A partition's core grows in whole row pairs of 0.54 um, each about 0.9% of
its core, which is the reason for the one point. The top counts every cell
and SRAM of the design over the L core without the notch. The IR target adds
the two worst drops of each rail, which bounds the drop at any place inside
the partition. No constraint file sets ``set_max_transition -clock_path``, so
the clock slew target is not applicable. If a limit is added, the check
fails until clock-tree pin slew is measured, because it does not measure it.

3 Runs
======

No level but the slice is routed, so neither check has run on the assembled
design. Every target that needs the top or the admission partition fails as
a missing input, and the flat figures of budget version 1 are still to be
taken.

3.1 Flat timing of the slice alone
----------------------------------

The routed slice and its whole sign-off run in ``build/route`` were timed as
a level of its own, with ``FLAT_TOP=aqm_slice``. The table compares the
check's figures with the sign-off run's.

===== ====== ========== =========== ========= ========= ========================
Mode  Corner Setup WNS  Setup TNS   Hold WNS  Hold TNS  Sign-off setup and hold
===== ====== ========== =========== ========= ========= ========================
func  SS     -60.38 ps  -866.18 ps  18.32 ps  0         -60.12 ps, 18.58 ps
func  FF     21.96 ps   0           -0.99 ps  -0.99 ps  21.93 ps, -1.01 ps
shift SS     3574.76 ps 0           18.32 ps  0         3575.23 ps, 18.58 ps
shift FF     3750.47 ps 0           -0.99 ps  -0.99 ps  3750.53 ps, -1.01 ps
===== ====== ========== =========== ========= ========= ========================

The check agrees with sign-off within 0.5 ps and fails three of the four
sessions, as it must on this layout. The worst setup path enters at the
reply inputs::

    flat func  SS setup WNS    -60.38 ps  TNS     -866.18 ps  failing endpoints 35
    FAIL setup slack -60.38 ps
    flat func  FF hold  WNS     -0.99 ps  TNS       -0.99 ps  failing endpoints 1

Each session took about 2 s.

3.2 Link of the hierarchy
-------------------------

The top and admission netlists of the early check (synthesised, with no
tree) were linked with the routed slice netlist, and the slice SPEF was read
into each copy. The link found ``u_slice0`` to ``u_slice3`` and ``u_admit``
as netlists, the session took 13 s, and the check failed on the missing
SPEF of the top and of ``aqm_admit``::

    FAIL 19288 loaded drivers in aqm_top have no parasitics
    FAIL 18787 loaded drivers in u_admit have no parasitics
    FAIL 18 loaded drivers in u_slice3 have no parasitics
    FAIL 1159 drivers are only partly annotated

The 1,159 partly annotated drivers are the slice's port nets, whose other
half lies in the top's SPEF. A wrapper around one slice with a SPEF of its
own for those nets left none partly annotated, so the boundary nets join once
the top's SPEF is read. The 18 drivers of ``u_slice3`` drive its request
outputs (``req_voq`` and ``req_dp``), whose nets also have a load inside the
slice. Why only this copy lacks them is not yet explained, and the first
complete run will show whether they are annotated.
The slack of this run means nothing, because the top had no clock tree.

3.3 Targets
-----------

The routed slice passes its two level targets. The placed databases of all
three levels (``5_place.def`` with their synthesis) were also checked, as a
trial of the top's outline and channels. The table gives the figures.

============================ ====================================== ===========
Target                       Figure                                 Verdict
============================ ====================================== ===========
utilization, routed slice    start 53.9%, final 67.6%               pass
SLVT share, routed slice     0 of 19,028 cells                      pass
utilization, placed top      start 50.7% of 70,650 um2, placed      pass
                             58.3%
utilization, placed slice    start 53.9%, placed 60.7%              pass
utilization, placed admit    start 52.0%, placed 61.5%              pass
channels, placed top         widest 4.00 um (four channels)         pass
SLVT share, placed levels    0% at every level                      pass
IR drop                      slice 0.79% on VDD and VSS, no top run fail
clock slew                   no clock-path limit in the constraints not
                                                                    applicable
============================ ====================================== ===========

The routed slice's final figure equals the sign-off run's own utilization
(67.56%) and cell count.

4 Failure Cases
===============

Every check was seen to fail on a bad input. ``make checks-cases`` passes
only when each one fails with the line below.

=================== ======================================== =========================================
Case                Input                                    Line printed
=================== ======================================== =========================================
targets_slvt        3 SLVT of 8 cells, with fill and taps    ``FAIL slvt:aqm_slice 37.5%``
targets_channel     ``u_slice1`` 14 um above ``u_slice0``    ``FAIL channels:aqm_top widest 14.00 um``
targets_utilization eleven flops in a 10.5 um2 core          ``FAIL utilization:aqm_slice start 30.6%``
targets_ir          2.20% at the top and 0.90% in the slice  ``FAIL ir:aqm_top+aqm_slice 3.10% on VDD``
                    on VDD, an admission report without its  and ``not judged`` for ``aqm_admit``
                    percentage line
targets_clock_slew  a 60 ps clock-path limit                 ``FAIL clock_slew``
targets_missing     no layout folder                         ``not judged: missing layout``, each target
flat_missing        no run folder                            ``FAIL missing netlist``
flat_annotation     a SPEF header with no net                ``FAIL 20156 loaded drivers ... no
                                                             parasitics``
flat_slack          400 ps of setup uncertainty              ``FAIL setup slack -430.38 ps``
=================== ======================================== =========================================

A SPEF cut off after its header also failed, with the reader's message, and
the check went on to report the unannotated drivers.

5 Not Checked
=============

The flat run of the assembled design, its crossing paths and its annotation
have not been seen, because the top and the admission partition are not
routed. The IR target and the top's utilization, channels and SLVT share on
final layouts wait for the same runs. Clock-tree pin slew is not measured,
which only matters once a constraint sets a clock-path limit.
