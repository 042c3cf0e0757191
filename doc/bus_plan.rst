Long-bus plan
=============

gundi-ecp places its four stripes in a row between the west region and the east region, with a 20 um channel
between neighbours and a 30 um channel under the stripes. Every bus that runs further than one channel is
registered in each stripe that it crosses, so each hop is a register, a stripe pin, one channel and a register.
Only the clock, the core reset and ``scan_en`` run the length of the die without registers, and they keep to the
bottom channel with their repeaters.

Routes
------

The side pins of the stripe (lanes, configuration bus, halo and scan) lie on Metal3 in the band that no SRAM covers,
and each west pin has its east partner at the same height. A top net that joins two neighbours is therefore a
straight Metal3 run across the channel. The bottom pins (``clk``, ``rst_n``, ``scan_en``) are on Metal2 at the foot
of the stripe's logic column, the same place in every instance. The top routes signals on Metal1 to Metal5 and plans
the bottom channel on Metal5 and Metal3. The repeaters below are the buffers of the top on the worst path of each
bus in the run under Slack, repair buffers inside the regions included.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 22 14

   * - Bus
     - Route
     - Layers
     - Stations and top repeaters
     - Cycles
   * - Event lanes
     - From stripe k's ``event_out`` register east through stripes k+1 to 3, lane i into lane i+1, then into
       ``lane_align`` and the FIFO input register of ``u_fifo{k}``
     - Metal3 pins, straight across each channel
     - One ``lane_station`` register per stripe crossed, k padding registers in ``lane_align``, no buffers
     - 4 for every stripe
   * - Configuration request
     - ``cfg_master`` in the west region, east through the four ``cfg_station`` instances to ``status_block``
     - Metal3 pins
     - One register per stripe, 2 buffers into ``status_block``
     - k+1 to stripe k, 5 to ``status_block``
   * - Configuration response
     - ``status_block`` west through the four stations to ``cfg_master``
     - Metal3 pins
     - One register per stripe, 4 buffers into ``cfg_master``
     - One per stripe crossed
   * - Halo
     - ``halo_link`` of one stripe to the ``halo_link`` of its neighbour, across one channel, both ways
     - Metal3 pins
     - Register at the sender and at the receiver, no buffers
     - At most 3
   * - Clock
     - Port ``clk`` at the bottom-left corner, a spine along the bottom channel, a branch up to the ``clk`` pin of
       each stripe and into each region
     - Metal2 pins, spine planned on Metal5 and Metal3
     - Clock buffers only
     -
   * - Core reset
     - ``u_core_reset_sync`` in the west region, along the bottom channel to ``rst_n`` of each stripe and to the
       release flops of both regions
     - Metal2 pins, planned on Metal5 and Metal3
     - Repeaters only: 1 to 4 buffers to stripes 0 to 3, 4 to the east region. Two release flops in each region.
     - Every region released in the same cycle
   * - scan_en
     - Port on the left edge, along the bottom channel to ``scan_en`` of each stripe and to both regions
     - Metal2 pins, planned on Metal5 and Metal3
     - Repeaters only: 3 to 6 buffers to stripes 0 to 3
     - Static in both modes

Slack
-----

The figures below come from ``make flat-timing`` and ``make check-clock-tree`` (``scripts/flat_timing.py`` and
``scripts/check_clock_tree.py``). Each reads the netlists of both levels, links ``gundi_ecp`` with the stripe
netlist under all four instances, reads the parasitics of the top and of each stripe instance, and applies the top's
constraints of one mode. Setup is checked at the slow corner and hold at the fast corner, with the 5% derates of the
SDC.

