# gundi-ecp

gundi-ecp is the event detector and centroider of a direct-electron counting camera's readout chip. It reads a
128x128 tile of the sensor as four stripes of 32 columns, corrects each pixel for dark offset and gain, finds each
electron as a local maximum above a programmed threshold (with touching and tied maxima resolved so that one
electron gives one event, across stripe edges too), and reports it as a peak pixel with a sub-pixel offset in
1/16 pixel. Events leave in frame, row and column order on a 32-bit valid/ready stream, and an AXI4-Lite port
holds the registers, maps and correction table. The design is built in IHP SG13G2 at 120 MHz as four identical
hardened stripe partitions (`ecp_stripe`) and a top level (`gundi_ecp`).

![Routed top level (run top-17): west region, four stripes, and the east region with one FIFO SRAM above each band](runs/pictures/gundi_ecp_routed.png)

**Status: not signed off, RTL not frozen.** Both levels are routed and have GDS, and the stripe has a whole sign-off
run (run stripe-12). The stripe misses setup by 1.71 ns on its configuration response mux, where nets run round
its SRAMs, hold by 0.04 ns at its table SRAM, slew and capacitance limits on those nets, and 17 router markers and
one short remain; the scripted timing ECO stage was not run on it. The top (run top-17) routes with no violation,
but it was placed against the stripe abstract of the previous session, which is 0.96 um narrower than the routed
stripe, so it must be built again on the routed stripe's views before its DRC, LVS and timing mean anything. The
gate-level simulation of the synthesised top fails from one random start, which blocks RTL freeze. Figures are from
commit `0855e8a` plus the records of this commit, or the run named in their row.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | WNS 0 | stripe -1.708 ns (26 endpoints); top -1.288 ns on stale stripe views | sign-off, stripe-12, top-17 |
| Hold, every corner | 0 | stripe -0.044 ns (6 endpoints); top -0.420 ns on stale stripe views | sign-off, stripe-12, top-17 |
| Flat timing, both levels | WNS 0 | setup -0.921 ns (stripe configuration station), hold -0.199 ns (stripe 3 lanes into `u_fifo0`), buses 3.29 to 6.35 ns of slack | `make flat-timing`, stripe-12 with top-17 |
| Routing | no marker, no open or short | stripe 17 markers and 1 short; top none | sign-off `routing` |
| Output throughput | 1.0 event per cycle | 1.0 | testbench workload run (`FIGURE output_events_per_cycle`) |
| Stripe event register to merger input register | at most 5 cycles, equal | 4 cycles for every stripe | `make check-latency` |
| Halo between neighbours | at most 3 cycles | 2 cycles on all six links | `make check-latency` |
| Clock insertion delay | at most 5.1 ns | 4.571 ns slow, 2.256 ns fast over 24,993 registers of both levels | `make check-clock-tree`, stripe-12 with top-17 |
| Clock skew | at most 0.7 ns | 1.273 ns slow, 0.707 ns fast (miss: the top's tree was balanced to the previous stripe views) | `make check-clock-tree`, stripe-12 with top-17 |
| Static IR drop | 1.5% per level | stripe 0.11% (1.36 mV, fed at the top's crossings); top 0.28% (3.36 mV, fed by a ring at its edges, stripe power from Liberty only) | sign-off `ir`, stripe-12, top-17 |
| Stripe starting utilization | 52% | 51.98% | `make check-utilization` |
| Channels | at most 30 um | 20.16 um between stripes, 10.08 and 15.36 um to the regions | `make check-utilization` (fails on the top's stale stripe size) |
| Scan | 8 chains, both levels | 8 chains of 715 or 716 flops a stripe, 3,121 to 3,127 through the top, flushed on the final netlists | `make check-scan` |
| Unknown control outputs after reset | none | none in 6,002 samples (Icarus, four-state) | `make check-x` |
| Gate-level simulation | every run from every start | stripe passes; synthesised top fails from one of three random starts | sign-off `gatesim` |
| Mutants caught | 85% of 30, 70% of 20 control | top 26 of 30 and 18 of 20; stripe 23 of 30 and 13 of 20 (miss) | `signoff run ... --only mutants`, stripe-12 |
| Coverage | 90% lines and branches | top 99.2% and 98.7%, stripe 98.9% and 98.4% | `signoff run ... --only coverage` (CI) |
| Cells per stripe | 17,000 estimate | 22,294 at P = 2 (nearest legal value), floorplan count of this session's synthesis | [synthesis_sizing](runs/synthesis_sizing.rst) |
| Flat sign-off, two modes, two corners | SIGNOFF PASS | not reached at either level | `signoff/pending` |

## What is closed and what is open

Closed:

* Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), bus plan
  (`doc/bus_plan.rst`, on estimates) and integration notes (`doc/integration.rst`).
* Python reference model with its self-check (`model/`), and the generated test cases (`tests/cases/`).
* RTL of every unit of both levels, built with `PIXELS_PER_CYCLE` = 2.
* Self-checking top-level testbench: all 11 runs pass on the RTL, the mutant check passes and coverage is above
  90% at both levels (coverage is part of CI).
* Constraints by mode (func, shift), the flow of both levels from synthesis to GDS with a scripted timing ECO
  stage (`flow/scripts/eco.tcl`), the floorplan and scan target script, and `make signoff`.
* Both levels route globally with no overflow. The top routes in detail with no violation.
* Project checks for latency, unknown values, scan chains, flat timing, clock tree, utilization and the supply feed
  points of the IR-drop check (`scripts/power_sources.py`).

Open:

* The top must be synthesised, placed and routed again on the routed stripe's views (`make signoff` does this in
  order), then given a whole sign-off run with DRC and LVS. Its clock tree must be balanced to the routed stripe's
  latency, and its hold misses (-0.42 ns into `u_fifo0`) and the `u_fifo0` head-queue setup misses repaired.
* The stripe needs its timing ECO (`flow/scripts/eco.tcl`, already in `make stripe-final`) for the setup, hold,
  slew and capacitance misses on the configuration station's nets, and a look at its 17 router markers and one
  short (east-edge pins and the queue's clock gates).
* RTL freeze is not declared. The line buffer's position flags must be cleared while reset is asserted even when
  their clock gate is closed (open the gate while `rst_n` is low), the AXI slave has the same kind of dependence on a
  reset edge, and the bench must also run from random starts.
* The `equiv` and `rtl` checks of the top see the first stripe's `scan_in` pins rewired by scan stitching, which
  `[[inserted]]` cannot name.
* Flat timing and the flat clock-tree check must be taken again on a matching pair of routed levels, and the bus
  plan still rests on placement estimates.
* The SLVERR time-out of a map access cannot occur at P = 2 while pixels stream, so no run reaches it.
* Six of the top's mutants survive; none changes the ports for legal input (listed in the mutant record of
  `runs/`). The stripe's own mutant set misses its bars (23 of 30, 13 of 20 in control logic), and its survivors
  need better tests.
* The stripe's DRC had not finished at landing (13 spacing markers on Metal2 and Metal3 so far).
* Every miss stands in `signoff/pending` with its figure.

Known weaknesses:

* The gate-level simulation of the synthesised top fails from one random power-up state (seed 3) in every bench
  run, with a spurious event at row 0, column 97 in the first frame. The line buffer's position flags have an
  asynchronous clear but run on a gated clock whose gate reset closes, and in a two-state simulation the stripe's
  reset net from its release flops can start low and never fall, so the flags keep their power-up values. Silicon
  clears them on the level. The RTL bench runs from all-zero starts only, so it misses this class of fault.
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
* The flow times the generated `axi_clk` with both corners loaded in one session, which mixes their latencies. Its
  own reports therefore show removal misses of about 2.6 ns and a scan path miss of 0.87 ns that sign-off, one
  corner at a time, does not show, and the hold repair after the tree leaves the crossings between the two clocks
  to sign-off.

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
| `make stripe-final`, `make top-final` | routes a level, runs the timing ECO on the routed database and writes its GDS |
| `make stripe-views`, `make top-views` | writes the hand-off views (LEF, Liberty one corner to a session, netlist, SPEF, SDC) |
| `make -k signoff` | rebuilds both levels to GDS, runs `signoff` on each and then the project's checks |
| `make ci-flow` | the stripe through placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make check-latency`, `make check-x`, `make check-scan` | latency, four-state and scan-flush simulations |
| `make flat-timing`, `make check-clock-tree`, `make check-utilization` | flat timing, clock tree and utilization of both levels |
| `make power-sources` | writes the supply feed points of both levels from the top's grid |

Builds go to `build/`, which you can make a link to a cache folder. Nothing under `build/` is committed.
