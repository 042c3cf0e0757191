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

The figures below are from the routed databases of runs ``stripe-15`` and ``top-20``, extracted with OpenRCX and
the flow's rules (one RC corner), on the frozen RTL with the registered local response of the configuration
station. Each row gives the hop with the least slack, and the buffers of the top on that path. Figures are in ns,
in functional mode.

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
     - 1.609
     - ``u_stripe3`` lane 3 into ``u_fifo0``
     - 0.365
     - 1
   * - Event lane, stripe 1
     - ``u_stripe1`` lane 0 out
     - 5.050
     - ``lane_align`` into ``u_fifo1``
     - 0.165
     - 0
   * - Event lane, stripe 2
     - ``u_stripe2`` lane 0 out
     - 5.291
     - ``lane_align`` into ``u_fifo2``
     - 0.161
     - 0
   * - Event lane, stripe 3
     - ``u_stripe3`` lane 0 out
     - 5.372
     - ``lane_align`` into ``u_fifo3``
     - 0.110
     - 0
   * - Configuration request
     - into ``u_stripe1``
     - 2.688
     - ``cfg_master`` into ``u_stripe0``
     - 0.161
     - 0
   * - Configuration response
     - into ``u_stripe2``
     - 3.804
     - ``u_stripe0`` into ``cfg_master``
     - 0.465
     - 0
   * - Halo
     - ``u_stripe3`` to ``u_stripe2``
     - 4.654
     - ``u_stripe2`` to ``u_stripe3``
     - 0.585
     - 0
   * - Core reset
     - ``rst_n`` of ``u_stripe3``
     - 4.276
     - West release flops
     - 0.162
     - 5

Every bus meets setup and hold on every hop. The longest lane hop, from ``u_stripe3`` lane 3 into ``u_fifo0``, keeps
1.61 ns, because ``u_fifo0`` sits at the far end of the FIFO column. Setup is met across the whole flat design
(+0.197 ns, inside every stripe's configuration station, from ``u_pixel_correct/rdata_select`` to
``u_cfg_station/local_q_rdata[8]``). The flat run still fails on hold at the fast corner by 0.135 ns, on 7
input-port endpoints: ``pix3_valid`` into ``u_stripe3/u_stripe_input/pin_valid`` and ``evt_ready`` into
``u_event_output``. In shift mode setup is met by 3.653 ns and hold fails on the same port paths.

Runs ``stripe-19`` and ``top-22``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on runs ``stripe-19`` and ``top-22`` (the stripe with its taller gap between the maps; side
pins 41.6 um lower than in the runs above) timed setup and hold at both corners in both modes. Each row gives the
hop with the least slack over the slow and the fast corner, in func mode; figures in ns.

.. list-table::
   :header-rows: 1
   :widths: 20 24 9 24 9

   * - Bus
     - Worst setup hop
     - Setup
     - Worst hold hop
     - Hold
   * - Event lane, stripe 0
     - ``u_stripe3`` lane 3 into ``u_fifo0`` (4 top repeaters)
     - 0.985
     - ``u_stripe3`` lane 3 into ``u_fifo0``
     - 0.241
   * - Event lane, stripe 1
     - ``u_stripe2`` lane 1 out
     - 4.610
     - ``lane_align`` into ``u_fifo1``
     - 0.156
   * - Event lane, stripe 2
     - ``u_stripe2`` lane 0 out
     - 5.212
     - ``u_stripe3`` lane 1 out
     - 0.150
   * - Event lane, stripe 3
     - ``u_stripe3`` lane 0 out
     - 5.693
     - ``lane_align`` into ``u_fifo3``
     - 0.130
   * - Configuration request
     - into ``u_stripe2``
     - 3.280
     - ``u_stripe3`` out into ``status_block``
     - 0.156
   * - Configuration response
     - into ``u_stripe0``
     - 4.234
     - ``u_stripe0`` out into ``cfg_master``
     - 0.379
   * - Halo
     - ``u_stripe1`` to ``u_stripe0``
     - 4.106
     - ``u_stripe0`` to ``u_stripe1``
     - 0.370
   * - Core reset
     - ``rst_n`` of ``u_stripe3`` (4 top repeaters)
     - 4.929
     - West release flops
     - 0.164

Every bus meets setup and hold on every hop in both modes (shift mode: setup at least 27.8 ns, on ``scan_en`` into
``u_stripe3`` through 11 repeaters; hold as in func mode). The flat run as a whole does not meet hold: -0.183 ns
(func) and -0.191 ns (shift) at the slow corner on the AXI and scan inputs into the AXI slave, and -0.006 ns at the
fast corner on ``evt_ready``; setup is met by 0.165 ns (func, slow corner, ``u_lane_align`` into ``u_fifo2``). The
clock skew over both levels is 1.012 ns at the slow corner (``make check-clock-tree``), from the stripe's own tree.
These figures are not yet final: neither level is signed off.

``scan_en`` is held by case analysis in both modes, so it has no timed path there. The shift-mode run lifts the case
analysis and gives the port a 0 ns input delay on ``scan_clk``. ``scan_en`` then reaches the input buffer of
``u_stripe3`` 4.24 ns after the clock edge at the slow corner, with a slew of 0.38 ns, and its worst setup slack is
29.7 ns of the 40 ns shift period, through seven buffers (into ``u_stripe1``).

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
     - 25,129
     - 4.260 ns (limit 5.1)
     - 0.917 ns (limit 0.7)
     - ``u_stripe0``, 3.343 ns
     - ``u_stripe3``, 4.260 ns
   * - fast
     - 25,129
     - 2.198 ns (limit 5.1)
     - 0.688 ns (limit 0.7)
     - west release flops, 1.510 ns
     - ``u_stripe3``, 2.198 ns

.. list-table::
   :header-rows: 1

   * - Slow corner
     - ``u_stripe0``
     - ``u_stripe1``
     - ``u_stripe2``
     - ``u_stripe3``
   * - Stripe clock input buffer
     - 1.704 ns
     - 1.716 ns
     - 1.746 ns
     - 2.001 ns
   * - Registers of the stripe
     - 3.343 to 3.964 ns
     - 3.356 to 3.976 ns
     - 3.386 to 4.007 ns
     - 3.640 to 4.260 ns

The east region's registers lie between 3.759 and 4.048 ns and the west region's between 3.514 and 3.845 ns. Inside
one stripe the registers spread over 0.620 ns at the slow corner (0.742 ns before the stripe's tree drove the clock
loads across an SRAM from the SRAM's end). The skew miss comes from the top's tree: it reaches ``u_stripe3``'s
clock input buffer 0.255 ns after ``u_stripe2``'s, where the first three stripes lie within 0.042 ns of each other.
With ``u_stripe3`` in line with the others, the skew would still be 0.705 ns at the slow corner, from
``u_stripe0``'s earliest register (3.343 ns) to the east region's latest (4.048 ns), so the east region's tree must
come in by a few tens of picoseconds too.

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
