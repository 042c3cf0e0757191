# gundi-ecp

gundi-ecp is the event detector and centroider of a direct-electron counting camera's readout chip. It reads a
128x128 tile of the sensor as four stripes of 32 columns, corrects each pixel for dark offset and gain, finds each
electron as a local maximum above a programmed threshold (with touching and tied maxima resolved so that one
electron gives one event, across stripe edges too), and reports it as a peak pixel with a sub-pixel offset in
1/16 pixel. Events leave in frame, row and column order on a 32-bit valid/ready stream, and an AXI4-Lite port
holds the registers, maps and correction table. The design is built in IHP SG13G2 at 120 MHz as four identical
hardened stripe partitions (`ecp_stripe`) and a top level (`gundi_ecp`).

![Routed top (run top-33): the four stripes in a row, the AXI slave and reset logic in the west region, the merger and the column of four FIFOs in the east region](runs/pictures/gundi_ecp_routed_33.png)

**Status: release 1.1 is the signed-off release (SIGNOFF PASS at `ecp_stripe` and at `gundi_ecp`, commit
`aaec222`).** Main's RTL (commit `38cf418`: the merger's head-queue change of release 1.2 and the stripe input's
recovery from stray or missing pixel controls) is laid out in runs stripe-28 and top-33, on the flow of commit
`7b05516`, and was run through `make -j3 -k signoff` on commit `beaa199`. The stripe's ECO passes were finished by
hand from the Makefile's recipe after a stop (`runs/stripe_input_mend.rst`). The top, both sign-off runs and the
project's checks ran under make, and the figures below come from that run. It is not signed off. The stripe's
sign-off fails its own goal of hold (release 1.1's +0.094 ns, missed by 1.1 ps) and the record of its figures
(renewed afterwards). The top's `ir` check stopped on a power file written for release 1.1's die and passes alone on
the file written again, and its `levels` check fails because the stripe's report does. Every other check of both
levels passes, and of the project's checks only `make check-clock-tree` fails, on release 1.1's insertion-delay
target. The testbench change of `439edd0`, which cuts its build from about 17 minutes to about 2, came after that
run. Both levels' bench checks passed with it in the record runs.

## Targets and results

| Target | Limit | Measured (runs stripe-28, top-33) | Source |
|---|---|---|---|
| Core clock, setup, slow corner | WNS 0 | stripe +0.319 ns, top +0.578 ns | sign-off `slack` |
| Hold, every corner | 0 | stripe +0.093 ns, top +0.057 ns (fast corner) | sign-off `slack` |
| Flat timing, both levels, both corners, both modes, each corner's own extraction | WNS 0 | setup +0.532 ns (func, slow); hold +0.133 ns (func, slow), +0.132 ns (shift, slow), +0.057 ns (fast) | `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 4.581 ns slow, 2.083 ns fast over 25,129 registers of both levels | `make check-clock-tree` |
| Clock skew | at most 0.7 ns | 0.289 ns slow, 0.318 ns fast | `make check-clock-tree` |
| Clock slew | 150 ps | stripe 122.4 ps, top 121.9 ps | sign-off `clocks` |
| Routing | no marker, no open or short | none at either level | sign-off `routing` |
| Antenna | no violation | none at either level | sign-off `antenna` |
| Slew and capacitance | Liberty limits | met at both levels | sign-off `electrical` |
| DRC | no violation | stripe none (main and extra decks); top none (main deck, with the stripe and the kit's SRAMs as black boxes; the kit's extra rules and density are not run for a design of over 10,000 cells) | sign-off `drc` |
| LVS | clean | stripe and top clean | sign-off `lvs` |
| Static IR drop | 1.5% per level | stripe 0.099% (1.19 mV); top 0.597% on VSS (7.16 mV) and 0.573% on VDD, each stripe at 50.99 mW, fed at the die's edges (run alone after the power file was written again) | sign-off `ir` |
| Power | estimate | stripe 50.99 mW, top 224.3 mW with each stripe at its own run's figure | sign-off `power` |
| Output throughput | 1.0 event per cycle | 1.0 | testbench workload run (`FIGURE output_events_per_cycle`) |
| Output cycles lost with one stripe idle | 0 | 0 | testbench workload run (`FIGURE idle_stripe_lost_cycles`) |
| Stripe event register to merger input register | at most 5 cycles, equal | 4 cycles for every stripe | `make check-latency` |
| Halo between neighbours | at most 3 cycles | 2 cycles on all six links | `make check-latency` |
| Stripe starting utilization | 52% | 51.97% in each instance (core 1,827,848 um2, cells 556,556 um2, SRAMs 393,385 um2) | `make check-utilization` |
| Channels | at most 30 um | 20.16 um between stripes, 14.88 and 10.08 um to the regions, 30.24 um under the stripes | `make check-utilization` |
| Scan | 8 chains, both levels | 8 chains of 719 or 720 flops a stripe, 3,137 to 3,143 flops through the top, flushed on the final netlists | `make check-scan` |
| Unknown control outputs after reset | none | none in 6,006 samples (Icarus, four-state) | `make check-x` |
| Gate-level simulation | every run from every start | stripe and top pass, synthesised and final netlists | sign-off `gatesim` |
| Mutants caught | 85% of 30, 70% of 20 control | stripe 26 of 30 and 16 of 20, top 27 of 30 and 19 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | stripe 99.75% and 99.68%, top 99.83% and 99.57% | sign-off `coverage` |
| Die | at most 1,876,000 um2 (stripe) and 9,617,000 um2 (top) | stripe 1369.92 um x 1368.36 um (1,874,544 um2), top 6692.64 um x 1436.40 um (9,613,308 um2) | sign-off `goals` |
| Sign-off, two modes, two corners | SIGNOFF PASS | ecp_stripe SIGNOFF FAIL (28 passed; `goals`: hold +0.0929 ns against release 1.1's goal of 0.094 ns; `record`); gundi_ecp SIGNOFF FAIL (29 passed; `ir`: two feed points of a power file written for release 1.1's die, passed alone on the file written again; `levels`: the stripe's FAIL; `record`) | `signoff run` |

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
  missing pixel controls, and seven faults that plant the old rules back (`tests/faults/`, all caught in run
  top-33's sign-off). Mutants and coverage pass at both levels on main's RTL (run of `beaa199`).
* Constraints by mode (func, shift), the flow of both levels to GDS with its ECO stage (`flow/scripts/eco.tcl`), the
  floorplan and scan target script, `make signoff` and `make handoff` (22 views, after `make check-feedthroughs`).
* Layout of main's RTL (runs stripe-28 and top-33, `runs/stripe_input_mend.rst`): every sign-off check of both levels
  except those under Open, flat timing on each corner's own extraction, and every project check except
  `make check-clock-tree`'s insertion-delay target. Views, flat timing and the clock-tree check read each corner's
  extraction of each level.
* Release 1.1 (commit `aaec222`) stays the signed-off release, with SIGNOFF PASS at both levels. CI (`.ci/run`)
  passed on `aaec222` in 26 minutes in a fresh clone. `signoff run --release` was not run on release 1.1.

Open:

* Sign-off of main's layout. The stripe misses release 1.1's goal of hold (+0.094 ns, no worse than release 1.0) by
  1.1 ps at +0.0929 ns, which stands in `signoff/pending`. Its second ECO pass repaired hold to +0.10 ns, and the
  reroute after it took 7 ps. The record check of both levels failed because the figures moved with the new RTL
  (wire length, cell counts) and the idle-stripe figure is new. `runs/signoff.csv` was renewed afterwards with
  `--record` (`--only bench,routing` for the stripe, `--only bench,size,placement,routing` for the top), and no
  whole sign-off has run on it. The top's `ir` check stopped because two of its feed points lay on no strap:
  `signoff/gundi_ecp.power.toml` was written for release 1.1's die, 1.92 um wider, and `make power-sources`
  rewrote it for this one. `ir` alone then passed at 0.597% on VSS. The top's `levels` check fails while the stripe's report says FAIL.
* Release 1.2's functional ECO on release 1.1's routed top (`eco/`, runs eco-1 to eco-4, `runs/top_eco_12.rst`)
  missed setup by 3.776 ns at sign-off and is no longer built. Its scripts, patches and sign-off configuration stay
  in `eco/` and run at commit `4aea491` (`make eco`), where the configuration stood in `signoff/` and `designs/`.
  Its change is now in `rtl/event_fifo.sv`.
* Stray pixel controls that a stripe does not recover from are listed in `doc/interface.rst` (Pixel stream). A beat
  lost from row 127 has a test (`lost_beat_last_row`), a whole lost row and a lost `frame_start` have none.
* Release 1.1's target of 4.44 ns of clock insertion delay stands in `signoff/pending` at 4.581 ns (slow corner), so
  `make check-clock-tree` and `make signoff` end with an error. The requirements' 5.1 ns is met. The figure is timed
  on sign-off's max-RC extraction, where release 1.1's 4.475 ns was timed on the nominal one. Its two skew targets
  now pass (0.289 ns over both levels, 0.202 ns inside each stripe).
* Two of the specification's clock shares are missed by a hair while the chip's limits hold (`doc/spec.rst`,
  Partition budgets): the stripe's latest registers lie 2.6005 ns after its `clk` pin (share 2.6 ns), and at the
  fast corner the four stripe pins lie 0.102 ns apart (share 0.1 ns).
* The SLVERR time-out of a map access cannot occur at P = 2 while pixels stream, so no run reaches it (`doc/spec.rst`).
* Four general and four control mutants of the stripe survive, and three and one of the top (`runs/mutants.rst`).
* The top's IR analysis counts each stripe's current at one node, and no analysis of both levels together exists, so
  each level keeps its own share of 1.5% (`runs/top_ir.rst`).
* The strict antenna deck (`make check-antenna-strict`, outside `make signoff`) passed on run top-31's GDS at 200.6
  on one repeater input inside the stripe, against the 220 that it accepts. It was not run on top-33.

Known weaknesses:

* A read in the cycle in which a status bit or counter is updated is checked only together with the priority of set
  or clear over it. QUEUE_DROP and `queue_overflow` cannot be triggered at P = 2, so a clear against an increment is
  shown only on FULL_DROP, AHEAD_DROP and `misaligned`. A write that holds only its data during a core reset is not
  tested, and the model's self-check does not derive the counters and ties cases, which have their own scripts.
* At P = 2 a frame takes 2,048 cycles (58,600 frames per second), half the planned rate, because P = 2 was the legal
  value nearest the cell estimate. Thresholds must be equal in all four stripes, or the events within two columns of
  a stripe edge are not defined.
* Hold repair at the tree stage leaves the `axi_clk` crossings out (both corners in one session). The ECO mends them.
* The top meets setup only after the ECO's last pass. In run top-33 that pass found -0.06 ns on the paths into
  `u_fifo0`'s lead count and ended at +0.58 ns after sizing or buffering 17 cells.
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
