# Aeolian-AQM

Aeolian-AQM is the fabric-bound cell admission and trimming subsystem of a
line-card ingress chip, for four 400G ports, in ASAP7 at 1.0625 GHz (941 ps).
Four port slices (`aqm_slice`, hardened once and placed four times in R0) cut
512-bit AXI4-Stream packets into 256-byte cells with a 16-byte header and a
CRC-32 and hold them in eight 64x64 register files each. The admission
partition (`aqm_admit`, placed once) serves the slices in fixed slots, applies
WRED and tail-drop against nine drop profiles and keeps the state of 256 VOQs
in five register files. The top (`aqm_top`) holds four 2048x39 descriptor
banks with SEC-DED, the free lists and pointer queue, the dequeue port to the
fabric scheduler, the APB3 register block on its own 100 MHz clock and the
south-edge cell-write stage. A refused cell trims its packet with an
end-marker. The specification is in `doc/spec.rst` and `doc/interface.rst`.

<img src="doc/img/aqm_top_routed.png" alt="aqm_top routed layout" width="280">

The picture shows the routed top (run `top_burn_views`, drawn by
`flow/picture.tcl` without signal wires):
the four slices and the admission partition on the west arm of the L, with
11.9 um channels beside the admission partition and 8 um ones elsewhere, the
descriptor banks in the south arm as two face-to-face pairs around their
shared pin channels, the logic that serves all four banks between the pairs,
and the notch for the fabric-side PCS to the northeast.

## Status

The figures come from the runs that the tables name, on the RTL frozen at
commit 7315c04 (with the changes listed in the specification, section
11.1: three to assertions only and one to the slice's last-byte registers,
1a4d7ed). The whole sign-off runs were made on 3900969 (slice), 6ef77c1
(admission) and 3f4cf22 and 3bc57b0 (top); both partitions' runs were repeated, with the
same verdict, on the GDS that the top's run merged. The port budgets are now at
version 2 (`constraints/budgets_v2.rst`), which gives the inputs that a
partition registers at the pin 760 ps in place of 800 ps. The slice's newest
layout (run `slice_edges_hold`) comes from a flow in which timing repair may
use SLVT and a threshold-voltage ECO follows routing. The admission
partition's (run `admit_signoff_reading`, on its new pins) comes from the
flow of 7d9436c, whose ECO reads timing as sign-off does. Each was checked
by a whole run. The placed figures of run `place_slvt` come from the flow of
52204a2. The last `.ci/run` on a clean clone passed on commit ac38326, which holds
every flow change of this README, in 12 minutes 45 seconds.

The design is **not signed off**. The slice and the admission partition
have a `SIGNOFF PASS` (whole runs `so_slice_edges` on the flow of 3900969,
`runs/slice_route.rst`, section 14, and `so_admit_signoff_reading` on the
admission partition's new pins and the flow of 7d9436c,
`runs/admit_route.rst`, section 16); the top has none, and every open item
stands in `signoff/pending` with its figure and cause.

Closed:

- Specification, interface specification, review table with all three reviews,
  integration notes and test plan; the Python reference model; the whole RTL
  at full size, frozen at 7315c04; a self-checking testbench of twelve runs,
  all passing, with 99.8% line and 98.8% branch coverage at the top and the
  mutant bar met at every level.
- Constraints of every level and mode with the version 2 port budgets;
  synthesis, floorplan, grid, scan insertion and stitching, placement, clock
  tree, routing, GDS and the per-corner hand-off views (LEF, Liberty at SS,
  TT and FF) of both partitions; the top through routing and a GDS that
  merges the partitions'.
- A whole sign-off run at every level, both modes, SS and FF, with IR at the
  top fed from 16 um bump pads on the M9 straps.
- The project's own checks: scan shift simulation through every chain,
  four-state reset simulation, flat timing across the levels and the targets
  that sign-off does not measure, each seen to fail on a bad input; and
  `make signoff`, which rebuilds every level to GDS and runs sign-off and
  these checks.
- Coverage in CI from the RTL freeze on.

Open:

