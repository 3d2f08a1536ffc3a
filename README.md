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

The picture shows the routed top (layout `top_s8_hold`, drawn by
`flow/picture.tcl` without signal wires):
the four slices and the admission partition on the west arm of the L, with
11.9 um channels beside the admission partition and 8 um ones elsewhere, the
descriptor banks in the south arm as two face-to-face pairs around their
shared pin channels, the logic that serves all four banks between the pairs,
and the notch for the fabric-side PCS to the northeast.

## Status

**The design is not signed off.** `make signoff`, run once in one piece
from a clean clone of commit 92457a1, gave `SIGNOFF PASS` for both
partitions and `SIGNOFF OPEN` for the top, whose every sign-off group
passes but static IR drop; the project's own checks pass but the summed IR
drop. Each open item stands in `signoff/pending` with its figure and cause:

| Open item | Figure | Cause |
|---|---|---|
| Top static IR drop (`aqm_top:ir`) | 14.70% VDD, 15.24% VSS, at most 2% (17.45% and 17.91% before the M9 mesh) | the slices draw 68.6 mW each (9.6 W/mm2), which the check feeds in at the middle row of each slice's 0.12 um M5 supply stripes, and most of the drop lies in those stripes up to the top's M8 via stacks; three grids were built and eight judged, and the slices' own M8 straps took it to 6.24% but moved the placement, so that the routed top missed setup and hold (`runs/top_route.rst`, section 18); 229.3 of the 368.1 mW counted is the kit Liberty's power of the SRAMs, to which sign-off adds the specification's macro figures (specification, section 10.1) |
| Top plus partition IR (`own_targets`) | 16.17% with a slice, 16.19% with the admission partition, at most 3% | takes the top's figure above |

The figures come from that run: the partitions' whole runs `so_slice_s8`
and `so_admit_s8`, the top's layout `top_s8_hold` and whole run
`so_top_s8`, and the own checks (`runs/top_route.rst`, section 20). It
took 2 hours 6 minutes at 12 sign-off cores. The RTL is the one frozen at
7315c04 with the changes listed in the specification, section 11.1.

Release 1.0 was run from the same clone after `make signoff`, at commit
92457a1. Its runs with the release bars gave `SIGNOFF PASS` for
`aqm_slice` and `aqm_admit` and `SIGNOFF FAIL` for `aqm_top` on static IR
drop alone, 29 groups passing (`runs/release.rst`). The port budgets are at
version 2 (`constraints/budgets_v2.rst`). The last `.ci/run` on a clean
clone passed on commit 0783a34, in 16 minutes 11 seconds; its RTL is the
release's, and its flow differs from the release's only in the hand-off's
layouts of budget version 1 and in naming the constraints' folder, whose
default builds the release's layouts unchanged.

Closed:

- Specification, interface specification, review table with all three
  reviews, integration notes and test plan; the Python reference model; the
  whole RTL at full size; a self-checking testbench of twelve runs, all
  passing, with 99.9% line and 98.9% branch coverage at the top and the
  mutant bar met at every level.
- Constraints of every level and mode; synthesis, floorplan, grid, scan,
  placement, clock tree, routing, ECO steps, GDS and hand-off views of every
  level, rebuilt by `make signoff` and `make handoff`.
- `aqm_slice` and `aqm_admit`: `SIGNOFF PASS`, in whole runs and with the
  release bars, from a clean clone.
- `aqm_top`: the global route leaves 19 tracks on seven edges at the notch's
  corner and passes the closed route gate; the router leaves no violation;
  sign-off passes setup (+48.7 ps at SS), hold (+1.1 ps at FF), slew,
  capacitance and fanout, DRC (no marker beyond a stock block's on 200 of
  1,000 windows), LVS, the levels check, power, clocks, constraints,
  crossings, equivalence, bench, gate-level simulation, coverage and
  mutants. The SLVT share is 21.7%. The top's ECO steps repeat the last slew
  misses and give 261 outputs delay cells for hold against the mean clock
  arrival over every level's registers. The M9 straps are 2.0 um wide every
  6 um.
- The second flat run passes in both modes at SS and FF on the closed
  layouts with budget version 2 (setup +50.08 ps, hold +5.72 ps;
  `runs/flat_timing.rst`, sections 7 and 8).
- `make handoff` builds every view from a checkout, both flat runs
  included: the first flat run now times layouts of budget version 1 that
  it rebuilds from the checkout with generated constraints of version 1,
  and passes (setup +74.48 ps at SS, hold +7.58 ps at FF; hand-off
  `handoff_s9` at commit caa5b11, 72 files, nothing missing, and the
  same 72 files from a fresh clone in one piece in 2 hours 9 minutes;
  `runs/flat_timing.rst`, section 9). The first flat run recorded when
  version 2 was set, on layouts of older commits, failed setup by
  1,765.6 ps and stands in the same record, section 2.
- The project's own checks pass scan shift at every level and chain,
  four-state reset, the expected failures, flat timing, utilization,
  channels and SLVT share, and each is seen to fail on a bad input.

Open besides the table:

- The review finding on the last scan chain's hop through the notch corner
  stays open (`doc/design_review.rst`, section 5).
- Whether the top's IR check should feed a partition's power in at one row
  of its pins, and whether the SRAMs' kit Liberty power should count beside
  the specification's macro figures, were not settled.
