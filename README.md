# gundi-ecp

gundi-ecp is the event detector and centroider of a direct-electron counting camera's readout chip. It reads a
128x128 tile of the sensor as four stripes of 32 columns, corrects each pixel for dark offset and gain, finds each
electron as a local maximum above a programmed threshold (with touching and tied maxima resolved so that one
electron gives one event, across stripe edges too), and reports it as a peak pixel with a sub-pixel offset in
1/16 pixel. Events leave in frame, row and column order on a 32-bit valid/ready stream, and an AXI4-Lite port
holds the registers, maps and correction table. The design is built in IHP SG13G2 at 120 MHz as four identical
hardened stripe partitions (`ecp_stripe`) and a top level (`gundi_ecp`).

![Placed top level: west region, four stripes and the east region with the FIFO SRAMs](runs/pictures/gundi_ecp_placed.png)

**Status: not signed off.** The RTL, the testbench and the project's own checks are complete, and both levels are
placed on their designed floorplans. Neither level is routed yet. The stripe converges in global routing with no
overflow and reached detailed routing (run stripe-8: 421 router violations after four passes, and its antenna
repair found no free sites, so no routed database was written), and the top
still overflows by 451 to 687 at the mouths of its FIFO bands. No GDS and no whole sign-off run exist. Figures are
from commit `150c81b` or the run named in their row.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 8.333 ns, WNS within 5% (-0.42 ns) at placement | stripe +0.119 ns, top +0.041 ns placed | first placed runs, [runs](runs/README.rst) |
| Setup after global routing, stripe | WNS 0 | +0.011 ns after the flow's repair, with hold at -0.273 ns left (stripe-6); -6.71 ns without that repair (stripe-7) | [runs](runs/README.rst), [record](runs/stripe_routed.rst) |
| Output throughput | 1.0 event per cycle | 1.0 | testbench workload run (`FIGURE output_events_per_cycle`) |
| Stripe event register to merger input register | at most 5 cycles, equal | 4 cycles for every stripe | `make check-latency` |
| Halo between neighbours | at most 3 cycles | 2 cycles on all six links | `make check-latency` |
| Clock insertion delay | at most 5.1 ns | 4.10 ns slow, 1.98 ns fast (estimates after the clock tree) | `make check-clock-tree` |
| Clock skew | at most 0.7 ns | 0.711 ns slow (miss), 0.370 ns fast (estimates) | `make check-clock-tree` |
| Stripe starting utilization | 52% | 52.0% | `make check-floorplan` |
| Channels | at most 30 um | 20.16 um between stripes | `make check-utilization` |
| Scan | 8 chains, both levels | 8 chains of 715 or 716 flops a stripe, flushed through the top | `make check-scan` (clock-tree netlists) |
| Unknown control outputs after reset | none | none in 6,002 samples (Icarus, four-state) | `make check-x` |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | `signoff run ... --only mutants` |
| Coverage | 90% lines and branches | 99.2% lines, 98.7% branches | `signoff run ... --only coverage` |
| Cells per stripe | 17,000 estimate | 22,970 at P = 2 (nearest legal value) | [synthesis_sizing](runs/synthesis_sizing.rst) |
| Static IR drop | 1.5% per level | not measured | |
| Flat sign-off, two modes, two corners | SIGNOFF PASS | not run | `signoff/pending` |

## What is closed and what is open

Closed:

* Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), bus plan
  (`doc/bus_plan.rst`, on estimates) and integration notes (`doc/integration.rst`).
* Python reference model with its self-check (`model/`), and the generated test cases (`tests/cases/`).
* RTL of every unit of both levels, built with `PIXELS_PER_CYCLE` = 2.
* Self-checking top-level testbench: all 11 runs pass, the mutant check passes and coverage is above 90%.
* Constraints by mode (func, shift), the flow through placement of both levels, and the floorplan and scan target
  script. `signoff run --early` gives SIGNOFF PARTIAL, its best verdict, on both levels.
* Project checks for latency, unknown values, scan chains, flat timing, clock tree and utilization.

Open:

* Routing, GDS, hand-off views and the whole sign-off run of both levels. The stripe's SRAMs block Metal1 to
  Metal4 across most of its width and the stripe routes no signal above Metal4, so nets that would cross an SRAM
  are moved off it by a flow step, and the repair after that move is still being settled. The top overflows at
  the mouths of its FIFO bands. Every check that needs a routed database stands in `signoff/pending`.
* Clock skew over both levels misses the limit by 11 ps on estimates.
* IR drop has not been analysed, and the figures of the bus plan rest on placement estimates.
* The SLVERR time-out of a map access cannot occur at P = 2 while pixels stream, so no run reaches it.
* Six mutants survive; none changes the ports for legal input (listed in the mutant record of `runs/`).
* RTL freeze has not been declared.

Known weaknesses:

* With one stripe idle and the others saturated, the merger loses about one output cycle in 600 while a FIFO's next
  word is still on its way to its head stage. The workload run still measures 1.0 event per cycle.
* The testbench accepts either value of ``STATUS.misaligned`` in the west neighbour of a disturbed stripe, which is
  looser than the specification.
* At P = 2 the frame takes 2,048 cycles (58,600 frames per second), half the planned rate, because P = 2 was the
  legal value nearest the cell estimate.
* The tie-bridge arm from two columns to the left in the row above (``peak_resolve.sv:168``) is not reached by any
  case.
* Thresholds must be equal in all four stripes; with different values the events within two columns of a stripe
  edge are not defined.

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
| `make check-latency`, `make check-x`, `make check-scan` | latency, four-state and scan-flush simulations |
| `make flat-timing`, `make check-clock-tree`, `make check-utilization` | flat timing, clock tree and utilization of both levels |

Builds go to `build/`, which you can make a link to a cache folder. Nothing under `build/` is committed.