The figures below are from the routed databases of runs ``stripe-13`` and ``top-18``, extracted with OpenRCX and
the flow's rules (one RC corner), at the RTL freeze. Each row gives the hop with the least slack, and the buffers
of the top on that path. Figures are in ns, in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 20 24 9 24 9 14

   * - Bus
     - Worst setup hop
     - Setup
     - Worst hold hop
     - Hold
     - Top buffers
   * - Event lane, stripe 0
     - ``u_stripe3`` lane 3 into ``u_fifo0``
     - 1.869
     - ``u_stripe3`` lane 3 into ``u_fifo0``
     - 0.118
     - 0
   * - Event lane, stripe 1
     - ``u_stripe2`` lane 1 out
     - 4.698
     - ``u_stripe3`` lane 2 out
     - 0.108
     - 0
   * - Event lane, stripe 2
     - ``u_stripe2`` lane 0 out
     - 5.015
     - ``lane_align`` into ``u_fifo2``
     - 0.155
     - 0
   * - Event lane, stripe 3
     - ``u_stripe3`` lane 0 out
     - 5.453
     - ``u_stripe3`` lane 0 out
     - 0.091
     - 0
   * - Configuration request
     - into ``u_stripe1``
     - 3.405
     - ``cfg_master`` into ``u_stripe0``
     - 0.165
     - 0
   * - Configuration response
     - into ``u_stripe2``
     - 2.129
     - ``u_stripe0`` into ``cfg_master``
     - 0.404
     - 0
   * - Halo
     - ``u_stripe3`` to ``u_stripe2``
     - 4.478
     - ``u_stripe1`` to ``u_stripe0``
     - 0.412
     - 0
   * - Core reset
     - ``rst_n`` of ``u_stripe2``
     - 4.398
     - West release flops
     - 0.167
     - 4

Every bus meets setup and hold on every hop. The longest lane hop, from ``u_stripe3`` lane 3 into ``u_fifo0``, keeps
1.87 ns, because ``u_fifo0`` sits at the far end of the FIFO column. The whole flat run still fails: setup by
2.217 ns inside every stripe's configuration station (48 endpoints, TNS -31.9 ns) and hold by 0.051 ns inside every
stripe, into the table SRAM's data pins (66 endpoints). Both are the stripe's own misses, which its ECO was to
repair. In shift mode setup is met by 3.654 ns and hold fails on the same stripe paths.

``scan_en`` is held by case analysis in both modes, so it has no timed path there. The shift-mode run lifts the case
analysis and gives the port a 0 ns input delay on ``scan_clk``. ``scan_en`` then reaches the input buffer of
``u_stripe3`` 5.60 ns after the clock edge at the slow corner, with a slew of 0.70 ns, and its worst setup slack is
25.2 ns of the 40 ns shift period, through six buffers.

Clock
-----

Latency is counted from the ``clk`` port to each register's clock pin, midway between the early and late arrival.
The SRAM clock pins are listed in the run output but are not counted in the skew.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Insertion delay
     - Skew
     - Earliest register
     - Latest register
   * - slow
     - 24,993
     - 4.179 ns (limit 5.1)
     - 0.917 ns (limit 0.7)
     - ``u_stripe0``, 3.262 ns
     - ``u_stripe3``, 4.179 ns
   * - fast
     - 24,993
     - 2.254 ns (limit 5.1)
     - 0.753 ns (limit 0.7)
     - ``u_cfg_master``, 1.501 ns
     - ``u_stripe3``, 2.254 ns

.. list-table::
   :header-rows: 1

   * - Slow corner
     - ``u_stripe0``
     - ``u_stripe1``
     - ``u_stripe2``
     - ``u_stripe3``
   * - Stripe clock input buffer
     - 1.703 ns
     - 1.746 ns
     - 1.772 ns
     - 1.878 ns
   * - Registers of the stripe
     - 3.262 to 4.004 ns
     - 3.305 to 4.047 ns
     - 3.331 to 4.073 ns
     - 3.437 to 4.179 ns

The east region's registers lie between 3.584 and 3.901 ns and the west region's between 3.489 and 3.813 ns. Inside
one stripe the registers spread over 0.742 ns at the slow corner, which alone is over the limit, so the skew miss
(0.917 ns slow, 0.753 ns fast) comes from the stripe's own tree. Its earliest register is
``u_centroid/table_rdata[11]`` and its latest ``u_stripe_input/frame_tag[0]``. All but 134 of the stripe's 5,723
registers arrive by 3.7 ns (0.44 ns of spread). The late 134 sit in ``u_pixel_correct``'s control and
``u_stripe_input``, on the branch whose clock slew is 669 ps at the typical corner (a sign-off clock miss of the
stripe), so repairing that branch is the first step towards the skew limit. The top's tree reaches the four stripes' clock input buffers within 0.175 ns of each other.

Running the checks
------------------

You run the three checks from the repository root:

.. code-block:: sh

   make flat-timing
   make check-clock-tree
   make check-utilization

They read ``6_final.odb`` of both levels by default. To run them on other databases, set ``TIMING_STRIPE_ODB`` and
``TIMING_TOP_ODB``. A database that the router has not yet written is timed on placement estimates, and every
result says so. Extra options go in ``TIMING_ARGS`` (for example ``TIMING_ARGS=--require-extracted``, which fails a
run on estimates). Results and reports are written under ``build/timing``.
