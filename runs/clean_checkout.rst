=====================================
Sign-off from a Clean Checkout Record
=====================================

1 Report
========

``make signoff`` from a clean checkout of commit 3588202 was reported to fail
on two machines on items outside ``signoff/pending``. The top's size check
found no ``build/aqm_top/synth.v``, and its rtl, structure, macros, grid and
antenna checks found no ``build/aqm_slice/views/aqm_slice.lef``.

2 Runs at Commit 3588202
========================

The runs table gives what was run here on clean clones of commit 3588202,
each in a build folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Outcome
   * - ``make signoff SIGNOFF_CORES=12``, login environment
     - 54 min 26 s. ``SIGNOFF PASS`` for both partitions and ``SIGNOFF OPEN`` for the
       top on ``ir`` alone, with the figures of ``so_top_s12`` (setup +46.4 ps, hold
       +4.7 ps). Of the own checks only ``targets`` fails, on the summed IR drop, which
       is pending
   * - ``make signoff SIGNOFF_CORES=12``, no ``FLOW_HOME`` in the environment
     - every layout stops at once (``No rule to make target
       '/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib'``), and the top's make finds
       ``No rule to make target 'build/aqm_top/final.gds'``. The top's sign-off then
       reports the two missing files of the report among its other checks, and both
       partitions' sign-offs fail
   * - ``make -n -B`` of the top's GDS, empty build folder
     - ``No rule to make target 'build/aqm_top/final.gds'``: nothing of the top is
       planned, not even its synthesis

The report was not reproduced with the machine's login environment, in
which the whole sign-off reaches the pending items alone. Two faults of the
flow give its two lines, and both were mended.

- The rule for a level's GDS named the blocks' GDS files as prerequisites
  through the same pattern rule. Make does not chain a pattern rule into
  itself, so while a partition's GDS was missing it found no rule for the
  top's GDS and built nothing of the top, its synthesis included, and the
  top's sign-off then found no ``synth.v``. In ``make signoff`` that follows
  from any partition layout that stops before its GDS, and the same layout
  leaves the partition without views.
- The Makefile took the platform folder from ``FLOW_HOME`` in the caller's
  environment and had no default, so without it no level built at all.

3 Changes
=========

Commit ab4ff2f names the blocks' GDS files in an explicit rule, so that the
top's GDS has a rule from an empty build folder. The Makefile takes
``/opt/orfs/flow`` and ``/opt/pdk`` where the environment names no
``FLOW_HOME`` or ``PDK_ROOT``, exports both, and ignores a ``PLATFORM_DIR``
in the environment. ``make signoff`` now builds, level by level and the
partitions first, exactly the files that the sign-off configurations name
(``flow/signoff_inputs.py``), and before that runs ``make signoff-plan``. The
plan is a dry run of make (``-n -B``) over an empty build folder, without
``FLOW_HOME``, ``PDK_ROOT`` and ``PLATFORM_DIR``, of each level's files, and
it fails when make finds no rule for one of them. A failed plan stops
``make signoff`` at once. CI runs the plan and its case.

The check results table gives the plan on each input.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Result
   * - flow of commit ab4ff2f
     - PASS: 7, 7 and 3 files of the slice, the admission partition and the top
   * - Makefile of ab4ff2f with ``flow/flow.mk`` of 3588202
     - FAIL aqm_top: ``No rule to make target 'build/plan/empty/aqm_top/final.gds'``
   * - ``tests/cases/signoff_plan_missing.toml`` (``make signoff-plan-cases``)
     - FAIL aqm_slice, as the case expects

4 Whole Run at Commit ab4ff2f
=============================

``make signoff SIGNOFF_CORES=12`` ran in one piece on a clean clone of
commit ab4ff2f, with an empty home folder and an environment that held only
``PATH`` (no ``FLOW_HOME``, ``PDK_ROOT`` or ``PYTHON_EXE``), in 44 minutes
38 seconds. The plan passed, every level was laid out from synthesis to GDS
and views, and the layouts were the same as ``top_s12`` and its partitions
to the cell (flow readings below). The whole-run table gives the sign-off
verdicts with ``--record``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Run
     - Verdict
     - Figures
   * - ``so_slice_s13``
     - ``SIGNOFF PASS``
     - setup +7.3 ps, hold +0.7 ps, 18,666 cells
   * - ``so_admit_s13``
     - ``SIGNOFF PASS``
     - setup +9.9 ps, hold +3.7 ps, 26,264 cells
   * - ``so_top_s13``
     - ``SIGNOFF OPEN``
     - ``ir`` alone (14.70% VDD, 15.24% VSS); setup +46.4 ps, hold +4.7 ps, 44,091 cells

The own checks passed but ``targets``, which fails on the summed IR drop
(16.17% with the slice, 16.20% with the admission partition), the pending
row ``own_targets``. The flat run gave setup +35.60 ps at SS and hold
+6.47 ps at FF, as before. The top's global route left 14 tracks on 5
edges, and its final stage read setup -19.7 ps and hold +4.3 ps in the
flow's own timing, 44,100 cells, as on ``top_s12``. The record of
``runs/signoff.csv`` did not change.

5 Not Checked
=============

The machines of the report and their environment were not available here,
so it is not known which of the two faults, or a third cause, stopped their
layouts. The plan proves that make has a rule for every file that sign-off
reads, not that the tools succeed in building it. A partition whose layout
fails still leaves the top's sign-off with missing files, and ``make
signoff`` names that layout in its list of failures.
