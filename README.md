# gundi-ecp

gundi-ecp is the event detector and centroider of a direct-electron counting camera's readout chip. It reads a
128x128 tile of the sensor as four stripes of 32 columns, corrects each pixel for dark offset and gain, finds each
electron as a local maximum above a programmed threshold (with touching and tied maxima resolved so that one
electron gives one event, across stripe edges too), and reports it as a peak pixel with a sub-pixel offset in
1/16 pixel. Events leave in frame, row and column order on a 32-bit valid/ready stream, and an AXI4-Lite port
holds the registers, maps and correction table. The design is built in IHP SG13G2 at 120 MHz as four identical
hardened stripe partitions (`ecp_stripe`) and a top level (`gundi_ecp`).

![Routed top (run top-31): the four stripes in a row, the AXI slave and reset logic in the west region, the merger and the column of four FIFOs in the east region](runs/pictures/gundi_ecp_routed_31.png)

**Status: release 1.1 is the signed-off release (SIGNOFF PASS at `ecp_stripe` and at `gundi_ecp`).** The figures
below come from one `make -j3 -k signoff` in a clean checkout of commit `aaec222` (runs stripe-26b and top-31b).
The RTL on main adds two changes that are not yet laid out or signed off: the merger's head-queue change that keeps
one event per cycle with stripes idle (release 1.2, until now an ECO patch) and the stripe input's recovery from
stray or missing pixel controls. The flow now times the views, flat timing and the clock-tree check on each corner's
own extraction. Layout runs of this RTL are in progress (`runs/README.rst`).

## Targets and results

