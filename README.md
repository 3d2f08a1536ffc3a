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

<img src="doc/img/aqm_top_placed.png" alt="aqm_top floorplan" width="280">

The picture shows the top's placed floorplan: the four slices and the
admission partition on the west arm of the L, the descriptor banks in the
south arm, and the notch for the fabric-side PCS to the northeast.

## Status

Figures come from the runs that the table names, at commit 7a555cc unless a
row names another. The last `.ci/run` on a clean clone (commit 6cc62a4) passed
in 18 minutes, with the two mutant draws open as listed.

The design is **not signed off**. No level has a `SIGNOFF PASS` yet, and the
open items stand in `signoff/pending`.

- Done: the specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the review table with both reviews
  (`doc/design_review.rst`), the integration notes and the test plan; the
  Python reference model; the whole RTL at full size; a self-checking
  testbench of twelve runs that all pass, with 99.8% line and 98.7% branch
  coverage and the mutant bars met; constraints of every level and mode with
  the version 1 port budgets; synthesis, floorplan, grid, scan insertion and
  stitching, and placement at every level; clock tree, routing and GDS of the
  slice; CI.
- Open: the top level's placed timing (WNS -137.0 ps against the placement
  target of -47 ps, from the bank decoder and the dequeue response paths); the
  full pass through routing and sign-off at the admission partition and the
  top; the slice's first whole sign-off run failed on setup at SS
  (-60.1 ps), hold at FF (-1.0 ps), port buffering, gate-level simulation and
  the missing record row (causes and fixes in `runs/slice_route.rst`); the
  flat timing run and budget version 2; the project's own scan shift
  simulation, four-state reset simulation and target checks; `make signoff`,
  which is to rebuild every level to GDS and run the sign-off; the hand-off
  views; RTL freeze.
- The locked limits give `cells` as the plan's cell limits (40,000, 38,000
  and 28,000), which sign-off reads as the planned size; the requirements
  plan 20,000, 19,000 and 14,000. The row `limits_cells` of
  `signoff/pending` keeps this open.

## Targets and results

The table compares each target of the specification with what was measured.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 at 941 ps | slice -60.1 ps routed; admission +16.9 ps and top -137.0 ps placed, ideal clocks | slice: whole sign-off, `runs/slice_route.rst` (2db7b0d); partitions: `runs/placement.rst` (ed7de04); top: `runs/top_timing.rst` (95292d8) |
| Hold at FF, 8 ps | slack >= 0 | slice -1.0 ps routed; other levels have no tree yet | slice whole sign-off |
| Throughput | >= 0.80 cells a cycle admitted and dequeued | 1.000 admitted, 0.929 dequeued; 0.968 dequeued with one slice's VOQs drained alone | bench run `workload`, sign-off bench check at 7a555cc |
| Decision to its slice | within 14 cycles of the last beat | at most 14 cycles at the slice's pins, checked on every cell as beat 0 at the `cw` pins within 18 | every bench run |
| Cells at synthesis | slice 20,000, admission 19,000, top 14,000 own | 11,498, 18,604 (`DROP_PROFILES` 9), 18,456 | synthesis at 941 ps, `doc/spec.rst` section 2 |
| SLVT share | at most 25% of cells | 0% at every level (synthesis and placement use LVT and RVT only) | synthesis reports |
| Starting utilization | slices 54%, admission and top 52% | 53.9%, 52.0%, 50.3% over the L without the notch (the west arm sets the outline) | `runs/placement.rst` |
| Channels between partitions | at most 12 um | 4 um | `flow/floorplan.py`, placed DEF |
| Routing layers | slices M1 to M5, admission M1 to M6, top M1 to M7, M8 and M9 power | held by the floorplan check on each placed level; slice routed within M5 | `flow/check_floorplan.py`, slice sign-off routing check |
| Static IR drop | 3% per rail, 1% in a partition | slice 0.79% (5.5 mV); admission and top not run | slice whole sign-off |
| Coverage | 90% of lines and branches | 99.8% and 98.7% at the top; 99.2% and 96.6% at the slice | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | top 24 of 30 and 14 of 20 (6a06470); admission 25 of 30 and 16 of 20 (6a06470); slice 28 of 30 and 15 of 20 | sign-off mutant check; the two all-modules misses stand in `signoff/pending` |
| DRC and LVS | no class of error beyond a stock block's | slice passes both | slice whole sign-off |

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
`signoff run --only lock,design,bench,mutants` at every level.

Other targets: `make synth LEVEL=...`, `make place LEVEL=...`,
`make equivalence LEVEL=...`, `make place-all`, and for the partitions
`make cts`, `make route` and `make final LEVEL=...`. Results go to `build/`, which
may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `slice/`, `admit/`, `top/` |
| `models/` | behavioural models of the three SRAM macros and the clock gate cell |
| `model/` | Python reference model `aqm_model` and its tests |
| `tb/` | self-checking top-level testbench `aqm_tb`, twelve runs |
| `tests/cases/` | inputs that the project writes, each naming its generator |
| `constraints/` | SDC of each level and mode, and the version 1 port budgets |
| `flow/` | floorplan, grid, scan, placement and check scripts, and their make rules |
| `tools/` | the tool layer: invocations, synthesis script, equivalence job, hooks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `doc/` | specification, interface specification, review table, integration notes, test plan |
| `runs/` | table of runs and a record of each run that decided something |
