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

The picture shows the routed top (layout `top_s12`, drawn by
`flow/picture.tcl` without signal wires):
the four slices and the admission partition on the west arm of the L, with
11.9 um channels beside the admission partition and 8 um ones elsewhere, the
descriptor banks in the south arm as two face-to-face pairs around their
shared pin channels, the logic that serves all four banks between the pairs,
and the notch for the fabric-side PCS to the northeast.

## Status

**The design is not signed off.** On the RTL of commit 040c9ac and the
flow of commit ab4ff2f, `make signoff` ran in one piece on a clean clone of
commit ab4ff2f, in an environment that held only `PATH` and an empty home
folder, and rebuilt every level from synthesis to GDS and views in 44
minutes 38 seconds in all, signing off every level whole with `--record`:
`SIGNOFF PASS` for both partitions (`so_slice_s13`, `so_admit_s13`) and
`SIGNOFF OPEN` for the top (`so_top_s13`, layout `top_s13`, the same
layout as `top_s12`), whose every group passes but static IR drop. No ECO
or metal-change script stands in the tree. The project's own checks pass
but the summed IR drop. Each open item stands in `signoff/pending` with
its figure and cause:

| Open item | Figure | Cause |
|---|---|---|
| Top static IR drop (`aqm_top:ir`) | 14.70% VDD, 15.24% VSS, at most 2% (17.45% and 17.91% before the M9 mesh) | the slices draw 68.6 mW each (9.6 W/mm2), which the check feeds in at the middle row of each slice's 0.12 um M5 supply stripes, and most of the drop lies in those stripes up to the top's M8 via stacks; three grids were built and eight judged, and the slices' own M8 straps took it to 6.24% but moved the placement, so that the routed top missed setup and hold (`runs/top_route.rst`, section 18); 229.3 of the 368.1 mW counted in `so_top_s8` is the kit Liberty's power of the SRAMs, to which sign-off adds the specification's macro figures (specification, section 10.1) |
| Top plus partition IR (`own_targets`) | 16.17% with a slice, 16.20% with the admission partition, at most 3% | takes the top's figure above |

The figures come from those runs and the own checks in the same `make
signoff` (`runs/clean_checkout.rst`, section 4), and from hand-off
`handoff_s12` at commit a287c8d, whose layouts are the same
(`runs/one_bank_refusals.rst`). The release bars were last applied in
Release 1.0, from a clean clone of commit 92457a1 on older RTL
(`runs/release.rst`), and were not rerun. The port budgets are at version 2
(`constraints/budgets_v2.rst`). The last `.ci/run` on a clean clone passed
on commit 2d8e3cb, in 6 minutes 14 seconds.

Closed:

- Specification, interface specification, review table with all three
  reviews, integration notes and test plan; the Python reference model; the
  whole RTL at full size; a self-checking testbench of twelve runs, all
  passing, with 99.9% line and 99.0% branch coverage at the top and the
  mutant bar met at every level. A frozen VOQ refuses every cell, and each
  write of ECC_INJECT arms exactly one injection: the ecc and apb runs check
  both and fail on the RTL before dfe181f (`runs/repair.rst`, section 2).
  Refused cells no longer hold `dq_req_ready` low: a return held ahead is
  not written, the interface specification bounds a run of the ready low
  at 327 cycles (section 6.2), and the dq_limit run fails on the RTL before
  040c9ac with 1,484 cycles and passes on it with at most 8
  (`runs/one_bank_refusals.rst`, section 2). After a core reset the cells
  of one slice must take their pointers in the pointer queue's bank turns
  (the refill-order step of the ptr_low run), which fails on a starting
  bank held at its reset value (`runs/refill_order.rst`).
- `make signoff` builds exactly the files that the sign-off
  configurations read, after `make signoff-plan` has shown that make has a
  rule for each of them from an empty build folder and without the flow's
  and kit's environment variables; CI runs that plan and its failing case
  (`runs/clean_checkout.rst`).
- Constraints of every level and mode, the top's derating every SRAM of
  the design by 10%; synthesis, floorplan, grid, scan, placement, clock
  tree, routing, ECO steps, GDS and hand-off views of every level, rebuilt
  by `make signoff` and `make handoff`. The partitions' outlines are held at
  the RTL freeze.
- `aqm_slice` and `aqm_admit`: `SIGNOFF PASS` in whole runs.
- `aqm_top`: the global route leaves 14 tracks on 5 edges and passes the
  route gate, which allows 100; the router leaves no
  violation; sign-off passes setup (+46.4 ps at SS), hold (+4.7 ps at FF),
  slew, capacitance and fanout, DRC (no marker beyond a stock block's on
  200 of 1,000 windows), LVS, the levels check, power, clocks, constraints,
  crossings, equivalence, bench, gate-level simulation, coverage and
  mutants. The SLVT share is 18.1%. The top's ECO steps repeat the last
  slew misses and give 1,012 outputs a delay cell for hold against the
  mean clock arrival over every level's registers. The M9 straps are 2.0 um
  wide every 6 um.
