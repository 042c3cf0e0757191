Top: functional ECO of release 1.2 (runs eco-1 to eco-3)
=========================================================

Release 1.2 carries ``eco/rtl.patch`` (the head queue's bypass, ``runs/top_idle_stripe.rst``) into release 1.1's
final top database as a functional ECO. The stripes and release 1.1's own databases are left as they are. The ECO
starts from ``build/flow/results/ihp-sg13g2/gundi_ecp/base/6_final.odb`` as ``make`` rebuilds it (here the copy of
run ``top-31b``), and writes its own folder ``build/eco``.

Netlist change
--------------

``eco/eco_cones.py`` flattens the released and the patched synthesised netlists, cuts both at every register,
macro and port, and checks every cut point for equality by SAT in ABC (``&cec -n``), one output at a time::

    eco_cones: 8866 cut points compared, 8230 proven equal, 636 changed
    eco_cones: 3746 patched nets simulate as a released one, 3299 proven equal, 0 undecided
    eco_cones: 636 changed cut points, 3019 cells to add, 220 released pins read; the released cones hold 3836 cells

The 636 changed register inputs are every bit of the four head queues (``queue_word``, 512) and ``queue_valid`` (16),
the word count, ``write_valid`` and ``sram_empty`` of each FIFO, and the 64 bits of ``full_drop_count`` in
``status_block``. The last ones change because ``full_drop`` no longer reads ``sram_empty``, which differs only in
states that the FIFO never reaches, and the sign-off's ``equiv`` compares registers from any matching start state.
A patched net that is proved equal to a released net whose driver is still in the database ends the cone there, so
220 released pins are read and only the changed logic is copied.

The run's own lines (``eco_1_apply.log``)::

    eco: 292142 filler cells taken out (eco_fillers.txt)
    eco: 3019 cone cells and 0 tie cells added, 4101 nets read or made
    eco: 636 register pins moved to their new cones
    eco: 3079 cells left without loads taken out (eco_removed.txt, their rows in eco_freed.txt)
    eco: new cells legalised at most 90.2 um and on average 7.5 um from their start places
    eco: 9 released nets give their new loads a buffer of their own
    eco: repair_design added 433 cells
    eco: 0 touched nets given the guides of their own cells

Every released cell was held in place while the new ones were legalised. The 433 cells of ``repair_design`` are
buffers on the new nets for fanout and slew. The repair could not buffer a released net, because its released loads
are held, so the nine released nets with eight or more new loads (the merger's ``pop`` among them) got a buffer of
their own in front of those loads first.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Global route of the touched nets
     - Detailed routing
   * - ``eco-1``
     - incremental, started in the routing step after the netlist had been changed in an earlier session; 2,770 of
       4,300 nets came out without guides and took guides of their own cells
     - 38,927, 15,358 and 13,484 markers after passes 0 to 2, stopped
   * - ``eco-2``
     - the whole top routed globally again; the global router does not count the released wires (5.6% usage)
     - 11,456 markers after pass 0, then 1,150 after pass 8, stopped. In a trial of three passes, 1,201 of the
       1,533 markers lay on Metal4, 1,059 of them against ``VDD`` and ``VSS``, on nets such as
       ``u_fifo0/read_word[26]`` beside the FIFOs' SRAMs
   * - ``eco-3``
     - incremental, started in the same session before the netlist change, so that it counts the released wires and
       sees every changed net
     - 8,398, 3,553, 3,240, 105 and 0 markers after passes 0 to 4; the antenna repair's diodes were routed clean
       again, with no antenna violation left

``make eco`` therefore runs the netlist change, the placement and the global route in one session
(``eco/eco_apply.tcl``). Each step still writes its database (``eco_1_netlist.odb``, ``eco_2_place.odb``,
``eco_3_global.odb``), and ``make eco-route-again`` routes the touched nets again from ``eco_3_global.odb``. The fill
step puts back the 285,108 released filler cells that no new cell covers, leaves out 7,034, and fills the rest of the
room that the taken-out cells held with 6,916 new ones. Every cell that the ECO added carries the prefix ``eco12_``.

East region before and after
----------------------------

.. image:: pictures/gundi_ecp_east_eco_before.png
   :width: 45%

.. image:: pictures/gundi_ecp_east_eco_after.png
   :width: 45%

Left: release 1.1's east region, with the 3,079 cells that the ECO takes out. Right: after the ECO, with its 3,507
cells (filler cells are not drawn). The grey boxes are the FIFOs' SRAMs.

Sign-off of run eco-3
---------------------

``signoff run signoff/gundi_ecp_eco.toml --record`` on the routed ECO (build/signoff/gundi_ecp_eco). The lines of
its own log::

    PASS  frozen       7 of 7 items passed, 159 s
            note: placement: frozen.except allows 3079 changes
    PASS  equiv        6 of 6 items passed, 858 s
    PASS  rtl          6 of 6 items passed, 363 s
    PASS  routing      6 of 6 items passed, 392 s
    PASS  drc          3 of 3 items passed, 926 s
    PASS  lvs          11 of 11 items passed, 527 s
    PASS  bench        15 of 15 items passed, 1120 s
    FAIL  slack        34 of 36 items passed, 382 s
            fail setup/func/slow_1p08V_125C: -11.542 ns (at least 0), u_fifo0/read_issue$_DFF_PN0_/Q to
            u_fifo0/queue_word[0][23]$_DFFE_PP_/D; 640 of 5453 endpoints miss, by 3233 ns in all
            fail setup/func/typ_1p20V_25C: -3.1844 ns (at least 0), ... 269 of 5453 endpoints miss
    FAIL  electrical   11 of 19 items passed, 382 s
            fail slew/func/slow_1p08V_125C: 32 pins over; worst eco12_u_fifo0__2105_/A2 3.437 ns (at most 2.507)
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst u_event_merger/_1038_/Y 9 (at most 8)
    FAIL  clocks       11 of 13 items passed, 824 s
            fail slew/func/typ_1p20V_25C: 152.59 ps (at most 150), u_fifo2/write_word[13]$_DFF_P_/CLK; 4 of 2101 pins over

Further lines: ``PASS gatesim 24 of 24``, ``PASS mutants 2 of 2``, ``PASS faults 1 of 1`` (release 1.1's bypass rule
planted back into ``eco/rtl.patch`` fails the workload run), ``PASS power`` (226.8 mW, clock 7.72 mW) and ``PASS ir``.
``FAIL goals 16 of 19``: the size goals pass and so do the hold goals (hold +0.0895 ns at the fast corner, as in
release 1.1), and three setup goals fail (slow -11.542, typical -3.184, fast 1.449 ns). The verdict is
``SIGNOFF FAIL gundi_ecp_eco: 28 passed; failed: slack, clocks, electrical, goals``.

The frozen check's figures: 3,461 cells added, 3,079 removed, 0 moved, 0 resized and 8,434 nets rerouted. It finds
no released cell moved or removed but the 3,079 that the table lists, and keeps ports, pins,
pin order, outline and clock tree. The ECO netlist is proved equal to the resynthesised patched netlist (``equiv``)
and to the patched RTL (``rtl``), and the layout is clean.

Timing is not met. The worst path runs from ``u_fifo0/read_issue`` through three released gates of the old count of
claimed slots and 21 new cells (the slot count, its subtraction of ``pop``, the slot decode and the head queue's
data select) to ``queue_word[0][23]``. In the flat timing report (func mode, slow corner) it takes 16.4 ns from the
clock pin of ``read_issue``. Its cells are the synthesis sizes, many
at unit drive on 0.1 to 0.16 pF of the wires to cells legalised up to 90 um from their start, and the ECO has no
timing repair yet. Three released merger gates drive 9 loads against the fanout limit of 8, because the new loads on
their nets were fewer than the eight at which the ECO gives them a buffer of their own. Four clock pins of
``u_fifo2`` reach 152.6 ps at the typical corner, where release 1.1 had 130.6 ps as its worst, with the new wires
beside their leaf net.

Project checks on the ECO database (``make eco-checks``, each in ``build/eco/checks``): ``eco-check-latency`` (4
cycles in every stripe, halo at most 2), ``eco-check-x`` (6,006 samples, 0 unknown), ``eco-check-scan`` (8 chains
flushed), ``eco-check-utilization`` and ``eco-check-feedthroughs`` pass. ``eco-flat-timing`` fails at -9.916 ns of
setup (func mode, slow corner, its own extraction) on the same paths. ``eco-check-clock-tree`` gives 4.475 ns of
insertion delay, 0.531 ns of skew over both levels at the slow corner and 0.381 ns at the fast, and 0.278 ns inside
each stripe, so release 1.1's insertion and stripe-skew rows stand as before and the skew over both levels now meets
its 0.55 ns.

What the next attempt needs, from these paths: a timing repair step on the routed ECO that sizes and buffers only
the ECO's cells and nets and gives every released net with new loads a buffer of its own; and, since the slot count
and decode alone is deeper than the period at the slow corner, an RTL form of the bypass slot that keeps ``pop``
to the last select (both slots computed ahead of it) and counts the slots as a thermometer code rather than by
addition. The ECO's size goals (3,800 added, 3,836 removed, none moved or resized) were set before this run.

Run eco-4: the slot count as a thermometer code, and timing repair at global route
-----------------------------------------------------------------------------------

Changes from ``eco-3``, each from its paths above:

- ``eco/rtl.patch`` counts the claimed slots of the bypass as a thermometer code (``claimed_at_least``, merged by
  pairs) and finds the bypass slot for either value of ``pop``, which selects last; the read slot likewise. A
  ``yosys`` equivalence run outside the build (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``) proved
  all 606 register inputs of the FIFO equal to those of ``eco-3``'s patch. ``signoff run --only
  lock,design,bench`` on the ECO configuration passed 15 of 15 bench items with ``bench_idle_stripe_lost_cycles``
  at 0; ``--only gatesim,faults,mutants`` passed ``mutants`` and ``faults`` and 12 of the 13 ``gatesim`` items (the
  thirteenth needs the ECO database, which did not exist then).
- ``eco/eco_route.tcl`` gives a released net's new loads a buffer of their own where the net would pass its fanout
  limit, where it has 8 new loads, or where a new load lies more than 300 um from the driver
  (``ECO12_LOAD_BUFFER_REACH``). Of the 1,081 released nets that feed new cells, 688 had a new load beyond 40 um,
  315 beyond 150 um and 108 beyond 300 um; at 40 um the buffers alone would have passed the goal of 3,800 added
  cells.
- The new cells' setup and hold are repaired (``repair_timing``, margins ``ECO12_SETUP_MARGIN`` 0.8 ns and
  ``ECO12_HOLD_MARGIN`` 0.07 ns) with every released cell and net held, on the global routes, in an incremental
  global route of its own after the one of the netlist change. Two trials of this step found the limits of the
  repair on held nets: with buffer removal, gate cloning and pin swaps it stopped on ``ODB-0373`` (a pin connected
  to a held released net, ``u_fifo3/above_word[79]`` and ``u_fifo3/read_word[10]``), so it sizes and buffers only
  (``-sequence sizeup,sizedown,buffer,split``); repaired inside the window of the netlist change on placement
  estimates, the session stopped with signal 11 in ``global_route -end_incremental``.
- ``eco/eco_timing.tcl`` repairs the new cells again on sign-off's extraction of the routed ECO, with the same held
  cells and nets, and routes their nets again (``ECO_TIMING_ROUNDS`` in ``eco/eco.mk``). It was not run: ``make eco``
  was stopped as it began, and the database before it was finished again by hand (``do-finish``) for sign-off.

The run's own lines (``eco_1_apply.log``)::

    eco: 3093 cone cells and 0 tie cells added, 4174 nets read or made
    eco: 636 register pins moved to their new cones
    eco: 3022 cells left without loads taken out (eco_removed.txt, their rows in eco_freed.txt)
    eco: new cells legalised at most 92.1 um and on average 7.5 um from their start places
    eco: 120 released nets give their new loads a buffer of their own (7 with 8 new loads or more, 8 over the
         fanout limit, 105 with a new load farther than 300.0 um)
    eco: repair_design added 442 cells
    worst slack max -7.09
    eco: repair_timing added 62 cells
    worst slack max -2.49
    tns max -508.77

The slack figures are the flow's, at the slow corner on global-route parasitics, before and after the repair. The
repair sized 443 cells and added 62 buffers, and stopped with 635 endpoints still missing. The worst path left runs
from ``u_fifo3/read_issue`` through the released FIFO status and merger logic to the merger's ``pop``
(``u_event_merger/_1383_``, 6.62 ns after the clock edge at the slow corner), then through the new select logic and
its fanout buffers to a first-level data select ``eco12_u_fifo1__2232_`` (``sg13g2_a22oi_1``), which drives
0.316 pF of wire to the next select (2.99 ns), into ``u_fifo1/queue_word[0][27]``. The next family runs from
``pop`` through the write decision (``to_sram``, ``write_accept``) into the 9-bit ripple of ``sram_count``. Release
1.1's ``pop`` reached only the queue's shift selects; the patch also makes the SRAM write and the word count depend
on it.

Detailed routing of ``eco-4``: 8,966, 3,609, 3,341, 349, 171, 48 and 0 markers after passes 0 to 6; the antenna
repair then put in 45 diodes, and the routing after it went from 1,309 markers to 5 in seven passes and to 0 after
about 45 minutes, with no antenna violation left. The fill step put back 283,977 released filler cells, left out
8,165 under new cells and added 6,665.

Sign-off of ``eco-4``, in part (``signoff run signoff/gundi_ecp_eco.toml --only
frozen,parasitics,slack,electrical,clocks``, out folder ``build/signoff/gundi_ecp_eco_4``; ``drc``, ``lvs``,
``equiv``, ``rtl``, the bench items, ``goals`` and the project checks were not run on it)::

    PASS  parasitics   3 of 3 items passed, 54 s
    OPEN  electrical   7 of 19 items passed, 54 s
            fail slew/func/slow_1p08V_125C: 12 pins over; worst eco12_u_fifo1__2265_/B2 4.315 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst eco12_u_fifo1__2264_/Y 336.9 fF (at most 300)
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_fifo2/queue_valid[0]$_DFF_PN0_/Q 9 (at most 8)
    OPEN  slack        35 of 36 items passed, 54 s
            fail setup/func/slow_1p08V_125C: -3.776 ns (at least 0), u_fifo0/read_issue$_DFF_PN0_/Q to
            u_fifo1/queue_word[0][19]$_DFFE_PP_/D; 590 of 5453 endpoints miss, by 687.7 ns in all
    PASS  frozen       7 of 7 items passed, 88 s
            note: placement: frozen.except allows 3022 changes
    FAIL  clocks       13 of 14 items passed, 101 s
            fail pending/*: nothing fails under the pending row gundi_ecp_eco:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``eco-3``
     - ``eco-4``
     - Goal
   * - Setup, func, slow / typical / fast
     - -11.542 / -3.184 / 1.449 ns
     - -3.776 / 1.170 / 2.841 ns
     - 0.649 / 2.233 / 2.870 ns
   * - Endpoints missing setup (slow)
     - 640, 3,233 ns in all
     - 590, 687.7 ns in all
     - 0
   * - Hold, worst (fast)
     - +0.0895 ns
     - +0.0895 ns
     - release 1.1 less 0.05 ns
   * - Slew pins over the limit (slow)
     - 32, worst 3.437 ns
     - 12, worst 4.315 ns
     - 0
   * - Clock pins over 150 ps
     - 4 (152.59 ps, typical)
     - 0
     - 0
   * - Cells added / taken out / moved / resized
     - 3,461 / 3,079 / 0 / 0
     - 3,717 / 3,022 / 0 / 0
     - at most 3,800 / 3,836 / 0 / 0
   * - Nets rerouted
     - 8,434
     - 8,716
     - \-

The clock slew now passes, so its pending row is taken out. ``eco/clock_wires.py`` compares the clock nets' wires
with the start's: on ``eco_4_routed.odb`` it finds 108 of the 925 clock nets rerouted by the ECO's detailed routing
(``clknet_leaf_9_clock_tap_east_net`` from 137.4 to 162.5 um, for one); the start against itself gives 0 and the
stripe's database against the top's start fails, as it should. ``frozen`` keeps the clock tree's cells and
connections, and does not compare its wires.

Trials judged at global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst setup (ns)
     - TNS (ns)
     - Cells added by repair
     - Outcome
   * - ``eco-4`` as run
     - -2.49
     - -508.8
     - 442 + 62
     - the best of the two; -3.776 ns at sign-off after routing
   * - new cells settled by 30 rounds of mean places (a quadratic placement) before legalising
     - -3.41
     - -989.8
     - 426 + 111
     - rejected: the new cells drew together between their released pins, and the select and data paths into
       ``u_fifo2`` lengthened (``build/eco/trial``)
   * - the SRAM write and word count taken ahead of ``pop`` (``eco/trials/rtl_write_select.patch``)
     - \-
     - \-
     - \-
     - not placed: proved equal to ``eco/rtl.patch`` in the same way, but its synthesis with the top's settings
       merges the four 32-bit words of each head queue into two 64-bit ones (``queue_word[0][0]`` to
       ``queue_word[1][63]``), so the register names differ from release 1.1's and ``eco/eco_cones.py`` stops on
       "registers or ports differ". Either change alone did the same.

What limits the ECO now, from these paths: the released ``pop`` arrives late and the patch puts the SRAM write, the
word count and every head-queue select behind it; the new select cells are spread between registers that stand
hundreds of micrometres apart, and the repair can neither buffer the released nets nor move the released cells.
The next attempt needs the write decision and the count ahead of ``pop`` (the trial patch) with the synthesis
keeping the head queue's four words apart, so that the register names match release 1.1's; placement of each
first-level select beside the register it feeds; and the repair round on sign-off's extraction
(``eco/eco_timing.tcl``).
