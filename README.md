# gundi-ecp

gundi-ecp is the event detector and centroider of a direct-electron counting camera's readout chip. It reads a
128x128 tile of the sensor as four stripes of 32 columns, corrects each pixel for dark offset and gain, finds each
electron as a local maximum above a programmed threshold (with touching and tied maxima resolved so that one
electron gives one event, across stripe edges too), and reports it as a peak pixel with a sub-pixel offset in
1/16 pixel. Events leave in frame, row and column order on a 32-bit valid/ready stream, and an AXI4-Lite port
holds the registers, maps and correction table. The design is built in IHP SG13G2 at 120 MHz as four identical
hardened stripe partitions (`ecp_stripe`) and a top level (`gundi_ecp`).

![Routed top level (run top-18): west region, four stripes, and the east region with one FIFO SRAM above each band](runs/pictures/gundi_ecp_routed.png)

**Status: not signed off. RTL frozen at `f2c2b50`.** Both levels were built again from synthesis on the frozen RTL
(runs stripe-13 and top-18), routed, and written out as GDS and hand-off views, and each has a whole sign-off run.
The top misses setup by 0.070 ns on 8 endpoints in `u_fifo0`, one clock pin's slew (171 ps against 150 ps) and one
SRAM pin's capacitance (65.4 fF against 64 fF), and its LVS cannot pass while the stripe inside is not clean. The
stripe misses setup by 3.11 ns in its configuration response mux, hold by 0.087 ns into its table SRAM, the antenna
rule on 84 nets, slew and capacitance limits, and keeps one cluster of router markers with a short in
`u_peak_detect`. Its timing ECO stage rerouted nearly the whole stripe and was stopped, so the stripe was finished
from its own routing without the ECO's repair. Figures are from commit `ad4a3e0` plus the records of this commit,
or the run named in their row.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | WNS 0 | stripe -3.108 ns (28 endpoints); top -0.070 ns (8 endpoints) | sign-off, stripe-13, top-18 |
| Hold, every corner | 0 | stripe -0.087 ns (24 endpoints, fast); top met (+0.019 ns) | sign-off, stripe-13, top-18 |
| Flat timing, both levels | WNS 0 | setup -2.217 ns (stripe configuration station), hold -0.051 ns (stripe table SRAM inputs); every bus hop met, setup 1.87 to 7.04 ns | `make flat-timing`, stripe-13 with top-18 |
| Routing | no marker, no open or short | stripe 11 markers and 1 short in one cluster; top none | sign-off `routing` |
| Antenna | no violation | stripe 84 nets; top none | sign-off `antenna` |
| DRC | no violation | stripe 4 markers (3 M2.b, 1 M3.b), all in the `u_peak_detect` cluster; top not finished at landing, none so far (well deck only) | sign-off `drc`, stripe-13, top-18 |
| Output throughput | 1.0 event per cycle | 1.0 | testbench workload run (`FIGURE output_events_per_cycle`) |
| Stripe event register to merger input register | at most 5 cycles, equal | 4 cycles for every stripe | `make check-latency` |
| Halo between neighbours | at most 3 cycles | 2 cycles on all six links | `make check-latency` |
| Clock insertion delay | at most 5.1 ns | 4.179 ns slow, 2.254 ns fast over 24,993 registers of both levels | `make check-clock-tree`, stripe-13 with top-18 |
| Clock skew | at most 0.7 ns | 0.917 ns slow, 0.753 ns fast (miss: 0.742 ns inside each stripe alone) | `make check-clock-tree`, stripe-13 with top-18 |
| Static IR drop | 1.5% per level | stripe 0.13% (1.52 mV, fed at the top's TopMetal2 crossings); top 0.35% (4.15 mV, fed by a ring at its edges, stripe power from Liberty only) | sign-off `ir`, stripe-13, top-18 |
| Power | estimate | stripe 60.0 mW; top 27.8 mW with the stripes from Liberty only | sign-off `power`, stripe-13, top-18 |
| Stripe starting utilization | 52% | 51.96% | `make check-utilization` |
| Channels | at most 30 um | 20.16 um between stripes, 14.88 and 10.08 um to the regions, 30.24 um under the stripes | `make check-utilization` |
| Scan | 8 chains, both levels | 8 chains of 715 or 716 flops a stripe, 3,121 to 3,127 through the top, flushed on the final netlists | `make check-scan` |
| Unknown control outputs after reset | none | none in 6,006 samples (Icarus, four-state) | `make check-x` |
| Gate-level simulation | every run from every start | both levels pass, synthesised and final netlists, random and all-ones starts | sign-off `gatesim` |
| Mutants caught | 85% of 30, 70% of 20 control | top 27 of 30 and 18 of 20; stripe 26 of 30 and 17 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | top 99.8% and 99.6% | sign-off `coverage` (CI) |
| Die | from 52% stripe utilization and the channels | 6683.04 um x 1436.40 um (9.60 mm2) | top-18 floorplan |
| Flat sign-off, two modes, two corners | SIGNOFF PASS | not reached at either level | `signoff/pending` |

## What is closed and what is open

Closed:

* Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), bus plan
  (`doc/bus_plan.rst`, with the routed slacks of runs stripe-13 and top-18) and integration notes
  (`doc/integration.rst`).