- The top is not signed off. On the floorplan that the specification's
  section 8 now gives (face-to-face banks, a box for the central logic, no
  cells in the column above the elbow, the admission partition's
  configuration pins on its north edge), with the notch pins stopped short
  of the notch, the M8 and M9 strap pairs 1.0 um apart and partition views
  written as sign-off reads the partitions, the router leaves no violation
  and its whole sign-off run `so_top_burn_whole` (run `top_burn_views`,
  flow of 3bc57b0) passes 26 groups, every timing group among them (setup
  +28.8 ps at SS, hold +8.2 ps at FF), LVS, power (53.2 mW) and IR (1.86%)
  (`runs/top_route.rst`, sections 14 and 16). It misses the slew limit at 26
  repeater inputs of `cw3` (0.395 against 0.32 ns), and its levels check
  failed because the partitions' GDS in that build were streamed apart from
  the ones their runs judged. That layout's SLVT share is 25.4%, over
  the limit of 25%, and sign-off's DRC finds 403 markers of M6.W.2 and 80 of
  V7.M7.EN.1 on the rows of the M8 straps outside the partitions, rules that
  stock blocks do not break. The last whole sign-off run of the top
  (`so_top_signed_partitions`, on the layout of `top_signed_partitions`,
  flow of 3f4cf22, before these changes) passed LVS, parasitics, corners,
  power, IR (1.82%), clocks, constraints, routing, equivalence, bench,
  gate-level simulation, mutants and setup, and failed hold on `u_slice3`'s
  packet inputs and the minimum period, both mended since, the slew at 14
  repeater inputs of `cw3` (0.370 against 0.32 ns) and DRC; its levels
  check passed alone (run `so_top_levels`) once both partitions' whole runs
  were repeated on the GDS that it merged (section 15). The flat run across the levels (`runs/flat_timing.rst`) was
  made on the first routed layout only.

## Targets and results

The table compares each target of the specification with what was measured.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 at 941 ps | slice +7.3 ps, admission +1.2 ps routed; top +28.8 ps routed | slice: whole run `so_slice_edges` (flow of 3900969); admission: whole run `so_admit_signoff_reading` (flow of 7d9436c); top: whole run `so_top_burn_whole` on run `top_burn_views` (flow of 3bc57b0), `runs/top_route.rst`, section 16 |
| Placed setup at SS, ideal clocks | about 5% of the period (-47 ps) | slice +10.4 ps, admission +36.3 ps, top +5.0 ps (no endpoint fails) | run `place_slvt` (`make place-all`), `runs/placement.rst`, section 6 |
| Hold at FF, 8 ps | slack >= 0 | slice +1.3 ps, admission +5.7 ps; top +8.2 ps | slice: `so_slice_edges`; admission: `so_admit_signoff_reading`; top: `so_top_burn_whole` |
| Throughput | >= 0.80 cells a cycle admitted and dequeued | 1.000 admitted, 0.915 dequeued; 0.963 with one slice's VOQs drained alone | bench run `workload`, sign-off bench check |
| Decision to its slice | within 14 cycles of the last beat | at most 14 cycles at the slice's pins | every bench run |
| Cells at synthesis | planned slice 20,000, admission 19,000, top 14,000 own; limit twice that | 11,399 (`so_slice_edges`), 18,599 (`DROP_PROFILES` 9), 21,448 | synthesis at 941 ps |
| Placed cells | about 113,000 in all | slice 13,904, admission 21,596, top 45,652 own standard cells; 122,864 in all with four slices, and 41 SRAMs | run `place_slvt` (`make place-all`), `runs/placement.rst`, section 6 |
| Utilization at the start | slices 54%, admission and top 52% | 53.9%, 52.0%, 50.4% over the L without the notch (66.2% to 69.7% after routing) | `make targets` on the final layouts |
| Channels between partitions | at most 12 um | 8.03 um at the widest | `make targets` on the top's final layout |
| SLVT share | at most 25% of cells | placed: slice 18.8%, admission 11.4%, top 22.2%; routed: slice 19.8% (3,693 of 18,666), admission 10.3% (2,625 of 25,599), top 25.4% (over the limit) | run `place_slvt`; routed: the SLVT count of `make targets` on the partitions' signed-off layouts and on `top_burn_views` |
| Routing layers | slices M1 to M5, admission M1 to M6, top M1 to M7, M8 and M9 power | held at every level | sign-off routing check, floorplan check |
| Static IR drop | 3% per rail; 1% in a partition | slice 0.93%, admission 0.95%; top 1.86% | `so_slice_edges`; `so_admit_signoff_reading`; `so_top_burn_whole` |
| Coverage | 90% of lines and branches | 99.8% and 98.8% at the top; 99.2% and 96.6% at the slice | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 and 15; admission 28 and 16; top 26 and 14 | sign-off mutant checks; top: run `so_mut1` on 9cd6a51 (`doc/verification.rst`, section 6.3) |
| DRC and LVS | no class of error beyond a stock block's | slice (`so_slice_edges`) and admission (`so_admit_signoff_reading`) pass both; top: LVS passes, DRC fails M6.W.2 (403) and V7.M7.EN.1 (80) | whole sign-off runs; top: `so_top_burn_whole` on `top_burn_views` |

