# gundi-ecp

gundi-ecp is the event detector and centroider of a direct-electron counting camera's readout chip. It reads a
128x128 tile of the sensor as four stripes of 32 columns, corrects each pixel for dark offset and gain, finds each
electron as a local maximum above a programmed threshold (with touching and tied maxima resolved so that one
electron gives one event, across stripe edges too), and reports it as a peak pixel with a sub-pixel offset in
1/16 pixel. Events leave in frame, row and column order on a 32-bit valid/ready stream, and an AXI4-Lite port
holds the registers, maps and correction table. The design is built in IHP SG13G2 at 120 MHz as four identical
hardened stripe partitions (`ecp_stripe`) and a top level (`gundi_ecp`).

![Placed top level: west region, four stripes and the east region with the FIFO SRAMs](runs/pictures/gundi_ecp_placed.png)

**Status: not signed off.** The RTL and testbench are complete and both levels are placed on their designed
floorplans. Routing, GDS and the full sign-off of both levels are in progress. The figures below come from commit
`21b610f` unless a row names another.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 8.333 ns (120 MHz) | setup slack +0.119 ns (stripe), +0.041 ns (top) after placement, slow corner | [runs](runs/README.rst) |
| Output throughput | 1.0 event per cycle | 1.0 (`FIGURE output_events_per_cycle`, workload run) | testbench |
| Lane latency | at most 5 cycles, equal for all stripes | 4 cycles (by construction, checked by the FIFO harness) | not yet run by `make check-latency` |
| Halo latency | at most 3 cycles | 2 cycles (design) | not yet run by `make check-latency` |
| Stripe utilization | 52% at start | 52.0% at the floorplan, 53.5% placed | `make check-floorplan` |
| Channels | at most 30 um | 20.16 um | `make check-floorplan` |
| Cells per stripe | 17,000 estimate | 22,970 at P = 2 | [synthesis_sizing](runs/synthesis_sizing.rst) |
| Clock insertion and skew | 5.1 ns, 0.7 ns | not measured yet | |
| Static IR drop | 1.5% per level | not measured yet | |
| Flat sign-off, two modes, two corners | SIGNOFF PASS | not run yet | |

## What is closed and what is open

Closed:

* Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
* Python reference model with a self-check (`model/`), and the generated test cases (`tests/cases/`).
* RTL of every unit of both levels, built with `PIXELS_PER_CYCLE` = 2 (the value nearest the cell estimate).
* Self-checking top-level testbench: every run passes on the RTL (`signoff run ... --only design,bench`).
* Constraints by mode (func, shift), the flow through placement of both levels, floorplan and scan target script.

Open:

* Mutants: the testbench catches fewer than the 26 of 30 general mutants that sign-off asks for.
* Routing, GDS, hand-off views and the full sign-off run of both levels.
* The project's own checks of latency, scan chains, unknown values, flat timing, clock tree and IR drop.
* The SLVERR time-out of a map access cannot occur at P = 2 while pixels stream, so no run reaches it.
* The items listed in `signoff/pending`.

## Using the repository

You need the installed tools of this machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the
sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

The test command is `make ci` (run by `.ci/run`). The main targets:

| Target | Does |
|---|---|
| `make cases` | writes `tests/cases` from the reference model |
| `make model-check` | runs the model's self-check |
| `make stripe-place`, `make top-place` | runs the flow of a level through placement |
| `make ci-flow` | the stripe through placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |

Builds go to `build/`, which you can make a link to a cache folder. Nothing under `build/` is committed.