- Noticed and left alone: the slices' global route reports 990 tracks of
  overflow though they route clean; the top's repair sizes `cw3`'s first
  repeaters to SLVT BUFx16f.

## Targets and results

The table compares each target of the specification with what was measured.
Sign-off runs: `so_slice_s8`, `so_admit_s8` and `so_top_s8` of `make
signoff` in one piece from a clean clone of commit 92457a1 (layout
`top_s8_hold`); own checks: the same run's checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 at 941 ps | slice +7.3 ps, admission +1.2 ps, top +48.7 ps | whole runs `so_slice_s8`, `so_admit_s8`, `so_top_s8` |
| Hold at FF and TT, 8 ps | slack >= 0 | slice +0.7 ps (TT; +1.3 ps at FF), admission +5.7 ps, top +1.1 ps (FF) | the same runs |
| Flat timing across the levels, budget version 2 | setup and hold >= 0 in both modes at SS and FF | setup +50.08 ps at SS, +280.95 ps at FF; hold +18.21 ps at SS, +5.72 ps at FF, in both modes | `make flat-timing` on those runs' netlists and parasitics, `runs/flat_timing.rst`, section 8 |
| Flat timing across the levels, budget version 1 | both flat runs recorded | rebuilt from the checkout: setup +74.48 ps at SS, +300.95 ps at FF; hold +16.65 ps at SS, +7.58 ps at FF, in both modes (recorded first run on older commits: setup -1,765.6 ps at SS) | first flat run of `make handoff`, hand-off `handoff_s9`, `runs/flat_timing.rst`, sections 2 and 9 |
| Placed setup at SS, ideal clocks | about 5% of the period (-47 ps) | slice +10.4 ps, admission +36.3 ps, top +5.0 ps (no endpoint fails) | run `place_slvt` (`make place-all`), `runs/placement.rst`, section 6 |
| Throughput | >= 0.80 cells a cycle admitted and dequeued | 1.000 admitted, 0.915 dequeued; 0.963 with one slice's VOQs drained alone | bench run `workload`, sign-off bench check |
| Decision to its slice | within 14 cycles of the last beat | at most 14 cycles at the slice's pins | every bench run |
| Cells at synthesis | planned slice 20,000, admission 19,000, top 14,000 own; limit twice that | 11,399, 18,601 (`DROP_PROFILES` 9), 21,439 | sign-off size check of the three runs |
| Placed cells | about 113,000 in all | routed: slice 18,666, admission 25,599, top 46,046 own; 146,309 in all with four slices, and 41 SRAMs; at placement 122,864 (run `place_slvt`) | the three runs; `runs/placement.rst`, section 6 |
| Utilization at the start | slices 54%, admission and top 52% | 53.9%, 52.0%, 50.4% over the L without the notch (61.2% to 66.4% after routing) | `make targets` |
| Channels between partitions | at most 12 um | 11.90 um at the widest | `make targets` |
| SLVT share | at most 25% of cells | routed: slice 19.8%, admission 10.3%, top 21.7% | `make targets` |
| Routing layers | slices M1 to M5, admission M1 to M6, top M1 to M7, M8 and M9 power | held at every level | sign-off routing check, floorplan check |
| Slew, capacitance, fanout | library limits (slew 320 ps) | met at every level | sign-off electrical check |
| Static IR drop | top at most 2% per rail, a partition 1%, top plus partition 3% | slice 0.93%, admission 0.95%; top 14.70% VDD and 15.24% VSS with the partitions' power (open); top plus partition 16.19% (open) | the three runs; `make targets` |
| Power | none set | 368.1 mW at the top with every copy of the partitions (slice 68.6 mW, admission 41.9 mW, most of it the register files' Liberty power) | `so_top_s8`; SRAM views are typical-only, so power and IR are estimates |
| Coverage | 90% of lines and branches | 99.9% and 98.9% at the top; 99.2% and 96.6% at the slice; 100% and 100% at the admission partition | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 and 15; admission 28 and 16; top 26 and 14 | sign-off mutant checks |
| DRC and LVS | no class of error beyond a stock block's | pass at every level; the top's DRC on 200 of 1,000 windows | the three runs |
| Scan shift, four-state reset | every chain shifts; no control output unknown after reset | pass at every level | `make scan-shift-all`, `make fourstate-all` |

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
views (2 hours 6 minutes in one piece at commit 92457a1 with
`SIGNOFF_CORES=12`, most of it the top's layout and whole run), runs a whole sign-off of each level in turn and then the own checks
(`scan-shift-all`, `fourstate-all`, `flat-timing`, `targets` and the cases
that each must fail on). Other targets: `make synth`, `make place`,
`make final` and `make views` with `LEVEL=...`, `make routed-picture` and
`make congestion-picture`. Results go to `build/`, which may be a link to a
cache folder.

`make handoff` rebuilds every level to its final views, rebuilds the
layouts of port budget version 1 in `build/budget_v1/` from constraints
that `flow/budget_v1.py` generates (`make budget-v1-layouts`, about
50 minutes more), times both flat runs and collects the GDS, LEF, Liberty
at SS, TT and FF, netlists, SPEF, SDC, both budget versions with their
constraints and both flat timing reports into `build/handoff/`, with a
manifest. It fails on anything missing (integration notes, section 2).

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