## Outline

The outlines are fixed from the areas of the frozen RTL (specification,
section 8.1). The die areas are 7,139.4 um2 for `aqm_slice`
(114.97 x 62.10 um, 53.9%), 9,343.3 um2 for `aqm_admit`
(114.97 x 81.27 um, 52.0%) and 72,020.9 um2 for `aqm_top`, an L of
244.94 x 392.04 um less a notch of 122.47 x 196.02 um (50.4% of all cells and
SRAMs).

## Building and testing

The tools that the project needs are the synthesis, place-and-route,
simulation and equivalence tools listed in `tools/README.rst` (which also
gives their versions and which runs each step), the open tools of the machine
(Verilator, OpenROAD, KLayout, Yosys), the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the sign-off
command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from
it counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, synthesizes and places the slice
through detailed placement, holds that layout to its supplies, macros,
constraints and floorplan and scan targets, proves its netlist equal to the
RTL, and runs `signoff run --early` at every level and
`signoff run --only lock,design,bench,coverage,mutants` at every level. The
functional runs need no layout, so they run in two lanes beside the layout
lane, and each lane's output is printed when it ends.

`make signoff` rebuilds every level from a clean checkout to GDS with its
views (its layout step, run on a clean clone of c26998b in 33 minutes, gave
final DEFs identical to those signed), runs a whole sign-off of each level in turn and then the own checks
(`scan-shift-all`, `fourstate-all`, `flat-timing`, `targets` and the cases
that each must fail on). Other targets: `make synth`, `make place`,
`make final` and `make views` with `LEVEL=...`, `make routed-picture` and
`make congestion-picture`. Results go to `build/`, which may be a link to a
cache folder.

`make handoff` rebuilds every level to its final views and collects the GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, both budget versions and
both flat timing reports into `build/handoff/`, with a manifest. It fails on
anything missing, and from a clean checkout on the first flat run, whose
layouts are of older commits (integration notes, section 2).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `slice/`, `admit/`, `top/` |
| `models/` | behavioural models of the three SRAM macros and the clock gate cell |
| `model/` | Python reference model `aqm_model` and its tests |
| `tb/` | self-checking top-level testbench `aqm_tb`, twelve runs and a long-packet run |
| `tests/cases/` | inputs that the project writes, each naming its generator |
| `constraints/` | SDC of each level and mode, and the port budgets of versions 1 and 2 |
| `flow/` | floorplan, grid, scan, placement, tree, routing, views and GDS scripts, the top's own steps, and their make rules |
| `checks/` | the project's own sign-off checks: scan shift, four-state reset, flat timing, targets |
| `tools/` | the tool layer: invocations, synthesis script, equivalence job, hooks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `doc/` | specification, interface specification, review table, integration notes, test plan |
| `runs/` | table of runs, the sign-off record and a record of each run that decided something |
