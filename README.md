# gundi-ecp

gundi-ecp is the event detector and centroider of a direct-electron counting camera's readout chip. It reads a
128x128 tile of the sensor as four stripes of 32 columns, corrects each pixel for dark offset and gain, finds each
electron as a local maximum above a programmed threshold (with touching and tied maxima resolved so that one
electron gives one event, across stripe edges too), and reports it as a peak pixel with a sub-pixel offset in
1/16 pixel. Events leave in frame, row and column order on a 32-bit valid/ready stream, and an AXI4-Lite port
holds the registers, maps and correction table. The design is built in IHP SG13G2 at 120 MHz as four identical
hardened stripe partitions (`ecp_stripe`) and a top level (`gundi_ecp`).

![Routed top (run top-35): the four stripes in a row, the AXI slave and reset logic in the west region, the merger and the column of four FIFOs in the east region](runs/pictures/gundi_ecp_routed_35.png)

**Status: both levels are SIGNOFF PASS on main (runs stripe-29 and top-35, one `make -j3 -k signoff` on commit
`46b0ddc`), but the design is not signed off against every requirement.** The project's checks that follow sign-off
miss three targets, each listed in `signoff/pending`: the stripe's starting utilization (52.87% against 52%) and two
of release 1.1's clock-tree targets. Flat timing on each corner's extraction passes in both modes at both corners.
Main's RTL votes on the pixel controls across the stripes (commit `a2a9a1c`), so that a fault in one stripe's
controls no longer leaves it out of step. Release 1.1 (commit `aaec222`) is the last release.

## Targets and results

| Target | Limit | Measured (runs stripe-29, top-35) | Source |
|---|---|---|---|
| Core clock, setup, slow corner | WNS 0 | stripe +0.355 ns, top +0.338 ns | sign-off `slack` |
| Hold, every corner | 0 | stripe +0.114 ns, top +0.079 ns (fast corner) | sign-off `slack` |
| Flat timing, both levels, both corners, both modes, each corner's own extraction | WNS 0 | setup +0.338 ns (func, slow); hold +0.155 ns (func, slow), +0.143 ns (shift, slow), +0.079 ns (fast, both modes) | `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 4.530 ns slow, 2.064 ns fast over 26,045 registers of both levels | `make check-clock-tree` |
| Clock skew | at most 0.7 ns | 0.439 ns slow, 0.295 ns fast; 0.354 ns inside each stripe at the slow corner | `make check-clock-tree` |
| Clock slew | 150 ps | stripe 131.8 ps, top 118.1 ps | sign-off `clocks` |
| Routing | no marker, no open or short | none at either level | sign-off `routing` |
| Antenna | no violation | none at either level; the top's check does not reach the stripe's inputs | sign-off `antenna` |
| Slew and capacitance | Liberty limits | met at both levels; top's worst slew 0.420 ns against 0.595 ns | sign-off `electrical` |
| DRC | no violation | stripe none (main and extra decks), top none (main decks) | sign-off `drc` |
| LVS | clean | clean at both levels | sign-off `lvs` |
| Static IR drop | 1.5% per level | stripe 0.134% (1.61 mV), top 0.612% (7.35 mV) | sign-off `ir` |
| Power | estimate | stripe 51.77 mW, whole macro 226.69 mW | sign-off `power` |
| Output throughput | 1.0 event per cycle | 1.0 | testbench workload run (`FIGURE output_events_per_cycle`) |
| Output cycles lost with one stripe idle | 0 | 0 | testbench workload run (`FIGURE idle_stripe_lost_cycles`) |
| Stripe event register to merger input register | at most 5 cycles, equal | 4 cycles for every stripe | `make check-latency` |
| Halo between neighbours | at most 3 cycles | 2 cycles on all six links | `make check-latency` |
| Stripe starting utilization | 52% | 52.87% in each instance (core 1,825,900 um2, cells 571,939 um2, SRAMs 393,385 um2): not met | `make check-utilization` |
| Channels | at most 30 um | 20.16 um between stripes, 15.36 and 10.08 um to the regions, 30.24 um under the stripes | `make check-utilization` |
| Scan | 8 chains, both levels | 8 chains of 748 flops a stripe, 3,253 to 3,255 flops through the top, flushed on the final netlists | `make check-scan` |
| Unknown control outputs after reset | none | none in 6,006 samples (Icarus, four-state) | `make check-x` |
| Gate-level simulation | every run from every start | passes at both levels, synthesised and final netlists | sign-off `gatesim` |
| Mutants caught | 85% of 30, 70% of 20 control | stripe 28 of 30 and 16 of 20, top 27 of 30 and 19 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | stripe 99.76% and 99.69%, top 99.84% and 99.58% | sign-off `coverage` |
| Die | at most 1,876,000 um2 (stripe) and 9,617,000 um2 (top) | stripe 1368.48 um x 1368.36 um (1,872,573 um2), top 6686.88 um x 1436.40 um (9,605,034 um2) | sign-off `goals` |
| Sign-off, two modes, two corners | SIGNOFF PASS | ecp_stripe SIGNOFF PASS (29 passed), gundi_ecp SIGNOFF PASS (31 passed) | `make signoff` |

