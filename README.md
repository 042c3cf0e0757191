# gundi-ecp

gundi-ecp is the event detector and centroider of a direct-electron counting camera's readout chip. It reads a
128x128 tile of the sensor as four stripes of 32 columns, corrects each pixel for dark offset and gain, finds each
electron as a local maximum above a programmed threshold (with touching and tied maxima resolved so that one
electron gives one event, across stripe edges too), and reports it as a peak pixel with a sub-pixel offset in
1/16 pixel. Events leave in frame, row and column order on a 32-bit valid/ready stream, and an AXI4-Lite port
holds the registers, maps and correction table. The design is built in IHP SG13G2 at 120 MHz as four identical
hardened stripe partitions (`ecp_stripe`) and a top level (`gundi_ecp`).

![Routed top (run top-31): the four stripes in a row, the AXI slave and reset logic in the west region, the merger and the column of four FIFOs in the east region](runs/pictures/gundi_ecp_routed_31.png)

**Status: release 1.1. Both levels are signed off (SIGNOFF PASS at `ecp_stripe` and at `gundi_ecp`) in one
`make -j3 -k signoff` from a clean checkout of commit `aaec222` (runs stripe-26b and top-31b). Every project check
of that run passes except `make check-clock-tree`, which misses three of release 1.1's own clock-tree targets by
0.028 to 0.045 ns (listed in `signoff/pending`); the requirements' clock limits are met. RTL frozen at `f2c2b50`,
with one later change (`b056041`, reason in `doc/spec.rst`).** Every figure in the table below comes from that run.
Release 1.0 (commit `d7f3567`, rebuilt from `58906ee`) stays rebuildable; section Release 1.1 compares the two.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner | WNS 0 | stripe +0.311 ns; top +0.699 ns | sign-off `slack` |
| Hold, every corner | 0 | stripe +0.099 ns; top +0.090 ns (fast corner) | sign-off `slack` |
| Flat timing, both levels, both corners, both modes | WNS 0 | setup +0.778 ns (func, slow); hold +0.212 ns (func, slow), +0.211 ns (shift, slow), +0.069 ns (fast) | `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 4.475 ns slow, 2.157 ns fast over 25,129 registers of both levels | `make check-clock-tree` |
| Clock skew | at most 0.7 ns | 0.595 ns slow, 0.381 ns fast | `make check-clock-tree` |
| Clock slew | 150 ps | stripe 125.7 ps; top 130.6 ps | sign-off `clocks` |
| Routing | no marker, no open or short | stripe and top: none | sign-off `routing` |
| Antenna | no violation | stripe and top: none | sign-off `antenna` |
| Slew and capacitance | Liberty limits | met at both levels | sign-off `electrical` |
| DRC | no violation | stripe: none (main and extra decks); top: none (main deck, with the stripe and the kit's SRAMs as black boxes; the kit's extra rules and density are not run for a design of over 10,000 cells) | sign-off `drc` |
| LVS | clean | stripe and top clean | sign-off `lvs` |
| Static IR drop | 1.5% per level | stripe 0.106% (1.27 mV); top 0.607% on VSS (7.28 mV) and 0.583% on VDD, each stripe at 51.73 mW, fed at the die's edges | sign-off `ir` |
| Power | estimate | stripe 51.73 mW; top 227.5 mW with each stripe at its own run's figure | sign-off `power` |
| Output throughput | 1.0 event per cycle | 1.0 | testbench workload run (`FIGURE output_events_per_cycle`) |
| Stripe event register to merger input register | at most 5 cycles, equal | 4 cycles for every stripe | `make check-latency` |
| Halo between neighbours | at most 3 cycles | 2 cycles on all six links | `make check-latency` |
| Stripe starting utilization | 52% | 51.96% (core 1,828,498 um2, cells 556,740 um2, SRAMs 393,385 um2) | `make check-utilization` |
| Channels | at most 30 um | 20.16 um between stripes, 14.40 and 10.08 um to the regions, 30.24 um under the stripes | `make check-utilization` |
| Scan | 8 chains, both levels | 8 chains of 719 or 720 flops a stripe; 3,137 to 3,143 flops through the top, flushed on the final netlists | `make check-scan` |
| Unknown control outputs after reset | none | none in 6,006 samples (Icarus, four-state) | `make check-x` |
| Gate-level simulation | every run from every start | stripe and top pass, synthesised and final netlists | sign-off `gatesim` |
| Mutants caught | 85% of 30, 70% of 20 control | stripe 26 of 30 and 17 of 20; top 27 of 30 and 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | stripe 99.75% and 99.68%; top 99.83% and 99.57% | sign-off `coverage` |
| Die | at most 1,876,000 um2 (stripe) and 9,617,000 um2 (top) | stripe 1370.40 um x 1368.36 um (1,875,201 um2); top 6694.56 um x 1436.40 um (9,616,066 um2) | sign-off `goals` |
| Sign-off, two modes, two corners | SIGNOFF PASS | ecp_stripe SIGNOFF PASS (28 checks); gundi_ecp SIGNOFF PASS (29 checks) | `signoff run` |

## Release 1.0

Release 1.0 contains the RTL frozen at `f2c2b50` with the change `b056041`, the testbench, the constraints of both
modes, the flow of both levels from synthesis to GDS with its ECO stage, the sign-off configuration, the documents
in `doc/` and the records in `runs/`. `make handoff` gathers the hand-off views of both levels (GDS, LEF, Liberty at
three corners, netlist, SPEF, SDC of each mode); `doc/integration.rst` says what each is for and which figures are
estimates.

The release run cloned commit `d7f3567` into an empty folder, linked `build/` to an empty cache folder and ran
`make -j3 -k signoff`: both levels from synthesis to GDS, the ECOs, both sign-off runs (the stripe's beside the top's
flow) and the project checks, in 99 minutes on 15 cores.
With nothing open at either level, `signoff run --release` then ran on each level in the same checkout: SIGNOFF PASS
at `ecp_stripe` (29 checks) and at `gundi_ecp` (30 checks), `lock`, `frozen`, `rebuilt` and `faults` not applicable
(`levels` too at the stripe).

The run before it, on commit `fa9cc2b` (runs stripe-21 and top-24), passed at the stripe and failed at the top on one
`drc` marker of rule TM2.bR, and its checks failed on `make check-drc-srams`, which found none of the markers it
stood in for. Commit `7fa58c9` narrows the last TopMetal2 pair and `d7f3567` retires that check.

Closed in that release: the static IR drop of the top (runs/top_ir.rst), the clock skew over both levels, flat timing
at both corners in both modes, and the top's hold at its ports. Its figures are in the comparison table of section
Release 1.1, and in runs/README.rst.

## Release 1.1

Release 1.1 recovers power and area from the clock trees, the hold cells and the tie cells, with the RTL, the
testbench and the outline of both levels unchanged (the bench is locked for it: `tb/`, `tests/cases/` and both
`designs/*.json` are release 1.0's). Both levels' trees are built from `sg13g2_buf_2` to `sg13g2_buf_8` where 1.0 had
only `sg13g2_buf_16`, and their leaves are balanced by size and by buffers in front, once on placement estimates
after the tree and again in the ECO on sign-off's extraction (`flow/scripts/clock_balance.tcl`). The balance keeps
the slew limit at every clock pin, and makes a leaf later only while the paths that its registers launch keep a
setup guard. The stripe's ECO runs twice, the second pass on the extraction of the first one's routed result; the
top's ECO ends with a setup pass that strengthens the slow stages of its worst paths. Tie cells are shared within
the fanout limit of 8 and 40 um (`flow/scripts/share_ties.tcl`), the flow's hold margins come from the measured
correlation with sign-off (runs/hold_margins.rst), and the hold repair keeps the setup margin first.

The release run cloned commit `aaec222` into an empty folder, linked `build/` to an empty cache folder and ran
`make -j3 -k signoff` (runs stripe-26b and top-31b, 105 minutes on 15 cores). Both levels are at SIGNOFF PASS
and their figures equal those recorded in `runs/signoff.csv` from runs stripe-26 and top-31. Every project check
passes except `make check-clock-tree`, which misses three of release 1.1's clock-tree targets by 0.028 to 0.045 ns;
they stand in `signoff/pending`, with their causes in runs/release_1_1.rst.

| Figure | 1.0 (stripe-22, top-25) | 1.1 (stripe-26b, top-31b) | Target of 1.1 |
|---|---|---|---|
| Stripe power | 67.86 mW | 51.73 mW | at most 60 mW: met |
| Stripe clock / sequential / combinational power | 32.86 / 27.70 / 7.18 mW | 17.88 / 27.55 / 6.17 mW | clock at most 24.6 mW: met |
| Top clock power | 15.21 mW | 7.58 mW | at most 12.2 mW: met |
| Top power, each stripe at its own run's figure | 299.8 mW | 227.5 mW | |
| Stripe cell area | 770,233 um2 | 671,491 um2 | at most 700,000 um2: met |
| Top cell area | 268,440 um2 | 238,967 um2 | |
| Cells as placed over all levels | 173,770 | 156,449 (four stripes of 35,807 and the top's 13,221) | plan 79,000; estimate corrected after the first synthesis about 103,000 |
| Hold cells, stripe / top | 3,099 / 552 | 1,310 / 517 | at most 1,550 in a stripe: met |
| Tie cells, stripe / top | 5,487 / 2,600 | 1,029 / 745 | shared: met |
| Setup, stripe / top (sign-off, slow) | +0.527 / +0.260 ns | +0.311 / +0.699 ns | at least +0.25 ns: met |
| Hold, stripe / top (sign-off, fast) | +0.094 / +0.041 ns | +0.099 / +0.090 ns | no worse than 1.0: met |
| Flat setup / hold | +0.691 / +0.045 ns | +0.778 / +0.069 ns | +0.25 / +0.045 ns: met |
| Clock slew, stripe / top (typical) | 40.5 / 103.3 ps | 125.7 / 130.6 ps | 150 ps: met |
| Skew inside each stripe, slow (flat) | 0.513 ns | 0.278 ns | at most 0.25 ns: missed |
| Skew over both levels, slow / fast | 0.661 / 0.534 ns | 0.595 / 0.381 ns | 0.55 / 0.45 ns: slow missed, fast met |
| Insertion delay, slow | 4.439 ns | 4.475 ns | at most 4.44 ns: missed |
| Static IR drop, stripe / top | 0.163% / 0.797% | 0.106% / 0.607% | 1.5% per level |
| Strict antenna deck, top GDS with the stripe | 12 gates with a hit, 6 over 220 (worst 234.6) | 1 gate with a hit inside the stripe (200.6), none over 220 | |

The three misses, each after the attempts of runs stripe-23, stripe-24, stripe-25 and stripe-26:
* Insertion delay, 4.475 ns against 4.44 ns: the latest register lies in u_stripe0, behind a tree of smaller buffers
  with more stages than release 1.0's.
* Skew over both levels at the slow corner, 0.595 ns against 0.55 ns: the earliest eight registers, at 3.880 ns,
  share a leaf of the east region with u_lane_align/stripe_frontier_tag[4], which launches the top's worst path
  family into u_fifo2; the setup guard held that leaf early, before the ECO's setup pass mended the path. Without it
  the skew would be 0.449 ns.
* Skew inside each stripe, 0.278 ns against 0.25 ns, while the 1st to 99th percentile lies within 0.116 ns: one leaf
  of u_cfg_station and u_peak_detect, whose registers launch the configuration station's read path, is held early
  by the setup guard, and the gap's gate copy behind the detour at the offset map's end is the latest.
Meeting them needs those launched paths to be faster, so that their leaves can take their delay; at the top, the
setup pass would have to run ahead of the leaf balance, or the balance again after it.

Records: runs/release_1_1.rst (this release: the candidate's faults, the changes, trials and runs),
runs/release_1_1_candidate.rst (runs stripe-25 and top-28), runs/stripe_clock_1_1.rst (trials at the tree, runs
stripe-23 and stripe-24), runs/stripe_clock_tree_10.rst (release 1.0's tree taken apart), runs/hold_margins.rst and
runs/top_antenna_strict.rst. Pictures of the trees before (`runs/pictures/ecp_stripe_clock_tree_22.png`,
`gundi_ecp_clock_tree_25.png`) and after (`ecp_stripe_clock_tree_26.png`, `gundi_ecp_clock_tree_31.png`).

To rebuild release 1.0, clone the repository, check out `58906ee`, link `build/` to an empty folder and run
`make -j3 -k signoff` (99 to 108 minutes on 15 cores); that was done on 2026-12-23 (runs stripe-22b and top-25b)
and reproduced every sign-off figure of release 1.0.

## What is closed and what is open

Closed:

* Specification (`doc/spec.rst`, with the stripe's partition budgets), interface (`doc/interface.rst`, with the
  outcome of every place where requests meet), review table (`doc/design_review.rst`), bus plan (`doc/bus_plan.rst`)
  and integration notes (`doc/integration.rst`), with the figures of the release run.
* Python reference model with its self-check (`model/`), and the generated test cases (`tests/cases/`).
* RTL of every unit of both levels, built with `PIXELS_PER_CYCLE` = 2, frozen at commit `f2c2b50`. One later change,
  the registered local response of the configuration station (`b056041`), has its reason from the sign-off setup
  report of run stripe-13. A later RTL change needs a reason from a report, a review row or a failing test.
* Self-checking top-level testbench: all runs pass, seven of them from random or all-ones register values, with
  named cases for requests that meet and for each reset in mid-traffic. The mutant checks of both levels pass and
  coverage is above 90% (coverage and the top's mutants are part of CI).
* Constraints by mode (func, shift), the flow of both levels from synthesis to GDS with a scripted ECO stage
  (`flow/scripts/eco.tcl`), the floorplan and scan target script, `make signoff` and `make handoff`.
* Both levels at SIGNOFF PASS, and `make flat-timing`, `check-utilization`, `check-latency`, `check-x`,
  `check-scan` and `check-cells` passing, in the release run of release 1.1. `make check-feedthroughs` and `make handoff`, run after it in the same checkout, pass and gather 22 views.
  `signoff run --release` was not run on release 1.1.
* Release 1.1's power and area targets, its setup and hold goals at both levels and in flat timing, its bound on
  hold cells, shared tie cells and the fast corner's skew (section Release 1.1).
* CI (`.ci/run`, test command `make ci`) passed on the release commit `aaec222` in 26 minutes, in a fresh clone with
  an empty home folder.

Open:

* Three of release 1.1's clock-tree targets, listed in `signoff/pending` with their causes: insertion delay 4.475 ns
  (4.44), skew over both levels at the slow corner 0.595 ns (0.55) and inside each stripe 0.278 ns (0.25). Each is
  held by leaves that the balance's setup guard keeps early, since their registers launch paths with less slack
  than the guard (runs/release_1_1.rst). `make check-clock-tree` fails on them, and so `make signoff` ends with an
  error although both levels pass sign-off.
* The SLVERR time-out of a map access cannot occur at P = 2 while pixels stream, so no run reaches it
  (`doc/spec.rst` gives the arithmetic).
* Four of the stripe's general mutants and three of its control mutants survive, and three and two of the top's
  (listed in the sign-off reports; runs/mutants.rst gives why the stripe's cannot be reached from the top).
* The top's IR analysis counts each stripe's current at one node in the instance's middle, and no analysis of both
  levels together exists; each level keeps its own share of 1.5% (runs/top_ir.rst).
* The strict antenna deck (`make check-antenna-strict`, not part of `make signoff`) passes on release 1.1's top GDS
  (run top-31): the gate shapes of one repeater's input inside the stripe reach 200.6, under the 220 that the check
  accepts. On release 1.0's GDS it failed on lane bit 33 (6 gates over 220, worst 234.6), driven then by a hold cell
  deep inside the sender (runs/top_antenna_strict.rst, runs/release_1_1.rst).

Known weaknesses:

* With one stripe idle and the others saturated, the merger loses about one output cycle in 600 while a FIFO's next
  word is still on its way to its head stage. The workload run still measures 1.0 event per cycle.
* From the ports, a read in the cycle in which a status bit or counter is updated can be checked only together with
  the priority of set or clear over it, so a design with a read bypass and the opposite priority would pass both
  sweeps. QUEUE_DROP and ``queue_overflow`` cannot be triggered at P = 2, so the rule of a clear against an
  increment is shown only on FULL_DROP, AHEAD_DROP and ``misaligned``. A write that holds only its data when a core
  reset comes is not tested.
* The counters case is written by its own script (`tests/make_counters_case.py`), and the model's self-check does
  not derive it.
* At P = 2 the frame takes 2,048 cycles (58,600 frames per second), half the planned rate, because P = 2 was the
  legal value nearest the cell estimate.
* Thresholds must be equal in all four stripes; with different values the events within two columns of a stripe
  edge are not defined.
* The ties case is written by its own script (`tests/make_ties_case.py`), and the model's self-check does not derive
  it again.
* The flow times the generated `axi_clk` with both corners loaded in one session after the tree, which mixes their
  latencies, so hold repair there leaves the crossings between the two clocks out. The ECO stage times one corner a
  session and repairs them.
* The top's path from `u_lane_align/stripe_frontier_tag[5]` into `u_fifo2`'s frontier compare runs between two
  clusters of `u_fifo2`'s logic about 270 um apart. The routed repair cannot rebuffer it (RSZ-0075), and it met
  setup only after the ECO's setup pass buffered its two `sg13g2_xnor2_1` and sized five buffers (run top-31; -0.599
  ns at sign-off in run top-29 without that pass).
* Release 1.0's ECO read the level's SDC before sign-off's parasitics, so its port budgets counted from a tree
  without wires (0.203 ns off on the stripe in run stripe-22; runs/hold_margins.rst). Release 1.1 reads it again
  after them; release 1.0's commits keep the fault.
* The layer listing that `make flat-timing` prints for each bus (`bus_layers` in `scripts/flat_timing.py`) misses
  nets whose names hold a backslash, so the configuration buses are left out and the lane and halo layers are
  incomplete. The slack figures are not affected, and `doc/bus_plan.rst` does not quote the listing for those buses.
* The release run's checkout had no copy of the locked limits beside it, so sign-off's `lock` check was not
  applicable there. In the working checkout, `signoff run --only lock` passes at both levels on the same limits files.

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
| `make -j3 -k signoff` | rebuilds both levels to GDS, runs `signoff` on each (the stripe's beside the top's flow) and then the project's checks |
| `make ci-flow` | the stripe through placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make check-latency`, `make check-x`, `make check-scan` | latency, four-state and scan-flush simulations |
| `make flat-timing`, `make check-clock-tree`, `make check-utilization` | flat timing, clock tree and utilization of both levels |
| `make check-feedthroughs` | checks that the four stripe instances share one master and place every bus pin alike |
| `make handoff` | gathers both levels' GDS, LEF, Liberty, netlist, sign-off SPEF and SDC into `build/handoff` |
| `make power-sources` | writes the supply feed points of both levels from the top's grid |
| `make check-cells` | counts hold and tie cells in the final netlists (bound of release 1.1: 1,550 hold cells a stripe) |
| `make check-antenna-strict` | the kit's antenna deck with each diode counted only on the layers that join it, on the top's GDS |

Builds go to `build/`, which you can make a link to a cache folder. Nothing under `build/` is committed.