- Both flat runs pass in both modes at SS and FF, reading every SRAM at 10%
  derate: the second, on the signed layouts with sign-off's parasitics,
  setup +35.60 ps at SS and +279.61 ps at FF, hold +21.27 ps at SS and
  +6.47 ps at FF; the first, on layouts of budget version 1 rebuilt from
  the checkout, setup +47.41 ps at SS and +276.24 ps at FF, hold
  +15.07 ps at SS and +7.11 ps at FF (`runs/flat_timing.rst`,
  section 11).
- `make handoff` builds every view from a checkout, both flat runs included
  (hand-off `handoff_s12`, 72 files, nothing missing).
- The project's own checks pass scan shift at every level and chain,
  four-state reset, the expected failures, flat timing, utilization,
  channels and SLVT share, and each is seen to fail on a bad input.

Open besides the table:

- The review finding on the last scan chain's hop through the notch corner
  stays open (`doc/design_review.rst`, section 5).
- Whether the top's IR check should feed a partition's power in at one row
  of its pins, and whether the SRAMs' kit Liberty power should count beside
  the specification's macro figures, were not settled.
- The bound of 327 cycles on `dq_req_ready` low is derived (specification,
  section 6.4) and checked by the bench, but no run holds the ready low for
  more than 8 cycles, so its larger terms, links that reach one bank in
  nearly every cycle, are not exercised. With every queued cell on one bank
  and a refused cell in every slot, the port dequeues 0.335 cells a cycle,
  since each cell costs that bank a read, a release write and, for the
  returns that go onto its list, a third write.
- The top's output hold step estimates the shift of the flat run's mean
  clock arrival short (9.1 ps against 19.7 ps on `top_s12`), and a margin
  of 28 ps covers it (`runs/repair.rst`, section 3, and
  `runs/one_bank_refusals.rst`, section 5), which costs 1,012
  delay cells and leaves the flat run 6.47 ps of hold at FF.
- On the new RTL the tree builder made `clk`'s tree with 201 leaves where
  it made 279 before, and the top's registers are clocked later (mean
  418.6 ps at SS against 342.3 ps on `top_s11`); the top's worst setup fell
  from +88.4 ps to +46.4 ps, on the path from the admission partition's
  head pin into a bank's occupancy register. Neither cause was examined.
- A failure of `make signoff` from a clean checkout on two other machines,
  with the top's `synth.v` and the slice's LEF missing, was not reproduced
  here: on a clean clone of commit 3588202 it reached the pending items
  alone. Two faults that give those lines were mended, a GDS rule that
  make could not chain while a partition's GDS was missing and a missing
  default for `FLOW_HOME` (`runs/clean_checkout.rst`), but whatever stopped
  the layouts on those machines is not known.
- The refill-order step judges a pointer's index only within a range,
  because the specification leaves free which of a bank's two held
  pointers leaves first, and on the RTL one can stay behind for the whole
  step. The reference model keeps no held pointers and counts a round after
  four banks tried, not four pointers taken, and the bench does not compare
  its addresses with the pins (`runs/refill_order.rst`, section 4).
- Noticed and left alone: the slices' global route reports 990 tracks of
  overflow though they route clean; the top's repair sizes `cw3`'s first
  repeaters to SLVT BUFx16f; around the partitions of budget version 1 the
  top's global route now overflows by 3,179 tracks on 1,747 edges (98 on
  60 when that version was set) and still routes with no violation with
  the gate open; an APB reset while a core-domain write of ECC_INJECT is
  in flight can perform that write twice, as the interface specification,
  section 2.4, states.

## Targets and results