* Python reference model with its self-check (`model/`), and the generated test cases (`tests/cases/`).
* RTL of every unit of both levels, built with `PIXELS_PER_CYCLE` = 2, frozen at commit `f2c2b50`. A later RTL change
  needs a reason from a report, a review row or a failing test.
* Self-checking top-level testbench: all 12 runs pass, seven of them from random or all-ones register values. The
  mutant checks of both levels pass and coverage is above 90% (coverage and the top's mutants are part of CI).
* Constraints by mode (func, shift), the flow of both levels from synthesis to GDS with a scripted timing ECO stage
  (`flow/scripts/eco.tcl`), the floorplan and scan target script, and `make signoff`.
* Both levels route globally with no overflow. The top routes in detail with no violation and no antenna violation,
  and its equivalence, RTL, crossings, gate-level, IR-drop and placement checks pass.
* Project checks for latency, unknown values, scan chains, flat timing, clock tree, utilization and the supply feed
  points of the IR-drop check (`scripts/power_sources.py`).

Open:

* The stripe's configuration response path misses setup by 3.11 ns at sign-off. The select of the response mux is
  formed from the map's and the table's done signals and picks data from the maps, the table and the east
  neighbour, so the path crosses the stripe twice (runs/stripe_rebuild.rst). It needs a register stage (the sign-off
  report is the reason for the RTL change) or a placement that keeps the mux together.
* The stripe's ECO stage rerouted nearly every net (16,305 markers after its first pass), so it is left out on the
  stripe (`ECO_REPAIR = 0`), and the stripe keeps its hold, slew, capacitance and antenna misses. With the antenna
  rounds after detailed routing also left out, 84 nets break the antenna rule.
* One cluster of router markers and a short in `u_peak_detect` at (542, 678) um, which LVS also reports.
* The top's last setup miss (-0.070 ns in `u_fifo0`'s input tag compare), one clock pin's slew and one SRAM pin's
  capacitance.
* Clock skew over both levels is 0.917 ns against 0.7 ns, with 0.742 ns inside each stripe.
* The SLVERR time-out of a map access cannot occur at P = 2 while pixels stream, so no run reaches it.
* Three of the top's mutants and four of the stripe's survive; the stripe's survivors cannot be reached from the top
  (listed in the mutant record of `runs/`).
* Every miss stands in `signoff/pending` with its figure.

Known weaknesses:

* With one stripe idle and the others saturated, the merger loses about one output cycle in 600 while a FIFO's next
  word is still on its way to its head stage. The workload run still measures 1.0 event per cycle.
* The testbench accepts either value of ``STATUS.misaligned`` in the west neighbour of a disturbed stripe, which is
  looser than the specification.
* At P = 2 the frame takes 2,048 cycles (58,600 frames per second), half the planned rate, because P = 2 was the
  legal value nearest the cell estimate.
* Thresholds must be equal in all four stripes; with different values the events within two columns of a stripe
  edge are not defined.
* The ties case is written by its own script (`tests/make_ties_case.py`), and the model's self-check does not derive
  it again.
* The flow times the generated `axi_clk` with both corners loaded in one session, which mixes their latencies. Its
  own reports therefore show hold misses of about 2.3 ns on the crossings that sign-off, one corner at a time, does
  not show, and the hold repair after the tree and in the ECO leaves the crossings between the two clocks to
  sign-off.
* A stricter copy of the kit's antenna deck, which counts a gate as protected only by a diode of more than
  0.16 um2, was run once on the top's GDS of run top-18 (not a project check). It reports 171 gate areas inside the
  stripe cell and 8 in the top's own cells with cumulative ratios over 200, up to 1,328 near a stripe's east edge.
  They were not analysed further; the stripe's own 84 antenna nets, which sign-off reports, are among them.
* The top of run top-18 was built with the flow's `do-` targets against views written from the stripe while the
  stripe's ECO was still running; those views are identical to the stripe's final views. `make` builds the top only
  after the stripe's views, so a rebuild from the committed files takes the same order.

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