## What is closed and what is open

Closed:

* Specification with the stripe's partition budgets (`doc/spec.rst`), interface with the outcome of every place where
  requests meet (`doc/interface.rst`), review table, bus plan and integration notes, reference model (`model/`) with
  its self-check, and the generated test cases (`tests/cases/`).
* RTL of both levels at `PIXELS_PER_CYCLE` = 2, frozen at `f2c2b50`. Its later changes register the configuration
  station's local response (`b056041`, after the setup report of run stripe-13), keep one event per cycle with
  stripes idle, bring a stripe back in step after a stray pixel control (`38cf418`), and make every stripe follow
  the pixel controls that two of three stripes agree on (`a2a9a1c`), which adds 5 edges to the pixel path.
* Self-checking testbench: every run passes, seven from random or all-ones register values, with named cases for
  requests that meet, for each reset in mid-traffic, for one stripe idle (no lost output cycle), and 23 cases of
  stray, missing or lost pixel controls on one stripe or on all four (`e0145d5`), and seven faults that plant the
  old rules of `stripe_input` back (`tests/faults/`, each caught by a case with the fault on all four stripes, in a
  scratch run on `e0145d5`). Mutants and coverage pass at both levels in the sign-off of runs stripe-29 and top-35.
* Constraints by mode (func, shift), the flow of both levels to GDS with its ECO stage (`flow/scripts/eco.tcl`), the
  floorplan and scan target script, `make signoff` and `make handoff` (22 views, after `make check-feedthroughs`).
* Layout of main's RTL (runs stripe-29 and top-35, `runs/control_vote.rst`): one `make -j3 -k signoff` on `46b0ddc`
  rebuilt the top from synthesis, gave SIGNOFF PASS at both levels, and passed flat timing, `check-latency`,
  `check-x`, `check-scan`, `check-cells` and `check-feedthroughs`. Views, flat timing and the clock-tree check read
  each corner's extraction of each level.
* Release 1.1 (commit `aaec222`) is the last release, with SIGNOFF PASS at both levels. CI (`.ci/run`) passed on
  `46b0ddc` in 1,406 s. `signoff run --release` was not run on release 1.1.

Open:

* The project's checks in `make signoff` miss three targets, so `make signoff` ends with an error and the design is
  not signed off against every requirement. Each miss has its row in `signoff/pending`.
* The stripe's outline is sized at 52.9% of its cells and SRAMs, against the requirements' starting utilization of
  52%, so `make check-utilization` fails at 52.87%. At 52% the die would be 1380.48 um x 1379.70 um, over the
  stripe's die-area goal of 1,876,000 um2. A layout at 52%, with the die-area goal listed as pending instead, has not
  been run.
