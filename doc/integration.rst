Integration notes
=================

gundi-ecp is delivered as one hard macro, ``gundi_ecp``, 6686.88 um wide and 1436.40 um high, with its four stripe
partitions inside. This document tells you what the chip around it must provide and what you receive. The ports,
registers and the behaviour at the ports are specified in ``interface.rst``.

The RTL of this checkout adds three changes to release 1.1 (commit ``aaec222``): the merger keeps one event per
cycle with stripes idle, the stripe input recovers from stray pixel controls, and the stripes vote on the pixel
controls (``interface.rst``, Pixel stream). It is laid out in runs ``stripe-29`` (the stripe) and ``top-35`` (the
top, on the views of ``stripe-29``), which the Makefile's recipes built from the RTL of commit ``a2a9a1c``. One
``make -j3 -k signoff`` on commit ``46b0ddc`` signed off both levels, with SIGNOFF PASS at ``ecp_stripe`` and at
``gundi_ecp``, and then ran the project's checks. Those checks miss three targets, given under Known limits and
listed in ``signoff/pending``, so the macro is not signed off against every requirement.

Every figure here comes from those runs and that sign-off. Views, flat timing and the clock-tree check read each
corner's own extraction of each level (max RC at the slow corner, min RC at the fast one).

Views
-----

``make handoff`` collects the views of both levels into ``build/handoff``. The top's views are the ones you
integrate. The stripe's views come with them because the top's netlist holds four instances of ``ecp_stripe``, so a
flat timing run or an LVS run of the macro needs the stripe's netlist and parasitics too.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Use
   * - ``gundi_ecp.gds``
     - layout, with the stripe's layout merged in
     - chip assembly, DRC and LVS
   * - ``gundi_ecp.lef``
     - abstract: pins, supply straps on TopMetal2, every layer up to TopMetal1 obstructed over the whole macro
     - chip floorplan and routing
   * - ``gundi_ecp_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model, one corner to a file (1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C), no power data
     - chip static timing
   * - ``gundi_ecp.v``
     - netlist, with ``ecp_stripe`` as a cell
     - chip LVS, flat timing, gate-level simulation
   * - ``gundi_ecp_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the top as sign-off extracted them, one file per corner
     - flat timing with the netlist
   * - ``gundi_ecp_func.sdc``, ``gundi_ecp_shift.sdc``
     - constraints of the functional and the scan shift mode
     - timing inside the macro, and the port budgets below
   * - ``ecp_stripe.gds``, ``.lef``, ``_*.lib``, ``.v``, ``_*.spef``, ``_func.sdc``, ``_shift.sdc``
     - the same views of one stripe
     - flat timing and LVS of the stripes inside the macro
   * - ``SHA256SUMS``
     - checksums of the files above
     - checking a copy

The target depends on ``stripe-views`` and ``top-views``, which write the LEF and the three Liberty files of a level
one corner to a session from its final database (a session with several corners loaded gives the fast view the slow
clock-to-output delays). Each corner's Liberty file is characterised on that corner's parasitics, as sign-off
extracts them (max RC at the slow corner, min RC at the fast one, nominal at the typical one), and goes out beside
them. Make extracts them with ``signoff run --only parasitics`` into ``build/signoff/LEVEL.parasitics``
(``make stripe-parasitics``, ``top-parasitics``) whenever the level's database changes. GDS and netlist are the
flow's own final files. The views are gathered in ``build/handoff.new`` and replace ``build/handoff`` only when all
are there. The target runs ``make check-feedthroughs`` first.

The constraint files are the mode files that sign-off times, ``flow/LEVEL/func.sdc`` and ``shift.sdc``. They take
every port budget from the register nearest the mean clock arrival (``at_mean_arrival``, from the ``sdc.tcl`` of the
installed sign-off command), so they resolve against whatever netlist and parasitics are loaded. A timer without that
file needs plain delays from the clock pin instead, which are each input budget below plus the mean arrival and each
output budget minus it. The flow's own ``6_final.sdc`` is not handed off. It holds the functional mode only, with
the flow's free ``scan_en`` in place of the mode's case analysis and a reference register chosen before the ECO
stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Setup
     - Hold
     - Other figures
   * - ``ecp_stripe`` sign-off
     - ``stripe-29``
     - +0.355 ns (func, slow)
     - +0.114 ns (fast)
     - clock latency 2.553 ns and skew 0.355 ns at the slow corner, port registers within 0.282 ns of the mean
       arrival, die 1368.48 x 1368.36 um, 59.1% of the core used
   * - ``gundi_ecp`` sign-off, stripes timed through their Liberty view
     - ``top-35``
     - +0.338 ns (func, slow)
     - +0.079 ns (fast)
     - clock latency 4.379 ns at the slow corner, port registers within 0.195 ns of the mean arrival, clock slew
       118.1 ps, die 6686.88 x 1436.40 um
   * - flat timing of both levels (``make flat-timing``)
     - ``stripe-29`` with ``top-35``
     - +0.338 ns (func, slow)
     - +0.155 ns (func, slow), +0.143 ns (shift, slow), +0.079 ns (fast, both modes)
     - setup met in shift mode by 3.621 ns

