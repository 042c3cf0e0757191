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
straight Metal3 run across the channel. In run ``top-35`` 839 of the 861 top nets that join two neighbouring
stripes lie on Metal3 alone, and the other 22 also use Metal4 and Metal5. The bottom pins (``clk``, ``rst_n``,
``scan_en``) are on Metal2 at the foot of the stripe's logic column, the same place in every instance. The top
routes signals on Metal1 to Metal5, and its global router keeps clock nets on Metal3 to Metal5. The repeaters below
are the buffers and delay cells of the top on the worst setup path of each hop in run ``top-35``, repair buffers
inside the regions included.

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
     - One ``lane_station`` register per stripe crossed, k padding registers in ``lane_align``. 11 buffers from
       ``u_stripe3`` into ``u_fifo0``, none on the other hops.
     - 4 for every stripe
   * - Configuration request
     - ``cfg_master`` in the west region, east through the four ``cfg_station`` instances to ``status_block``
     - Metal3 pins
     - One register per stripe, no buffers
     - k+1 to stripe k, 5 to ``status_block``
   * - Configuration response
     - ``status_block`` west through the four stations to ``cfg_master``
     - Metal3 pins
     - One register per stripe, 2 buffers into ``cfg_master``
     - One per stripe crossed
   * - Halo
     - ``halo_link`` of one stripe to the ``halo_link`` of its neighbour, across one channel, both ways
     - Metal3 pins
     - Register at the sender and at the receiver, no buffers
     - At most 3
   * - Far controls
     - ``halo_link`` of stripe k to the ``halo_link`` of stripe k+1 and on to stripe k+2, and the same westward,
       so that each outer stripe votes with the stripe beyond its neighbour
     - Metal3 pins, beside the halo's
     - Register at each sender and receiver, no buffers
     - 4 from the pin register of stripe k to the receiver in stripe k+2
   * - Clock
     - Port ``clk`` at the bottom-left corner, a spine along the bottom channel, a branch up to the ``clk`` pin of
       each stripe and into each region
     - Metal2 pins, spine on Metal3 (Metal4 on 3 of its 11 nets)
     - Clock buffers only
     -
   * - Core reset
     - ``u_core_reset_sync`` in the west region, along the bottom channel to ``rst_n`` of each stripe and to the
       release flops of both regions
     - Metal2 pins, Metal1 to Metal3
     - Repeaters only: 2 to 5 buffers to stripes 0 to 3, 5 to the east region, none to the west region. Two
       release flops in each region.
     - Every region released in the same cycle
   * - scan_en
     - Port on the left edge, along the bottom channel to ``scan_en`` of each stripe and to both regions
     - Metal2 pins, Metal1 to Metal3
     - Repeaters only: 4, 6, 9 and 11 buffers to stripes 0 to 3
     - Static in both modes

The plan put the bottom channel on Metal5 and Metal3. In run ``top-35`` the router kept the clock spine on Metal3,
with Metal4 on 3 of its 11 nets, and the nets of the core reset and ``scan_en`` that run along the bottom channel to
the stripes on Metal3 and below. The Metal1 and Metal2 pieces are the connections to cell pins.

Slack
-----

``make flat-timing`` (``scripts/flat_timing.py``) reads the netlists of both levels, links ``gundi_ecp`` with the
stripe netlist under all four instances, reads each corner's parasitics of the top and of each stripe instance as
sign-off extracts them (max RC at the slow corner, min RC at the fast one, from ``make stripe-parasitics`` and
``top-parasitics``), prints which files it read at each corner, and applies the top's constraints of one mode. It
times setup and hold at the slow and the fast corner in both modes, with the 5% derates of the SDC. Sign-off writes
each corner's file from one extraction with the kit's nominal rules, with the capacitance scaled by 1.12 at the slow
corner and by 0.88 at the fast one. The figures below come from runs ``stripe-29`` (the stripe) and ``top-35`` (the
top on the views of ``stripe-29``), built from the RTL of commit ``a2a9a1c``. They were timed on the final databases
of both levels, each corner on its own sign-off extraction of each level.

Each row gives, for func mode, the hop with the least setup slack and the hop with the least hold slack over both
corners. On every bus the worst setup hop is at the slow corner and the worst hold hop at the fast corner. Registers
are named without the synthesis suffix. Slacks are in ns.

``make flat-timing`` times the far controls as part of the halo, because both leave through the ``halo_*_out_*``
ports. The rows Halo and Far controls below were timed apart outside ``make``, in one STA session for each corner,
with the same netlists, parasitics and func-mode constraints, splitting those ports into the far controls
(``halo_*_out_far_*``) and the rest. The script of those sessions is not in the repository. The worst setup hop of
the halo and the worst hold hop of the far controls are also the halo's figures in ``make flat-timing``.