| Target | Limit | Measured (runs stripe-26b, top-31b) | Source |
|---|---|---|---|
| Core clock, setup, slow corner | WNS 0 | stripe +0.311 ns, top +0.699 ns | sign-off `slack` |
| Hold, every corner | 0 | stripe +0.099 ns, top +0.090 ns (fast corner) | sign-off `slack` |
| Flat timing, both levels, both corners, both modes | WNS 0 | setup +0.778 ns (func, slow); hold +0.212 ns (func, slow), +0.211 ns (shift, slow), +0.069 ns (fast) | `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 4.475 ns slow, 2.157 ns fast over 25,129 registers of both levels | `make check-clock-tree` |
| Clock skew | at most 0.7 ns | 0.595 ns slow, 0.381 ns fast | `make check-clock-tree` |
| Clock slew | 150 ps | stripe 125.7 ps, top 130.6 ps | sign-off `clocks` |
| Routing | no marker, no open or short | none at either level | sign-off `routing` |
| Antenna | no violation | none at either level | sign-off `antenna` |
| Slew and capacitance | Liberty limits | met at both levels | sign-off `electrical` |
| DRC | no violation | stripe none (main and extra decks); top none (main deck, with the stripe and the kit's SRAMs as black boxes; the kit's extra rules and density are not run for a design of over 10,000 cells) | sign-off `drc` |
| LVS | clean | stripe and top clean | sign-off `lvs` |
| Static IR drop | 1.5% per level | stripe 0.106% (1.27 mV); top 0.607% on VSS (7.28 mV) and 0.583% on VDD, each stripe at 51.73 mW, fed at the die's edges | sign-off `ir` |
| Power | estimate | stripe 51.73 mW, top 227.5 mW with each stripe at its own run's figure | sign-off `power` |
| Output throughput | 1.0 event per cycle | 1.0 | testbench workload run (`FIGURE output_events_per_cycle`) |
| Stripe event register to merger input register | at most 5 cycles, equal | 4 cycles for every stripe | `make check-latency` |
| Halo between neighbours | at most 3 cycles | 2 cycles on all six links | `make check-latency` |
| Stripe starting utilization | 52% | 51.96% (core 1,828,498 um2, cells 556,740 um2, SRAMs 393,385 um2) | `make check-utilization` |
| Channels | at most 30 um | 20.16 um between stripes, 14.40 and 10.08 um to the regions, 30.24 um under the stripes | `make check-utilization` |
| Scan | 8 chains, both levels | 8 chains of 719 or 720 flops a stripe, 3,137 to 3,143 flops through the top, flushed on the final netlists | `make check-scan` |
| Unknown control outputs after reset | none | none in 6,006 samples (Icarus, four-state) | `make check-x` |
| Gate-level simulation | every run from every start | stripe and top pass, synthesised and final netlists | sign-off `gatesim` |
| Mutants caught | 85% of 30, 70% of 20 control | stripe 26 of 30 and 17 of 20, top 27 of 30 and 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | stripe 99.75% and 99.68%, top 99.83% and 99.57% | sign-off `coverage` |
| Die | at most 1,876,000 um2 (stripe) and 9,617,000 um2 (top) | stripe 1370.40 um x 1368.36 um (1,875,201 um2), top 6694.56 um x 1436.40 um (9,616,066 um2) | sign-off `goals` |
| Sign-off, two modes, two corners | SIGNOFF PASS | ecp_stripe SIGNOFF PASS (29 checks), gundi_ecp SIGNOFF PASS (30 checks) | `signoff run` |

## What is closed and what is open

Closed:

* Specification with the stripe's partition budgets (`doc/spec.rst`), interface with the outcome of every place where
  requests meet (`doc/interface.rst`), review table, bus plan and integration notes, reference model (`model/`) with
  its self-check, and the generated test cases (`tests/cases/`).
* RTL of both levels at `PIXELS_PER_CYCLE` = 2, frozen at `f2c2b50`. Its later changes register the configuration
  station's local response (`b056041`, after the setup report of run stripe-13), keep one event per cycle with
  stripes idle, and bring a stripe back in step after a stray pixel control (`38cf418`).
* Self-checking testbench: every run passes, seven from random or all-ones register values, with named cases for
  requests that meet, for each reset in mid-traffic, for one stripe idle (no lost output cycle) and for stray or
  missing pixel controls, and six faults that plant the old rules back (`tests/faults/`). On release 1.1's RTL the
  mutant checks pass and coverage is above 90%; on main's RTL they run in CI.
* Constraints by mode (func, shift), the flow of both levels to GDS with its ECO stage (`flow/scripts/eco.tcl`), the
  floorplan and scan target script, `make signoff` and `make handoff` (22 views, after `make check-feedthroughs`).
* Every project check of the release run except `make check-clock-tree`, and release 1.1's power, area, setup, hold,
  hold-cell, tie-cell and fast-skew targets. CI (`.ci/run`) passed on `aaec222` in 26 minutes in a fresh clone.
  `signoff run --release` was not run on release 1.1.

Open:

* Layout and sign-off of main's RTL. Run top-32 (main's top on the views of stripe-27, a stripe of the first form
  of the mend) passes sign-off's `slack`, `electrical` and `clocks` with +0.521 ns of setup and +0.064 ns of hold,
  so release 1.2's head queue meets timing in a full run where the ECO did not. Run stripe-27 left the
  configuration station's status registers at -0.396 ns on the ECO's estimate, and on it flat timing on each
  corner's extraction read -0.455 ns of setup (those paths) and +0.061 ns of hold, and the clock tree 5.033 ns of
  insertion delay and 0.527 ns of skew inside each stripe at the slow corner. Run stripe-28 (the RTL of `38cf418`,
  flow of `7b05516`) was in its ECO passes when this was written (`runs/stripe_input_mend.rst`). No whole sign-off
  or view of main's RTL exists yet, so the table above and `doc/integration.rst` give release 1.1's figures, timed on
  one nominal extraction of each level.
* Release 1.2's functional ECO on release 1.1's routed top (`eco/`, runs eco-1 to eco-4, `runs/top_eco_12.rst`)
  missed setup by 3.776 ns at sign-off and is no longer built. Its scripts, patches and sign-off configuration stay
  in `eco/` and run at commit `4aea491` (`make eco`), where the configuration stood in `signoff/` and `designs/`.
  Its change is now in `rtl/event_fifo.sv`.
* Stray pixel controls that a stripe does not recover from (a beat lost from row 127, a whole row lost, a lost
  `frame_start`) are listed in `doc/interface.rst` (Pixel stream); no test covers them.
* Three of release 1.1's clock-tree targets stand in `signoff/pending`, held by leaves that the balance's setup guard
  keeps early: insertion delay 4.475 ns (4.44), skew over both levels at the slow corner 0.595 ns (0.55) and inside
  each stripe 0.278 ns (0.25). `make check-clock-tree` fails on them, so `make signoff` ends with an error.
* The SLVERR time-out of a map access cannot occur at P = 2 while pixels stream, so no run reaches it (`doc/spec.rst`).
* Four general and three control mutants of the stripe survive, and three and two of the top (`runs/mutants.rst`).
  On main's RTL (`38cf418`) the top's mutant check passed with three general and two control survivors; one of them, the last-row
  term of the stripe input's frame start stuck at 0, makes the test added in `a3f689e` fail, which a mutant run has
  not yet confirmed.
* The top's IR analysis counts each stripe's current at one node, and no analysis of both levels together exists, so
  each level keeps its own share of 1.5% (`runs/top_ir.rst`).
* The strict antenna deck (`make check-antenna-strict`, outside `make signoff`) passes on run top-31's GDS at 200.6
  on one repeater input inside the stripe, against the 220 that it accepts.

Known weaknesses:

* A read in the cycle in which a status bit or counter is updated is checked only together with the priority of set
  or clear over it. QUEUE_DROP and `queue_overflow` cannot be triggered at P = 2, so a clear against an increment is
  shown only on FULL_DROP, AHEAD_DROP and `misaligned`. A write that holds only its data during a core reset is not
  tested, and the model's self-check does not derive the counters and ties cases, which have their own scripts.
* At P = 2 a frame takes 2,048 cycles (58,600 frames per second), half the planned rate, because P = 2 was the legal
  value nearest the cell estimate. Thresholds must be equal in all four stripes, or the events within two columns of
  a stripe edge are not defined.
* Hold repair at the tree stage leaves the `axi_clk` crossings out (both corners in one session). The ECO mends them.
* The top's path from `u_lane_align/stripe_frontier_tag[5]` into `u_fifo2` meets setup only after the ECO's setup
  pass (run top-31), since the routed repair cannot rebuffer it (RSZ-0075).
* The bus layer listing of `make flat-timing` misses nets whose names hold a backslash (slack figures unaffected).

## Using the repository

You need the tools installed on this machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`. Only its SIGNOFF PASS counts as signed off. CI runs `.ci/run`, which runs `make ci`. Builds go to `build/`
(a link to a cache folder will do), and nothing under it is committed.

| Target | Does |
|---|---|
| `make -j3 -k signoff` | rebuilds both levels to GDS, runs `signoff` on each (the stripe's beside the top's flow) and then the project's checks |
| `make handoff` | gathers both levels' GDS, LEF, Liberty and SPEF of each corner, netlist and SDC into `build/handoff` |
| `make stripe-parasitics`, `top-parasitics` | each corner's extraction of a routed level, as sign-off makes it, for the views, flat timing and the clock-tree check |
| `make ci` | the model check, the testbench with coverage and mutants, the stripe through placement and the early sign-off of both levels |
| `make check-latency`, `check-x`, `check-scan`, `check-cells` | latency, four-state and scan-flush simulations, hold and tie cell counts |
| `make flat-timing`, `check-clock-tree`, `check-utilization`, `check-floorplan` | flat timing, clock tree, utilization, floorplan and scan targets |

## Releases

Releases 1.0 (`d7f3567`) and 1.1 (`aaec222`) are rebuilt by `make -j3 -k signoff` in a clean clone checked out at
their commit, and release 1.2's ECO by `make eco` at `4aea491`, as `doc/releases.rst` describes together with the figures of every release.