The table compares each target of the specification with what was measured.
Sign-off runs: the whole runs `so_slice_s13`, `so_admit_s13` and
`so_top_s13` (layout `top_s13`) of `make signoff` at commit ab4ff2f; own
checks: the same `make signoff` (`runs/clean_checkout.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 at 941 ps | slice +7.3 ps, admission +9.9 ps, top +46.4 ps | whole runs `so_slice_s13`, `so_admit_s13`, `so_top_s13` |
| Hold at FF and TT, 8 ps | slack >= 0 | slice +0.7 ps (TT; +1.3 ps at FF), admission +3.7 ps (FF), top +4.7 ps (FF) | the same runs |
| Flat timing across the levels, budget version 2 | setup and hold >= 0 in both modes at SS and FF | setup +35.60 ps at SS, +279.61 ps at FF; hold +21.27 ps at SS, +6.47 ps at FF, in both modes | `make flat-timing` on those runs' netlists and parasitics, `runs/flat_timing.rst`, section 11 |
| Flat timing across the levels, budget version 1 | both flat runs recorded | rebuilt from the checkout: setup +47.41 ps at SS, +276.24 ps at FF; hold +15.07 ps at SS, +7.11 ps at FF, in both modes (recorded first run on older commits: setup -1,765.6 ps at SS) | first flat run of `make handoff`, hand-off `handoff_s12`, `runs/flat_timing.rst`, sections 2 and 11 |
| Placed setup at SS, ideal clocks | about 5% of the period (-47 ps) | slice +10.4 ps, admission +36.3 ps, top +5.0 ps (no endpoint fails), on the RTL before dfe181f | run `place_slvt` (`make place-all`), `runs/placement.rst`, section 6 |
| Throughput | >= 0.80 cells a cycle admitted and dequeued | 1.000 admitted, 0.915 dequeued; 0.963 with one slice's VOQs drained alone | bench run `workload`, sign-off bench check |
| Decision to its slice | within 14 cycles of the last beat | at most 14 cycles at the slice's pins | every bench run |
| Cells at synthesis | planned slice 20,000, admission 19,000, top 14,000 own; limit twice that | 11,399, 18,755 (`DROP_PROFILES` 9), 21,332 | sign-off size check of the three runs |
| Placed cells | about 113,000 in all | routed: slice 18,666, admission 26,264, top 44,091 own; 145,019 in all with four slices, and 41 SRAMs | the three runs |
| Utilization at the start | slices 54%, admission and top 52% | 53.9%, 52.2%, 50.4% over the L without the notch (61.5% to 66.4% after routing) | `make targets` |
| Channels between partitions | at most 12 um | 11.90 um at the widest | `make targets` |
| SLVT share | at most 25% of cells | routed: slice 19.8%, admission 10.3%, top 18.1% | `make targets` |
| Routing layers | slices M1 to M5, admission M1 to M6, top M1 to M7, M8 and M9 power | held at every level | sign-off routing check, floorplan check |
| Slew, capacitance, fanout | library limits (slew 320 ps) | met at every level | sign-off electrical check |
| Static IR drop | top at most 2% per rail, a partition 1%, top plus partition 3% | slice 0.93%, admission 0.96%; top 14.70% VDD and 15.24% VSS with the partitions' power (open); top plus partition 16.20% (open) | the three runs; `make targets` |
| Power | none set | 368.2 mW at the top with every copy of the partitions (slice 68.6 mW, admission 41.9 mW, most of it the register files' Liberty power) | `so_top_s13`; SRAM views are typical-only, so power and IR are estimates |
| Coverage | 90% of lines and branches | 99.9% and 99.0% at the top; 99.2% and 96.6% at the slice; 100% and 100% at the admission partition | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 and 15; admission 28 and 16; top 26 and 15 | sign-off mutant checks |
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

It checks that make has a rule for every file that the sign-off
configurations read (`make signoff-plan`, a dry run over an empty build
folder without `FLOW_HOME`, `PDK_ROOT` or `PLATFORM_DIR` in the environment)
and that the check fails on its case, runs the reference model's tests,
synthesizes and places the slice through detailed placement, holds that layout to its supplies, macros,
constraints and floorplan and scan targets, proves its netlist equal to the
RTL, and runs `signoff run --early` at every level and
`signoff run --only lock,design,bench,coverage,mutants` at every level. The
functional runs need no layout, so they run in two lanes beside the layout
lane, and each lane's output is printed when it ends.

`make signoff` first runs `make signoff-plan`, then rebuilds every level
from a clean checkout to GDS and views, level by level and the partitions
first, building exactly the files that the sign-off configurations read,
runs a whole sign-off of each level in turn and then the own checks
(`scan-shift-all`, `fourstate-all`, `flat-timing`, `targets` and the cases
that each must fail on). From a clean clone of commit ab4ff2f with
`SIGNOFF_CORES=12` it took 44 minutes 38 seconds, of which the layouts took
20 minutes, the whole runs of the slice, the admission partition and the
top 4, 4 and 16, and the own checks under one. `FLOW_HOME` and `PDK_ROOT` default to
`/opt/orfs/flow` and `/opt/pdk`, and a `PLATFORM_DIR` in the environment is
ignored. Other targets: `make synth`, `make place`, `make final` and `make
views` with `LEVEL=...`, `make routed-picture` and `make
congestion-picture`. Results go to `build/`, which may be a link to a cache
folder.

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