.. list-table::
   :header-rows: 1
   :widths: 13 30 8 7 30 8

   * - Bus
     - Worst setup hop
     - Setup
     - Top repeaters
     - Worst hold hop
     - Hold
   * - Event lane, stripe 0 (through three stripes)
     - ``u_stripe3`` lane 3 into ``u_fifo0``: ``u_stripe3/g_lane[2].u_lane_station/out_frontier_tag[0]`` to
       ``u_fifo0/lead_equals[2]``
     - 0.428
     - 11
     - ``u_stripe0`` lane 0 out: ``u_stripe0/u_event_out/lane_e_word[1]`` to
       ``u_stripe1/g_lane[0].u_lane_station/out_word[1]``
     - 0.337
   * - Event lane, stripe 1
     - ``u_stripe2`` lane 1 out: ``u_stripe2/g_lane[0].u_lane_station/out_word[12]`` to
       ``u_stripe3/g_lane[1].u_lane_station/out_word[12]``
     - 4.196
     - 0
     - ``lane_align`` into ``u_fifo1``: ``u_lane_align/g_stripe[1].g_delay.word_stage[0][9]`` to the scan data
       input of ``u_fifo1/input_word[15]``
     - 0.153
   * - Event lane, stripe 2
     - ``u_stripe2`` lane 0 out: ``u_stripe2/u_event_out/lane_e_word[16]`` to
       ``u_stripe3/g_lane[0].u_lane_station/out_word[16]``
     - 4.752
     - 0
     - ``lane_align`` into ``u_fifo2``: ``u_lane_align/g_stripe[2].g_delay.valid_stage[1]`` to
       ``u_fifo2/input_valid``
     - 0.146
   * - Event lane, stripe 3
     - ``u_stripe3`` lane 0 out: ``u_stripe3/u_event_out/lane_e_word[15]`` to
       ``u_lane_align/g_stripe[3].g_delay.word_stage[0][15]``
     - 5.040
     - 0
     - ``lane_align`` into ``u_fifo3``: ``u_lane_align/g_stripe[3].g_delay.word_stage[0][65]`` to
       ``u_fifo3/input_word[1]``
     - 0.145
   * - Configuration request
     - into ``u_stripe2``: ``u_stripe1/u_cfg_station/cfg_e_req_wdata[15]`` to
       ``u_stripe2/u_cfg_station/cfg_e_req_wdata[15]``
     - 2.872
     - 0
     - into ``u_stripe0``: ``u_cfg_master/cfg_req_valid`` to ``u_stripe0/u_cfg_station/cfg_e_req_hop[1]``
     - 0.184
   * - Configuration response
     - into ``u_stripe0``: ``u_stripe1/u_cfg_station/cfg_w_rsp_rdata[30]`` to
       ``u_stripe0/u_cfg_station/cfg_w_rsp_rdata[30]``
     - 4.667
     - 0
     - ``u_stripe0`` out into ``cfg_master``: ``u_stripe0/u_cfg_station/cfg_w_rsp_rdata[2]`` to
       ``u_cfg_master/response_rdata[2]``
     - 0.311
   * - Halo
     - ``u_stripe1`` to ``u_stripe2``: ``u_stripe1/u_halo_link/halo_e_out_live`` to
       ``u_stripe2/u_halo_link/west_live``
     - 4.388
     - 0
     - ``u_stripe0`` to ``u_stripe1``: ``u_stripe0/u_halo_link/halo_e_out_value[9]`` to
       ``u_stripe1/u_halo_link/received_west_value[9]``
     - 0.389
   * - Far controls
     - ``u_stripe1`` to ``u_stripe0``: ``u_stripe1/u_halo_link/halo_w_out_far_row_start`` to
       ``u_stripe0/u_halo_link/east_far_control[1]``
     - 5.630
     - 0
     - ``u_stripe0`` to ``u_stripe1``: ``u_stripe0/u_halo_link/halo_e_out_far_row_start`` to
       ``u_stripe1/u_halo_link/west_far_control[1]``
     - 0.320
   * - Core reset
     - East release flops: ``u_core_reset_sync/reset_n`` to ``u_east_reset_release/release_first``
     - 5.013
     - 5
     - West release flops: ``u_core_reset_sync/reset_n`` to ``u_west_reset_release/release_first``
     - 0.146
   * - scan_en
     - no timed path in func mode (case analysis), see shift mode below
     -
     -
     -
     -
   * - Clock
     - not a data path, see Clock below
     -
     -
     -
     -