Use the flat figures for timing across the macro. The top's own sign-off times each stripe through its abstract
(``ecp_stripe_*.lib``), as do the top's Liberty views.

Estimates
~~~~~~~~~

These figures rest on the typical corner alone, so treat them as estimates:

* Power, 51.77 mW for each stripe (run ``stripe-29``), from the workload run at the typical corner with the kit's
  typical SRAM models. The activity comes from a simulation without cell delays, so glitch power is left out. The
  whole macro draws 226.69 mW (run ``top-35``), with each stripe counted at its own 51.77 mW.
* Static IR drop, from that typical-corner power (see Power).

Clocks
------

``clk`` enters on Metal2 on the bottom edge, 19.68 um from the bottom-left corner. The macro's tree runs from there
along the bottom channel and balances the registers of both levels. It was timed with ``clk`` and every other input
driven as by ``sg13g2_buf_4`` and every output loaded with 10 fF.

Your clock must allow for this insertion delay from the ``clk`` pin, measured flat over every register of both levels
(``make check-clock-tree``, runs ``stripe-29`` and ``top-35``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Earliest
     - Latest
     - Skew
   * - slow (1.08 V, 125 C)
     - 26,045
     - 4.092 ns
     - 4.530 ns
     - 0.439 ns
   * - fast (1.32 V, -40 C)
     - 26,045
     - 1.769 ns
     - 2.064 ns
     - 0.295 ns

The port budgets count from the register nearest the mean clock arrival of the port registers. The top's sign-off
of run ``top-35`` reports that mean for each clock and corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 4.379 ns
     - 2.841 ns
     - 1.976 ns
   * - ``axi_clk``
     - 4.326 ns
     - 2.675 ns
     - 1.797 ns

For the budgets to hold as stated, the chip's registers that launch into the macro and capture from it must be
clocked that much later than the macro's ``clk`` pin, or their own budgets must absorb the difference.

The AXI4-Lite master must take its clock from the same chip clock that drives ``clk`` and use ``axi_phase`` to find
the AXI edges, as ``interface.rst`` describes.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the macro
   * - ``pix{k}_*``
     - core
     - input valid 3.3 ns after the clock
   * - ``evt_data``, ``evt_valid``, ``evt_last``
     - core
     - output required 3.75 ns before the clock
   * - ``evt_ready``
     - core
     - input valid 3.75 ns after the clock
   * - ``s_axi_*``
     - AXI
     - 8.3 ns in and out
   * - ``axi_phase``
     - core
     - output required 4.0 ns before the clock
   * - ``scan_in``, ``scan_out``
     - scan (shift mode)
     - 10 ns in and out
   * - ``rst_n``, ``axi_rst_n``
     - none
     - asynchronous, at most 4.0 ns from the pin to the synchroniser

Hold is checked against 0 ns on every synchronous port. The functional ports keep their budgets in shift mode.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a two-flop synchroniser on ``clk``, so ``clk``
must run while a reset is low, and each must be held low for at least 4 ``clk`` cycles. The core reset then reaches
the four stripes, the west region and the east region along the bottom channel, and two release flops of equal depth
in each of them release every region in the same cycle.

At power-up, assert ``rst_n`` and ``axi_rst_n`` together. The AXI clock divider is cleared only while both are
asserted, and that fixes the phase that ``axi_phase`` shows. Counting edge 0 as the first rising edge of ``clk`` that
samples the released pin high:

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - First accepted
   * - ``rst_n``
     - pixels
     - the beat at edge 4, and a frame start at edge 4 is processed
   * - ``rst_n``
     - AXI4-Lite
     - the first AXI clock edge at or after edge 6
   * - ``axi_rst_n``
     - AXI4-Lite
     - the first AXI clock edge at or after edge 4, or the AXI cycle after an abandoned access has left the
       configuration bus, whichever is later

A core reset alone clears the stripes, the configuration bus and registers, the FIFOs and the merger, and keeps the
AXI clock running so that an access in progress ends with SLVERR. An AXI reset alone affects only the AXI slave and
leaves the configuration as it was. While ``scan_en`` is 1 both resets are held inactive inside, so their pins may be
at any level during shift.

Power
-----

The macro has one supply pair, VDD and VSS. Its grid is on TopMetal1 and TopMetal2, and its supply pins are the
horizontal TopMetal2 straps of the abstract. The stripes carry their own grid on Metal5 and TopMetal1 and are joined
inside the macro from the top's TopMetal2 straps, so you connect nothing to them.

.. list-table::
   :header-rows: 1

   * - TopMetal2 straps
     - Width
     - Centres or extent in y
     - Extent in x
   * - 18 VSS and 18 VDD, alternating
     - 20 um
     - VSS from 12.26 um and VDD from 50.06 um, each net at a pitch of 75.6 um
     - 9.6 to 6677.28 um
   * - last pair, VSS and VDD
     - 4 um
     - 1373.06 um (VSS) and 1410.86 um (VDD)
     - 9.6 to 6677.28 um
   * - VDD in the bottom margin
     - 5 um
     - 27.5 to 32.5 um
     - 135.5 to 5732.1 um
   * - VSS in the top margin
     - 5 um
     - 1419.5 to 1424.5 um
     - 97.7 to 5694.3 um

The 20 um straps cover about half of the layer, so that the stripes' current reaches their middle with little drop. The last
pair is 4 um wide so that the VSS strap which the grid adds in the top margin keeps the 5 um of rule TM2.bR from the
VDD strap below it.

The chip's grid must meet the macro at both ends of each of the 38 full-width TopMetal2 straps, on the west and east
edges. The two margin straps stop short of the side edges and are not fed. The top's sign-off analyses its IR drop
with feeds at those 76 strap ends and at both ends of each of the top's TopMetal1 straps near the bottom and top
edges, 214 feed points on VDD and 216 on VSS in all. The abstract shows TopMetal1 only as obstruction. If your grid
cannot reach the TopMetal1 ends, the drop inside is larger than the figures below.

The static IR-drop limit of 3% of the supply is shared as 1.5% for the top and 1.5% for each stripe, because their
drops add. Sign-off analyses the drop at the typical corner (1.2 V) from the workload's power.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Power drawn
     - VDD
     - VSS
   * - stripe, fed at the crossings of the top's TopMetal2 straps
     - ``stripe-29``
     - 51.77 mW
     - 1.61 mV (0.134%)
     - 1.21 mV (0.101%)
   * - top, each stripe drawing 51.77 mW
     - ``top-35``
     - 226.69 mW
     - 6.99 mV (0.583%)
     - 7.35 mV (0.612%)

The top's analysis counts each stripe's current at one node in the middle of the instance and does not spread it
over the stripe's TopMetal1 pins, so its figure is an upper bound. The worst drop on both rails lies at that node
of ``u_stripe2``. Added rail by rail, the two levels drop at most 0.72% on VDD and 0.71% on VSS.

The drop in the chip's grid up to the macro's straps is outside these shares and must fit your own budget.

Pins by edge
------------

The signal pins of run ``top-35`` (the pin plan of release 1.0). Each stripe is 1.92 um narrower than in release 1.1,
so the pixel pins of stripe k lie (2k + 1) x 0.96 um further west than there:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Place
   * - bottom
     - ``clk``
     - Metal2
     - x = 19.68 um
   * - left
     - ``axi_phase``, ``axi_rst_n``, ``rst_n``, ``s_axi_*``, ``scan_en``, ``scan_in[7:0]``, in that order upwards
     - Metal3
     - y = 664.44 to 771.12 um
   * - top
     - ``pix0_*``
     - Metal2
     - x = 1205.28 to 1255.20 um
   * - top
     - ``pix1_*``
     - Metal2
     - x = 2593.92 to 2643.84 um
   * - top
     - ``pix2_*``
     - Metal2
     - x = 3982.56 to 4032.48 um
   * - top
     - ``pix3_*``
     - Metal2
     - x = 5371.20 to 5421.12 um
   * - right
     - ``evt_data[31:0]``, ``evt_last``, ``evt_ready``, ``evt_valid``, ``scan_out[7:0]``, in that order upwards
     - Metal3
     - y = 804.30 to 839.58 um

Each group of pixel pins sits above its stripe with ``frame_start``, ``row_start``, ``valid`` and then
``data[0]`` to ``data[23]`` from left to right, so the column readout should run along the top edge. The pin
pitch is 0.84 um on the side edges and 1.92 um on the top edge.

``make check-feedthroughs`` confirms on the top's database that the four stripes share one master and orientation,
that their bus, scan, clock and reset pins sit at the same place and on the same layer in each instance, and that
every pin on a stripe's west edge meets its west neighbour's pin at the same height and layer. ``make handoff`` runs
it first. It runs in ``make signoff`` after sign-off, and on ``top-35`` it found no difference over the four
instances.

Scan
----

Shift mode needs ``scan_en`` = 1 and ``clk`` at 25 MHz. Every flip-flop except the reset synchronisers and the reset
release flops is on one of eight chains. Chain i runs from ``scan_in[i]`` on the left edge through the west region,
then through chain i of ``u_stripe0`` to ``u_stripe3`` in that order, each from its west edge to its east edge, then
through the east region to ``scan_out[i]`` on the right edge.

.. list-table::
   :header-rows: 1

   * - Segment
     - Flip-flops in each chain
   * - each stripe
     - 748
   * - west and east regions together
     - 261 to 263
   * - whole chain
     - 3,253 to 3,255

``make check-scan`` flushed every chain on the final netlists of both levels (runs ``stripe-29`` and ``top-35``).

Known limits
------------

These limits stand for runs ``stripe-29`` and ``top-35``:

* Sign-off's DRC checks no density at either level and leaves out the kit's extra rules at the top. DRC and LVS
  treat the kit's SRAMs as black boxes, and the top's runs also treat the stripe as a black box, which passes its own
  run. Fill and density are left to your chip's checks.
* The top's antenna check does not reach the stripe's inputs, because the stripe's abstract carries no
  ``ANTENNAGATEAREA``. ``make check-antenna-strict`` runs a stricter copy of the kit's antenna deck, which counts a
  diode only on the layers that join it, on the top's GDS with the stripe inside (runs/top_antenna_strict.rst,
  runs/release_1_1.rst). A cumulative ratio up to 220 is accepted for this copy, against the rule's 200:

  .. list-table::
     :header-rows: 1

     * - Cause
       - Gates, release 1.0 (``top-25``)
       - Worst ratio
       - Gates, release 1.1 (``top-31``)
       - Worst ratio
     * - across the stripe's edge: lane bit 33 into stripes 1 to 3, driven in release 1.0 by a hold cell 131 um
         inside the sender and joined to a diode only through Metal4
       - 6 (6 over 220)
       - 234.6
       - 0
       - \-
     * - inside the stripe
       - 2
       - 200.7
       - 3, the gate shapes of one repeater's input (``wire14442/A``, ``sg13g2_buf_4``, on a 378 um net between two
         repeaters)
       - 200.6
     * - the top's own cells and FIFO SRAM clock pins
       - 4
       - 202.7
       - 0
       - \-

  In release 1.1 no link output of the stripe is driven by a hold cell (23 were in release 1.0), so the lane bits
  leave the stripe from its output buffers beside the pins. No gate of release 1.1 is over 220, and none is fixed.
  The strict deck was not run on the GDS of run ``top-35``.
