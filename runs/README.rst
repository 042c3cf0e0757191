Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup figures at the slow corner, hold is
the worst hold slack at the fast corner, both from the flow's own timing at the stage reached (placement or global
routing parasitics), not from sign-off. Overflow is the global router's total. Area is the flow's design area
(cells and macros) at the stage reached. A dash marks a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - ``stripe-1``: old RTL, clock-tree database as handed over
     - ecp_stripe
     - global route, failed (GRT-0116)
     - \-
     - \-
     - \-
     - 82
     - \-
     - \-
   * - ``top-1``: old RTL, stock clock tree
     - gundi_ecp
     - clock tree
     - -6.49
     - -349.1
     - -7.99
     - \-
     - \-
     - 8,115,808
   * - ``top-2``: old RTL, own clock spine
     - gundi_ecp
     - clock tree
     - -0.35
     - -3.20
     - -2.13
     - \-
     - \-
     - 8,107,731
   * - ``stripe-2``: new RTL, SRAM shadow step
     - ecp_stripe
     - global route
     - -4.11
     - -6.76
     - repaired in the flow
     - 0
     - \-
     - 1,065,938
   * - ``top-3``: new RTL, FIFO column at the region's west side
     - gundi_ecp
     - global route, stopped at iteration 25
     - \-
     - \-
     - \-
     - 3,787
     - \-
     - 8,107,572
   * - ``top-4``: FIFO column at the east edge
     - gundi_ecp
     - global route, failed
     - +0.02 at placement
     - \-
     - \-
     - 124
     - \-
     - 8,108,329
   * - ``top-5``: clocks on Metal3 to Metal5
     - gundi_ecp
     - global route, failed
     - \-
     - \-
     - \-
     - 100
     - \-
     - 8,108,329
   * - ``stripe-3``: correction logic fenced above the offset map
     - ecp_stripe
     - detailed placement, failed (DPL-0036)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``stripe-4``: fence in the gap only, 160 um gap
     - ecp_stripe
     - global route, stopped at iteration 10
     - +0.01 at placement
     - \-
     - \-
     - 24,556
     - \-
     - 1,058,290
   * - ``top-6``: bands of 90 um, stripe views from the new clock tree
     - gundi_ecp
     - global route, stopped at iteration 20
     - +0.05 at placement
     - \-
     - \-
     - 531
     - \-
     - 8,111,047
   * - ``top-7`` to ``top-9``: shadow step before global routing, SRAM pins counted, moved cells at the pins' corner
     - gundi_ecp
     - global route, stopped at iteration 15 to 25
     - \-
     - \-
     - \-
     - 733 to 4,516
     - \-
     - 8,111,047
   * - ``top-10``: routing strip of 250 um, east chains along rows
     - gundi_ecp
     - global route, stopped at iteration 15
     - +0.01 at placement
     - \-
     - \-
     - 451
     - \-
     - 8,113,886
   * - ``stripe-5``: no fence, 160 um gap, shadow step twice
     - ecp_stripe
     - global route, failed (GRT-0116)
     - -0.00 at placement
     - \-
     - \-
     - 5
     - \-
     - 1,053,243
   * - ``stripe-6``: Metal3 adjustment 0.10
     - ecp_stripe
     - global route, hold repair stopped after 17 minutes
     - +0.011 after repair
     - 0.0
     - -0.273
     - 0
     - \-
     - 1,053,243
   * - ``stripe-7``: no repair after global routing
     - ecp_stripe
     - detailed routing (running when this table was written)
     - -6.71 at global route
     - -163.37
     - \-
     - 0
     - 6,570 after the first pass
     - 1,053,243 at placement
   * - ``top-11`` to ``top-13``: global routing allowed to keep overflow
     - gundi_ecp
     - global route, stopped in repair or failed in the incremental route (GRT-0116)
     - \-
     - \-
     - \-
     - 541 to 687
     - \-
     - 8,113,886
   * - ``top-14``: incremental routes allowed to keep overflow, clock-tree views of the stripe
     - gundi_ecp
     - global route with overflow allowed; the antenna repair's incremental route stopped it (GRT-0232)
     - +0.01 at placement
     - \-
     - \-
     - 687
     - \-
     - 8,113,886
   * - ``stripe-8``: detailed routing cut at 3 passes from the command line
     - ecp_stripe
     - detailed routing, 421 violations after 4 passes; antenna diodes found no site beside the fill (DPL-0034)
     - -6.71 at global route
     - -163.37
     - -0.273 at global route
     - 0
     - 421 (router)
     - 1,053,243 at placement
   * - ``stripe-9``: registers kept in place by the second shadow step, Metal3 adjustment 0.10
     - ecp_stripe
     - global route, failed (GRT-0116, one gcell at overflow 1)
     - \-
     - \-
     - \-
     - 1
     - \-
     - \-
   * - ``stripe-10``: overflow allowed
     - ecp_stripe
     - global route, stopped after the antenna repair (EST-0005)
     - \-
     - \-
     - \-
     - 1
     - \-
     - \-
   * - ``stripe-11``: Metal3 adjustment 0.06, no repair on the global routes
     - ecp_stripe
     - global route, stopped before detailed routing
     - -4.38
     - -126.95
     - \-
     - 0
     - \-
     - \-
   * - ``stripe-12``: the flow's repair on the global routes again, detailed routing cut at ten iterations
     - ecp_stripe
     - routed, GDS, views, whole sign-off run (before the ECO stage)
     - -1.708 (sign-off)
     - -20.73 (sign-off)
     - -0.044 (sign-off, fast)
     - 0
     - 190 (router), 17 and 1 short (sign-off)
     - 1,778,008 cells and SRAMs
   * - ``top-15``: one FIFO to a band, all R0
     - gundi_ecp
     - global route
     - -0.71
     - -23.03
     - \-
     - 0
     - \-
     - \-
   * - ``top-16``: FIFO cells moved into their own bands, event pins on a band, crossings left out of hold repair
     - gundi_ecp
     - global route, then detailed routing
     - -0.87 (a scan path timed with mixed corners)
     - -8.66
     - \-
     - 0
     - see runs/top_fifo_column.rst
     - \-
   * - ``top-17``: as ``top-16``, routed, timing ECO from sign-off's parasitics, stripe abstract of the previous session
     - gundi_ecp
     - routed, GDS, views, sign-off without drc and lvs
     - -1.288 (sign-off, after the ECO)
     - \-
     - -0.420 (sign-off, slow)
     - 0
     - 0
     - 261,393 cells
   * - ``stripe-13``: frozen RTL, clock fanout split, no antenna rounds after routing, ECO stopped
     - ecp_stripe
     - routed, pins trimmed, GDS, views, whole sign-off run
     - -3.108 (sign-off)
     - -20.1 (sign-off)
     - -0.087 (sign-off, fast)
     - 0
     - 23 (router), 11 and 1 short (sign-off)
     - 1,070,267 cells and SRAMs
   * - ``top-18``: frozen RTL, head queues kept beside the merger, views of ``stripe-13``
     - gundi_ecp
     - routed, ECO, GDS, views, whole sign-off run
     - -0.070 (sign-off)
     - -0.38 (sign-off)
     - +0.019 (sign-off, fast)
     - 0
     - 0
     - 260,560 cells

   * - ``stripe-14``: registered local response, repair margins, antenna rounds, marker ECO
     - ecp_stripe
     - routed, marker ECO, sign-off not finished when the machine was replaced
     - -0.366 (sign-off)
     - \-
     - met (sign-off)
     - 0
     - 52 (router), 10 after the marker ECO
     - 1,112,753 cells and SRAMs
   * - ``top-19``: views of ``stripe-14``
     - gundi_ecp
     - detailed routing, lost when the machine was replaced
     - -0.49 (global route)
     - -4.48 (global route)
     - \-
     - 0
     - \-
     - \-
   * - ``stripe-15``: as ``stripe-14``, rebuilt; the ECO's repair stalled in routing and is left out
     - ecp_stripe
     - routed, marker ECO, GDS, views, whole sign-off run
     - -0.366 (sign-off)
     - -1.28 (sign-off)
     - met (sign-off)
     - 0
     - 10 (router), 3 short markers (sign-off)
     - 1,113,189 cells and SRAMs
   * - ``top-20``: views of ``stripe-15``
     - gundi_ecp
     - routed, ECO, GDS, views, whole sign-off run
     - +0.091 (sign-off)
     - 0 (sign-off)
     - -0.065 (sign-off, shift, fast, output hold)
     - 0
     - 0
     - 8,147,471 cells and macros
   * - ``stripe-16``: sign-off's wire load, clock nets on the default rule, port-buffer diodes, Metal3 without reserve
     - ecp_stripe
     - routed, first final database (ECO left out), GDS, views, sign-off of layout and timing
     - +0.318 (sign-off)
     - 0 (sign-off)
     - +0.018 (sign-off)
     - 0 (20 with Metal3 at 0.06)
     - 323 (router), 148 short markers (sign-off)
     - 1,123,230 cells and SRAMs
   * - ``stripe-16`` trial 1: blockage over the gap's last 80 um and 40 um beyond
     - ecp_stripe
     - global route, failed (GRT-0232 after the flow's repair)
     - \-
     - \-
     - \-
     - 0 before the repair
     - \-
     - \-
   * - ``stripe-16`` trial 2: blockage over the gap's last 80 um
     - ecp_stripe
     - global route, failed (GRT-0116)
     - +0.330 (global route)
     - 0 (global route)
     - \-
     - 39
     - \-
     - \-
   * - ``top-21``: views of ``stripe-16``; clock taps balanced again on sign-off's extraction in the ECO stage
     - gundi_ecp
     - routed, ECO, GDS, sign-off of layout and timing, flat checks
     - +0.489 (sign-off)
     - 0 (sign-off)
     - -0.184 (sign-off, shift, slow, AXI input hold)
     - 0
     - 0
     - 8,150,132 cells and macros
   * - ``stripe-17``: gap 240 um with rows throughout, west channel of 48 um, longest wire 300 um, Metal3 at 0.10
     - ecp_stripe
     - global route, failed (GRT-0116)
     - \-
     - \-
     - \-
     - 1,080
     - \-
     - \-
   * - ``stripe-18``: as ``stripe-17``, the gap's bottom 80 um without rows
     - ecp_stripe
     - global route, failed (GRT-0116)
     - \-
     - \-
     - \-
     - 140
     - \-
     - \-
   * - ``stripe-19``: gap 240 um with strips without rows along its floor and down the offset map's east end,
       density 0.50, longest wire 400 um, ECO repair with drivers sized up on the routed parasitics
     - ecp_stripe
     - routed, ECO, GDS, views, whole sign-off: SIGNOFF PASS
     - +0.372 (sign-off)
     - 0 (sign-off)
     - +0.065 (sign-off, fast)
     - 0
     - 0 (router and sign-off ``routing``)
     - 1,151,785 cells and SRAMs
   * - ``top-21`` trial: ECO one mode and one corner a session, on ``top-21``'s routed database and ``stripe-16``'s
       views
     - gundi_ecp
     - ECO passes, GDS, sign-off of layout and timing
     - +0.473 (sign-off)
     - 0 (sign-off)
     - +0.015 (sign-off, func, slow)
     - 0
     - 0
     - \-
   * - ``top-22``: views of ``stripe-19``; ECO one mode and one corner a session, local nets guided
     - gundi_ecp
     - routed, ECO passes, GDS, views, sign-off of every check but ``drc`` and ``levels``, flat checks
     - -0.072 (sign-off, 1 endpoint)
     - -0.072 (sign-off)
     - -0.021 (sign-off, shift, slow, 4 AXI inputs)
     - 0
     - 0
     - 8,152,065 cells and macros
   * - ``stripe-20``: as ``stripe-19`` from the clock tree on, with clock gates copied and moved to their registers'
       side of the maps, delay chains shortened in front of late branches and every register on a branch net
       buffered (``runs/stripe_clock.rst``)
     - ecp_stripe
     - routed, ECO, GDS, views, whole sign-off: SIGNOFF PASS
     - +0.527 (sign-off)
     - 0 (sign-off)
     - +0.094 (sign-off)
     - 0
     - 0 (sign-off ``routing``; the router ended at 6 markers, the ECO's route took them)
     - 1,163,618 cells and SRAMs
   * - ``top-23``: views of ``stripe-20``; the AXI clock gate on a tap of its own, local buffer chains taken out in the
       ECO, hold repaired to 0.1 ns (``runs/top_axi_tap.rst``)
     - gundi_ecp
     - routed, ECO passes, GDS, views, sign-off of every check but ``drc``, ``drc`` alone, flat checks
     - +0.315 (sign-off)
     - 0 (sign-off)
     - +0.041 (sign-off)
     - 0
     - 0 (sign-off ``routing`` and ``drc``)
     - 8,154,309 cells and macros
   * - ``stripe-21``: ``make -j3 -k signoff`` from a clean checkout of ``fa9cc2b`` (stripe inputs as ``stripe-20``)
     - ecp_stripe
     - synthesis to GDS, ECO, views, whole sign-off: SIGNOFF PASS
     - +0.527 (sign-off)
     - 0 (sign-off)
     - +0.094 (sign-off)
     - 0
     - 0 (sign-off ``routing``)
     - 1,163,618 cells and SRAMs
   * - ``top-24``: same run, on ``stripe-21``'s views; TopMetal2 straps 20 um wide (``runs/top_ir.rst``)
     - gundi_ecp
     - synthesis to GDS, ECO passes, views, whole sign-off: SIGNOFF FAIL on ``drc`` alone (one TM2.bR marker),
       every project check but the retired ``check-drc-srams`` passes
     - +0.260 (sign-off)
     - 0 (sign-off)
     - +0.041 (sign-off)
     - 0
     - 1 (sign-off ``drc``, TM2.bR)
     - 8,154,396 cells and macros
   * - ``stripe-22``: ``make -j3 -k signoff`` from a clean checkout of ``d7f3567``, the release run
     - ecp_stripe
     - synthesis to GDS, ECO, views, whole sign-off: SIGNOFF PASS
     - +0.527 (sign-off)
     - 0 (sign-off)
     - +0.094 (sign-off)
     - 0
     - 0 (sign-off ``routing``)
     - 1,163,618 cells and SRAMs
   * - ``top-25``: same run, on ``stripe-22``'s views; the last TopMetal2 pair 4 um wide
     - gundi_ecp
     - synthesis to GDS, ECO passes, views, whole sign-off: SIGNOFF PASS; every project check passes
     - +0.260 (sign-off)
     - 0 (sign-off)
     - +0.041 (sign-off)
     - 0
     - 0 (sign-off ``routing`` and ``drc``)
     - 8,154,396 cells and macros
   * - ``stripe-23``: release 1.1's trees (buffer list, clusters of 100 um, leaves balanced on placement
       estimates), shared ties, hold margin 0.10 ns; commit ``4b33b6c``
     - ecp_stripe
     - synthesis to GDS, ECO, views, whole sign-off: SIGNOFF FAIL (``clocks``: 914 clock pins over 150 ps; goal of
       hold; ``record``)
     - +0.583 (sign-off)
     - 0 (sign-off)
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off ``routing`` and ``drc``)
     - 643,109 cells
   * - ``top-26``: on ``stripe-23``'s views, region trees with the buffer list and balanced leaves
     - gundi_ecp
     - synthesis to GDS, ECO passes, views, whole sign-off: SIGNOFF FAIL (``levels``, ``record``); flat skew 0.647 ns
       slow, insertion 4.498 ns
     - +0.690 (sign-off)
     - 0 (sign-off)
     - +0.081 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 234,611 cells
   * - ``stripe-24``: a trunk buffer every 150 um, leaves balanced again in the ECO; commits ``666e9f3`` to
       ``c193016``
     - ecp_stripe
     - ECO and views; its sign-off and the top on its views (``top-27``) stopped unfinished
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - ``stripe-22b`` and ``top-25b``: ``make -j3 -k signoff`` from a clean clone of ``58906ee`` (release 1.0 rebuilt)
     - both
     - synthesis to GDS at both levels, whole sign-off: SIGNOFF PASS at both; every project check passes; sign-off
       figures equal to ``stripe-22`` and ``top-25``'s
     - +0.527 and +0.260 (sign-off)
     - 0 (sign-off)
     - +0.094 and +0.041 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 770,233 and 268,528 cells
   * - ``stripe-25`` and ``top-28``: the release 1.1 candidate, a clean clone of ``db32c1d``, ``make top-views``
       then ``signoff run --record`` on each level
     - both
     - synthesis to GDS, ECOs, views, whole sign-off: stripe SIGNOFF FAIL (``clocks``: 4 pins at 157 ps; goals of
       setup and hold); top SIGNOFF FAIL (``drc``, ``lvs`` and ``levels``, which need the stripe signed off; goal of setup)
     - +0.032 and +0.051 (sign-off)
     - 0 (sign-off)
     - +0.063 and +0.061 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 675,528 and 239,884 cells
   * - ``stripe-26``: leaf balance bounded by load-pin slew and a setup guard, hold repair keeping the setup margin,
       a second ECO pass; clean clone of the branch ``release-1.1``, ``make -j3 -k signoff SIGNOFF_ARGS=--record``,
       restarted from the tree stage at ``d3c7fc4``
     - ecp_stripe
     - synthesis to GDS, two ECO passes, views, whole sign-off: SIGNOFF PASS (28 checks), every goal met
     - +0.311 (sign-off)
     - 0 (sign-off)
     - +0.099 (sign-off)
     - 0
     - 0 (sign-off ``routing`` and ``drc``)
     - 671,491 cells
   * - ``top-29``: on ``stripe-26``'s views, same clone (``d3c7fc4``)
     - gundi_ecp
     - synthesis to GDS, four ECO passes, views, whole sign-off: SIGNOFF FAIL (``slack`` and the setup goal: -0.599 ns
       on five paths from ``u_lane_align/stripe_frontier_tag[5]`` into ``u_fifo2``)
     - -0.599 (sign-off)
     - -1.612 (sign-off)
     - +0.089 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 238,764 cells
   * - ``top-30``: the top's ECO again on ``top-29``'s routed database, guard weighing captured paths and the first
       pass's strengthening (``c596330``)
     - gundi_ecp
     - four ECO passes; sign-off stopped; timed on sign-off's extraction in a session
     - -0.29
     - \-
     - \-
     - 0
     - \-
     - \-
   * - ``top-31``: the fifth ECO pass (``func:slow:setup``) on ``top-30``'s result (``2fa0878``), in a copy of the clone
     - gundi_ecp
     - setup pass, finish, GDS, views, whole sign-off: SIGNOFF PASS (29 checks), ``--record``
     - +0.699 (sign-off)
     - 0
     - \-
     - 0
     - \-
     - \-
   * - ``stripe-26b`` and ``top-31b``: ``make -j3 -k signoff`` from a clean clone of ``aaec222`` (release 1.1)
     - both
     - synthesis to GDS, ECOs, views, whole sign-off: SIGNOFF PASS at both (29 and 30 checks, ``record`` passing);
       every project check passes except ``check-clock-tree`` (three release 1.1 targets, pending)
     - +0.311 and +0.699 (sign-off)
     - 0 (sign-off)
     - +0.099 and +0.090 (sign-off)
     - 0
     - 0 (sign-off ``routing`` and ``drc``)
     - 671,491 and 238,967 cells
   * - ``eco-1``: functional ECO of release 1.2, incremental global route started after the netlist change
     - gundi_ecp
     - detailed routing, stopped after pass 2
     - \-
     - \-
     - \-
     - \-
     - 13,484 markers
     - \-
   * - ``eco-2``: the same, the whole top routed globally again
     - gundi_ecp
     - detailed routing, stopped after pass 8
     - \-
     - \-
     - \-
     - 0
     - 1,150 markers
     - \-
   * - ``eco-3``: the same, netlist change, placement and incremental global route in one session
     - gundi_ecp
     - routed, filled, GDS, whole sign-off: SIGNOFF FAIL on ``slack``, ``electrical``, ``clocks`` (pending);
       ``frozen``, ``equiv``, ``rtl``, ``drc``, ``lvs``, ``bench`` and ``gatesim`` pass
     - -11.542 (sign-off)
     - -3233 (sign-off)
     - hold passes (sign-off)
     - \-
     - 0 (detailed routing)
     - 3,461 cells added, 3,079 taken out (``frozen``)
   * - ``eco-4``: the same, slot count as a thermometer code with ``pop`` selecting last, load buffers on released
       nets, timing repair of the new cells on their global routes
     - gundi_ecp
     - routed and finished (no GDS); sign-off in part: ``slack`` and ``electrical`` open, ``frozen`` passes
     - -2.49 (global route), -3.776 (sign-off)
     - -508.8 (global route), -687.7 (sign-off)
     - +0.0895 (sign-off)
     - \-
     - 0
     - 3,093 cone cells, 120 load buffers, 504 repair cells and 45 diodes added, 3,022 taken out
   * - ``eco-4`` placement trial: new cells settled by 30 rounds of mean places before legalising
     - gundi_ecp
     - global route
     - -3.41
     - -989.8
     - \-
     - \-
     - \-
     - 3,093 cone cells, 112 load buffers, 537 repair cells added
   * - ``top-early-32``: main's top RTL (release 1.2's head queue in ``rtl/event_fifo.sv``) on views from
       ``stripe-27``'s clock tree, outside make (``build/early``)
     - gundi_ecp
     - global route
     - +0.017 (after repair)
     - \-
     - \-
     - 0
     - \-
     - 8,115,748
   * - ``stripe-27``: first form of the stripe input's mend (a frame start honoured anywhere with a row start),
       Metal3 reserve 0.10, then 0.08, then 0.05
     - ecp_stripe
     - routed, two ECO passes (the second rerun by hand without buffer removal after signal 11), finished
     - -1.036 (tree), -0.813 and -2.976 (global route), -0.396 (second ECO pass, sign-off's extraction),
       -0.09 (final report)
     - -0.17 (final report)
     - +0.10 (second ECO pass)
     - 1 at 0.10 and 0.08 (GRT-0116), 0 at 0.05
     - 0
     - 1,085,682
   * - ``stripe-28``: the mend of ``38cf418``, flow of ``7b05516``
     - ecp_stripe
     - synthesis to GDS, two ECO passes, views, whole sign-off: SIGNOFF FAIL (goal of hold 1.1 ps short;
       ``record``, renewed afterwards)
     - +0.263 (tree), +0.56 (final report before the ECO passes), +0.319 (sign-off)
     - 0.00 (sign-off)
     - +0.093 (sign-off)
     - 0
     - 0
     - 1,075,324 (cells 681,939 and SRAMs 393,385)
   * - ``top-32``: main's top RTL on ``stripe-27``'s final views (``build/xrun``), to judge the top
     - gundi_ecp
     - routed, five ECO passes, finished; sign-off's ``parasitics``, ``slack``, ``electrical`` and ``clocks`` pass
     - -0.32 (final report before the ECO passes), +0.521 (sign-off)
     - \-
     - +0.064 (sign-off)
     - 0
     - 0
     - 8,115,822
   * - ``top-33``: main's top RTL on ``stripe-28``'s views, in ``make -j3 -k signoff`` on ``beaa199``
     - gundi_ecp
     - synthesis to GDS, five ECO passes, views, whole sign-off: SIGNOFF FAIL (``ir`` on a power file of release
       1.1's die, passed alone on the file written again; ``levels``, the stripe's FAIL; ``record``, renewed
       afterwards)
     - +0.26 (first ECO pass, before), -0.06 and +0.58 (setup pass), +0.578 (sign-off)
     - 0.00 (sign-off)
     - +0.057 (sign-off)
     - 0
     - 0
     - 8,133,950
   * - ``stripe-29``: the control vote of ``a2a9a1c``, outline at 52.9%, second ECO pass at 0.12 ns of hold
     - ecp_stripe
     - synthesis to GDS, two ECO passes, views, whole sign-off: SIGNOFF FAIL (``goals``, a stale pending row); second
       whole run, and the run in ``make signoff`` with ``top-35``: SIGNOFF PASS
     - -0.304 (global route), +0.416 (final report), +0.355 (sign-off)
     - -9.42 (global route), 0.00 (sign-off)
     - +0.114 (sign-off)
     - 0
     - 0
     - 1,078,619 (cells 685,234 and SRAMs 393,385)
   * - ``top-34``: the control vote's top on ``stripe-29``'s views
     - gundi_ecp
     - synthesis to GDS, five ECO passes, views, whole sign-off, not finished: ``electrical`` FAIL (one SRAM
       input's slew, 0.797 ns against 0.595 ns), ``lvs`` stopped while the stripe's report was rewritten, ``drc``
       and ``faults`` without a verdict
     - -1.893 (global route), +0.34 (last ECO pass, sign-off's extraction)
     - -22.70 (global route)
     - -2.579 (global route), +0.11 (last ECO pass)
     - 0
     - 0
     - 8,124,720
   * - ``top-35``: ``top-34`` again with the last ECO pass sizing up the drivers of slew misses (``a47474f``), in
       ``make -j3 -k signoff`` on ``46b0ddc``
     - gundi_ecp
     - synthesis to GDS, five ECO passes, views, whole sign-off: SIGNOFF PASS (31 checks); project checks fail on
       the clock-tree and utilization targets listed in ``signoff/pending``
     - -1.893 (global route), +0.34 (last ECO pass), +0.338 (sign-off)
     - -22.70 (global route), 0.00 (sign-off)
     - -2.579 (global route), +0.079 (sign-off)
     - 0
     - 0
     - 8,124,730

Records of the routed levels: ``stripe_routed.rst`` and ``top_routed.rst`` (runs ``stripe-12`` and ``top-17``),
``stripe_rebuild.rst`` and ``top_rebuild.rst`` (runs ``stripe-13`` and ``top-18``), ``stripe_margins.rst`` and
``top_signoff.rst`` (runs ``stripe-14``, ``stripe-15`` and ``top-20``), ``stripe_correlation.rst`` (run ``stripe-16``
and its two placement trials), ``stripe_eco_stall.rst`` (the ECO's stalled routing, on ``stripe-15``'s databases),
``stripe_clock_skew.rst`` (the late registers behind the SRAM detours), ``top_rebalance.rst`` (run ``top-21``),
``stripe_gap.rst`` (runs ``stripe-17`` to ``stripe-19``, the gap between the maps), ``top_eco_passes.rst`` (the
top's ECO one mode and one corner a session, trial on ``top-21``), ``stripe_clock.rst`` (run ``stripe-20`` and its
trials at the tree) and ``top_axi_tap.rst`` (run ``top-23``). Release 1.1's work: ``stripe_clock_tree_10.rst``
(release 1.0's tree taken apart), ``hold_margins.rst`` (hold correlation), ``stripe_clock_1_1.rst`` (trials at the tree,
runs ``stripe-23`` and ``stripe-24``), ``top_antenna_strict.rst`` (the strict antenna deck on ``top-25``),
``release_1_1_candidate.rst`` (runs ``stripe-25`` and ``top-28``) and ``release_1_1.rst`` (the fourth attempt, runs
``stripe-26`` and ``top-29`` to ``top-31``, and the release run). Release 1.2: ``top_idle_stripe.rst`` (the lost
output cycles with one stripe idle, their cause and the trial fixes) and ``top_eco_12.rst`` (runs ``eco-1`` to
``eco-4`` and the trials of ``eco-4``). Main's RTL after release 1.2: ``stripe_input_mend.rst`` (runs ``stripe-27``,
``stripe-28``, ``top-early-32``, ``top-32`` and ``top-33``), and ``control_vote.rst`` (runs ``stripe-29``,
``top-34`` and ``top-35``, the pixel-control vote and its sign-off).
The release run is one ``make -j3 -k signoff`` from a clean checkout of ``d7f3567`` (runs ``stripe-22`` and
``top-25``); ``top_ir.rst`` records the static IR drop and the run before it (``stripe-21`` and ``top-24``, commit
``fa9cc2b``). A make signoff writes its sign-off figures to the out folders ``build/signoff/ecp_stripe`` and
``build/signoff/gundi_ecp`` and the flat checks to ``build/timing``. Sign-off figures of ``stripe-20`` and ``top-23``
came from separate runs of each level. Whole runs of ``stripe-15`` and ``top-20`` are in the records above.
The pictures in ``pictures/`` show the routed stripe (``ecp_stripe_routed.png``, run ``stripe-15``;
``ecp_stripe_routed_16.png``, run ``stripe-16``; ``ecp_stripe_routed_19.png``, run ``stripe-19``;
``ecp_stripe_routed_20.png``, run ``stripe-20``) and the routed top (``gundi_ecp_routed.png``, run ``top-20``;
``gundi_ecp_routed_25.png``, run ``top-25``) by unit, without fill. Later pictures carry their run's number in the
name, the last being ``ecp_stripe_routed_29.png`` (run ``stripe-29``) and ``gundi_ecp_routed_35.png`` (run
``top-35``).