Every hop meets setup and hold. The flat run as a whole meets setup by 0.338 ns (func, slow corner, from
``u_fifo0/read_word_valid`` to ``u_fifo0/queue_word[1][18]``, inside the east region) and hold by 0.079 ns (fast
corner, both modes, from ``u_fifo3/write_word[2]`` to the data input of the SRAM of ``u_fifo3``). After the FIFO
paths, the least setup slack is on the read data of the offset map into ``u_pixel_correct/offset_word[50]``,
0.355 ns in all four stripes. In ``u_stripe0`` the offset map's clock pin is clocked 0.281 ns after
``offset_word[50]`` at the slow corner (4.662 ns against 4.381 ns), which shortens that path's cycle. Both figures
also meet the limits of ``make flat-timing``, 0.25 ns of setup slack and 0.045 ns of hold slack.

The clock arrives at the launch and capture registers of these hops as below, from the register latencies that
``make check-clock-tree`` writes for the same databases and parasitics (``build/timing/clock_tree/latency_slow.tsv``
and ``latency_fast.tsv``), counted from the ``clk`` port. Setup hops are at the slow corner and hold hops at the fast
corner. Figures are in ns.

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup hop: launch
     - Capture
     - Hold hop: launch
     - Capture
   * - Event lane, stripe 0
     - 4.436
     - 4.358
     - 1.907
     - 1.957
   * - Event lane, stripe 1
     - 4.455
     - 4.443
     - 1.966
     - 1.977
   * - Event lane, stripe 2
     - 4.429
     - 4.353
     - 1.964
     - 1.995
   * - Event lane, stripe 3
     - 4.455
     - 4.373
     - 1.990
     - 1.995
   * - Configuration request
     - 4.354
     - 4.331
     - 1.781
     - 1.891
   * - Configuration response
     - 4.463
     - 4.378
     - 1.885
     - 1.782
   * - Halo
     - 4.479
     - 4.407
     - 1.888
     - 1.954
   * - Far controls
     - 4.475
     - 4.346
     - 1.886
     - 1.954
   * - Core reset
     - 4.306
     - 4.378
     - 1.782
     - 1.783

On the data buses launch and capture lie within 0.129 ns of each other. The largest differences are on the far
controls into ``u_stripe0``, whose capture register is clocked 0.129 ns before its launch register in ``u_stripe1``
and so loses that much setup slack, and on the configuration request into ``u_stripe0``, whose capture register is
clocked 0.110 ns after ``cfg_master`` and loses that much hold slack. The core reset's release flops in the east
region are clocked 0.072 ns after the reset synchroniser, which adds to its setup slack. The capture registers of
the hold hops into ``u_fifo1`` to ``u_fifo3`` are clocked 0.005 to 0.031 ns after their launch registers in
``lane_align``, so the clock takes little of those hops' hold slack.

The tightest setup hop is the far stripe's lane on its last hop, the only hop with less than 1 ns of setup slack.
It leaves ``u_stripe3``'s east edge, crosses the east region's routing strip to ``u_fifo0``, the lowest FIFO of the
column, through 11 buffers, and ends in the lead flags of ``u_fifo0`` (``lead_equals``), which take the tag
difference, the sum with the stored lead and a compare in one cycle. Its capture register is also clocked 0.078 ns
before its launch register. The configuration response into ``cfg_master`` is the other data hop with repeaters. It
runs from ``u_stripe0``'s west edge to ``cfg_master`` in the west region through 2 buffers and keeps 4.686 ns of
setup slack. The core reset runs the length of the bottom channel through 5 buffers, to ``u_stripe3`` and to the
east region. Every other worst setup hop runs without buffers from a stripe's port register across one channel,
into the next stripe or into ``lane_align``, so its slack rests mainly on the port paths inside the stripes, which
the stripe's port budgets bound.

The tightest hold hops are the padding registers of ``lane_align`` into the FIFO input registers (0.145 to
0.153 ns), the core reset into the west release flops (0.146 ns) and the configuration request from ``cfg_master``
into ``u_stripe0`` (0.184 ns). None of them has a repeater, and each runs between registers of one region or of a
region and its neighbouring stripe. The hops between two stripes keep 0.320 ns and more (the far controls of
``u_stripe0`` into ``u_stripe1``).

In shift mode every hop that ``make flat-timing`` reports meets hold with the figures of func mode, to within
0.0001 ns. Setup against the 40 ns shift period is met by at least 32.095 ns on the data buses (the same lane hop
into ``u_fifo0``). ``scan_en`` is held by case analysis in both modes, so the shift run lifts the case analysis and
gives the port a 0 ns input delay on ``scan_clk``. ``scan_en`` then reaches the input buffer of ``u_stripe3``
6.297 ns after the clock edge at the slow corner (2.232 ns at the fast corner), with a slew of 0.500 ns, and its
worst setup slack is 26.385 ns, into ``u_stripe3`` through 11 buffers. Its slowest edge is at the input buffer of
``u_stripe0``, with a slew of 1.146 ns at the slow corner and 0.383 ns at the fast corner. The whole flat run in
shift mode meets setup by 3.621 ns (``rst_n`` into its synchroniser, a bounded asynchronous input) and hold by
0.143 ns at the slow corner and 0.079 ns at the fast corner.