* Release 1.1's target of 4.44 ns for the clock insertion delay is missed at 4.530 ns, and its target of 0.25 ns of
  skew inside each stripe at 0.354 ns (slow corner, on the max-RC extraction). The requirements' limits, 5.1 ns and
  0.7 ns of skew, are met at 4.530 ns and 0.439 ns. At the fast corner the clock reaches the four stripes' ``clk``
  pins 0.118 ns apart, over the specification's share of 0.1 ns. Flat hold has 0.079 ns to spare at the fast corner.
* Each stripe starts at 52.87% utilization against the requirements' 52%, because its outline is sized at 52.9% to
  keep the stripe within its die-area goal of 1,876,000 um2.
* Power and IR drop are typical-corner estimates, and the top's IR figure counts each stripe at one node (see Power).
* At P = 2 a frame takes 2,048 cycles, so the macro runs 58,600 frames per second, half the planned rate.
* ``THRESHOLD`` must be equal in all four stripes, and the pixel controls of the four stripes must be identical in
  every cycle.
* In release 1.1, with one stripe idle and the others saturated, the merger loses about one output cycle in 600
  while a FIFO's next word is still on its way to its head stage. The RTL of this checkout removes the loss (no lost
  cycle in the workload run).
* A stray control on one stripe is outvoted, but the events of that frame within two columns of that stripe's edges
  are unreliable. Stray controls on two stripes in the same cycle can outvote the others, and ``interface.rst``
  (Pixel stream) states what a fault on all four stripes does.
* The SLVERR time-out of a map access cannot occur at P = 2 while pixels stream, so no test reaches it. Line coverage
  is 99.76% at the stripe (run ``stripe-29``) and 99.84% at the top (run ``top-35``), and each sign-off report lists
  the lines missed.
* 2 of 30 general and 4 of 20 control mutants of the stripe survive the testbench (run ``stripe-29``), and the
  stripe passes sign-off's mutant check. At the top 3 of 30 general and 1 of 20 control mutants survive (run
  ``top-35``), and the top passes it too. Each sign-off report lists its survivors.