* `make check-clock-tree` fails on two of release 1.1's targets: 4.530 ns of insertion delay at the slow corner
  against 4.44 ns (the requirements' 5.1 ns is met), and 0.354 ns of skew inside each stripe against 0.25 ns (the
  0.7 ns over both levels is met at 0.439 ns).
* At the fast corner the clock reaches the four stripes' `clk` pins 0.118 ns apart (0.898 to 1.016 ns), against the
  specification's share of 0.1 ns (`doc/spec.rst`, Partition budgets), while skew over both levels is 0.295 ns at
  that corner. At the slow corner they lie 0.085 ns apart.
* Release 1.2's functional ECO on release 1.1's routed top (`eco/`, runs eco-1 to eco-4, `runs/top_eco_12.rst`)
  missed setup by 3.776 ns at sign-off and is no longer built. Its scripts, patches and sign-off configuration stay
  in `eco/` and run at commit `4aea491` (`make eco`), where the configuration stood in `signoff/` and `designs/`.
  Its change is now in `rtl/event_fifo.sv`.
* A fault in the pixel controls of all four stripes at once is read by the rules of `doc/interface.rst` (Pixel
  stream), and a beat lost from row 127 of all four leaves that frame open until the next frame starts. Faults in
  two stripes' controls in the same cycle can outvote the third.
* The SLVERR time-out of a map access cannot occur at P = 2 while pixels stream, so no run reaches it (`doc/spec.rst`).
* Mutants 7, 22, 95, 98, 103 and 108 of the stripe's draw survive (`runs/mutants.rst`). Three of them change only the
  stripe's ports, where a bench of the stripe's own ports would see them; none is written. The top's survivors 3, 5,
  26 and 92 are those of the first table of `runs/mutants.rst`.
* The top's IR analysis counts each stripe's current at one node, and no analysis of both levels together exists, so
  each level keeps its own share of 1.5% (`runs/top_ir.rst`).
* The strict antenna deck (`make check-antenna-strict`, outside `make signoff`) passed on run top-31's GDS at 200.6
  on one repeater input inside the stripe, against the 220 that it accepts. It was not run on top-35.

Known weaknesses:

* A read in the cycle in which a status bit or counter is updated is checked only together with the priority of set
  or clear over it. QUEUE_DROP and `queue_overflow` cannot be triggered at P = 2, so a clear against an increment is
  shown only on FULL_DROP, AHEAD_DROP and `misaligned`. A write that holds only its data during a core reset is not
  tested, and the model's self-check does not derive the counters and ties cases, which have their own scripts.
* At P = 2 a frame takes 2,048 cycles (58,600 frames per second), half the planned rate, because P = 2 was the legal
  value nearest the cell estimate. Thresholds must be equal in all four stripes, or the events within two columns of
  a stripe edge are not defined.
* Hold repair at the tree stage leaves the `axi_clk` crossings out (both corners in one session). The ECO mends them.
* The top's earlier ECO passes can leave setup or slew misses on their routed wires, so the last pass repairs setup
  and sizes up slew misses on the extraction of their result. In run top-33 it found -0.06 ns on the paths into
  `u_fifo0`'s lead count and ended at +0.58 ns after sizing or buffering 17 cells. In run top-35 it found +0.34 ns
  and sized up one buffer on a FIFO SRAM's data input, which the first pass had rebuilt on wire-load estimates and
  left at 0.797 ns of slew against 0.595 ns.
* The bus layer listing of `make flat-timing` misses nets whose names hold a backslash (slack figures unaffected).
* The flat STA sessions of `make flat-timing` and `make check-clock-tree` warn on 56 lines of the stripe's SPEF:
  the halo's control outputs (valid, live, row and frame starts, far controls included) on the west edge of
  `u_stripe0` and the east edge of `u_stripe3` have no net at the top, which leaves them open. No timed path ends at those pins, and their warnings were not followed
  further.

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