Clock
-----

``make check-clock-tree`` (``scripts/check_clock_tree.py``) times the clock flat on the same databases and
parasitics, runs ``stripe-29`` and ``top-35``, each corner on its own sign-off extraction. Latency is counted from
the ``clk`` port to each register's clock pin, midway between the early and late arrival. The SRAM clock pins are
listed in the run output but are not counted in the skew.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Insertion delay
     - Skew
     - Earliest register
     - Latest register
   * - slow
     - 26,045
     - 4.530 ns (limit 5.1)
     - 0.439 ns (limit 0.7)
     - ``u_stripe0/u_cfg_station/cfg_e_req_wdata[29]``, 4.092 ns
     - ``u_stripe1/u_line_buffer/g_position[37].valid_q``, 4.530 ns
   * - fast
     - 26,045
     - 2.064 ns (limit 5.1)
     - 0.295 ns (limit 0.7)
     - ``u_stripe0/u_cfg_station/cfg_e_req_wdata[29]``, 1.769 ns
     - ``u_stripe3/u_pixel_correct/corrected_data[9]``, 2.064 ns

.. list-table::
   :header-rows: 1

   * - Slow corner
     - ``u_stripe0``
     - ``u_stripe1``
     - ``u_stripe2``
     - ``u_stripe3``
   * - Stripe ``clk`` pin (``port_diode_88``)
     - 2.066 ns
     - 2.151 ns
     - 2.128 ns
     - 2.149 ns
   * - Buffer ``clkbuf_regs_0_core_clk`` on the pin's net
     - 2.131 ns
     - 2.216 ns
     - 2.193 ns
     - 2.214 ns
   * - Buffer ``clkbuf_0_clk`` on the pin's net
     - 2.129 ns
     - 2.214 ns
     - 2.191 ns
     - 2.213 ns
   * - Registers of the stripe
     - 4.092 to 4.446 ns
     - 4.176 to 4.530 ns
     - 4.154 to 4.508 ns
     - 4.175 to 4.529 ns

The east region's registers lie between 4.288 and 4.478 ns and the west region's between 4.296 and 4.333 ns at the
slow corner. Inside one stripe the registers spread over 0.354 ns at the slow corner and 0.177 ns at the fast
corner. The top's tree reaches the four stripe pins within 0.085 ns of each other at the slow corner (0.898 to
1.016 ns at the fast corner, 0.118 ns apart). At the slow corner the earliest register lies in ``u_stripe0`` and the
latest in ``u_stripe1``, so the skew over both levels is the stripe's own spread of 0.354 ns plus the 0.085 ns by
which the clock reaches the pin of ``u_stripe1`` after that of ``u_stripe0``. At the fast corner the latest register
lies in ``u_stripe3``, whose pin the clock reaches 0.118 ns after that of ``u_stripe0``, which with the spread of
0.177 ns gives 0.295 ns. Both corners meet the specification's limits, the slow one with 0.570 ns of insertion delay
and 0.261 ns of skew to spare.

``make check-clock-tree`` also holds the tree to release 1.1's own targets, which are an insertion delay of at most
4.44 ns, a skew over both levels of at most 0.55 ns at the slow corner and 0.45 ns at the fast one, and at most
0.25 ns inside each stripe. In this run the two skew targets over both levels are met. The insertion delay target is
missed by 0.090 ns and the target inside each stripe by 0.104 ns (0.354 ns in every instance), both at the slow
corner, so the check reports ``FAIL check_clock_tree``.

Running the checks
------------------

You run the three checks from the repository root:

.. code-block:: sh

   make flat-timing
   make check-clock-tree
   make check-utilization

They read ``6_final.odb`` of both levels by default. To run them on other databases, set ``TIMING_STRIPE_ODB`` and
``TIMING_TOP_ODB``. The first two also read sign-off's extraction of each level at each corner, which make brings up
to date from the final databases first, and ``TIMING_STRIPE_SPEF`` and ``TIMING_TOP_SPEF`` (``CORNER=FILE``) name
other files. A database that the router has not yet written is timed on placement estimates, and every
result says so. Extra options go in ``TIMING_ARGS`` (for example ``TIMING_ARGS=--require-extracted``, which fails a
run on estimates). Results and reports are written under ``build/timing``.
