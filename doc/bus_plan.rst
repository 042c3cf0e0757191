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
of the stripe's logic column, the same place in every instance. The top routes signals on Metal1 to Metal5, and its
global router keeps clock nets on Metal3 to Metal5. The repeaters below are the buffers and delay cells of the top
on the worst setup path of each hop in run ``top-25``, repair buffers inside the regions included.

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
     - One ``lane_station`` register per stripe crossed, k padding registers in ``lane_align``. 4 buffers from
       ``u_stripe3`` into ``u_fifo0`` and 1 from ``lane_align`` into ``u_fifo1``, none on the other hops.
     - 4 for every stripe
   * - Configuration request
     - ``cfg_master`` in the west region, east through the four ``cfg_station`` instances to ``status_block``
     - Metal3 pins
     - One register per stripe, no buffers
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
     - Metal2 pins, spine on Metal3 (Metal4 on 4 of its 11 nets)
     - Clock buffers only
     -
   * - Core reset
     - ``u_core_reset_sync`` in the west region, along the bottom channel to ``rst_n`` of each stripe and to the
       release flops of both regions
     - Metal2 pins, Metal1 to Metal3
     - Repeaters only: 1 to 4 buffers to stripes 0 to 3, 4 to the east region, none to the west region. Two
       release flops in each region.
     - Every region released in the same cycle
   * - scan_en
     - Port on the left edge, along the bottom channel to ``scan_en`` of each stripe and to both regions
     - Metal2 pins, Metal1 to Metal3
     - Repeaters only: 4, 6, 9 and 11 buffers to stripes 0 to 3
     - Static in both modes

The plan put the bottom channel on Metal5 and Metal3. In run ``top-25`` the router kept the clock spine, the core
reset and ``scan_en`` on Metal3 and below, with Metal4 on four spine nets, and the Metal1 and Metal2 pieces are the
connections to cell pins.

Slack
-----

``make flat-timing`` (``scripts/flat_timing.py``) reads the netlists of both levels, links ``gundi_ecp`` with the
stripe netlist under all four instances, reads each corner's parasitics of the top and of each stripe instance as
sign-off extracts them (max RC at the slow corner, min RC at the fast one, from ``make stripe-parasitics`` and
``top-parasitics``), prints which files it read at each corner, and applies the top's constraints of one mode. It
times setup and hold at the slow and the fast corner in both modes, with the 5% derates of the SDC. The figures below
come from the run of ``make -j3 -k signoff`` that built ``stripe-22`` and ``top-25`` from a clean checkout, on the
final databases of both levels, and were timed on one nominal extraction of each level at both corners.

Each row gives, for func mode, the hop with the least setup slack and the hop with the least hold slack over both
corners. On every bus the worst setup hop is at the slow corner and the worst hold hop at the fast corner. Registers
are named without the synthesis suffix. Slacks are in ns.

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
       ``u_fifo0/frontier_lead[1]``
     - 1.082
     - 4
     - ``u_stripe3`` lane 3 into ``u_fifo0``: ``u_stripe3/g_lane[2].u_lane_station/out_word[20]`` to
       ``u_fifo0/input_word[20]``
     - 0.451
   * - Event lane, stripe 1
     - ``u_stripe2`` lane 1 out: ``u_stripe2/g_lane[0].u_lane_station/out_frontier_row[6]`` to
       ``u_stripe3/g_lane[1].u_lane_station/out_frontier_row[6]``
     - 3.741
     - 0
     - ``lane_align`` into ``u_fifo1``: ``u_lane_align/g_stripe[1].g_delay.word_stage[0][9]`` to
       ``u_fifo1/input_word[9]``
     - 0.148
   * - Event lane, stripe 2
     - ``u_stripe2`` lane 0 out: ``u_stripe2/u_event_out/lane_e_frontier_row[3]`` to
       ``u_stripe3/g_lane[0].u_lane_station/out_frontier_row[3]``
     - 4.511
     - 0
     - ``lane_align`` into ``u_fifo2``: ``u_lane_align/g_stripe[2].g_delay.word_stage[0][61]`` to
       ``u_fifo2/input_word[29]``
     - 0.124
   * - Event lane, stripe 3
     - ``u_stripe3`` lane 0 out: ``u_stripe3/u_event_out/lane_e_word[23]`` to
       ``u_lane_align/g_stripe[3].g_delay.word_stage[0][23]``
     - 5.516
     - 0
     - ``lane_align`` into ``u_fifo3``: ``u_lane_align/g_stripe[3].g_delay.word_stage[0][94]`` to
       ``u_fifo3/input_word[30]``
     - 0.148
   * - Configuration request
     - into ``u_stripe1``: ``u_stripe0/u_cfg_station/cfg_e_req_wdata[1]`` to
       ``u_stripe1/u_cfg_station/cfg_e_req_wdata[1]``
     - 3.143
     - 0
     - into ``u_stripe0``: ``u_cfg_master/cfg_req_write`` to ``u_stripe0/u_cfg_station/cfg_e_req_write``
     - 0.202
   * - Configuration response
     - ``u_stripe0`` out into ``cfg_master``: ``u_stripe0/u_cfg_station/cfg_w_rsp_valid`` to
       ``u_cfg_master/response_rdata[24]``
     - 4.039
     - 4
     - ``u_stripe0`` out into ``cfg_master``: ``u_stripe0/u_cfg_station/cfg_w_rsp_rdata[13]`` to
       ``u_cfg_master/response_rdata[13]``
     - 0.537
   * - Halo
     - ``u_stripe1`` to ``u_stripe0``: ``u_stripe1/u_halo_link/own_control_delayed[1]`` to
       ``u_stripe0/u_halo_link/east_control[1]``
     - 4.045
     - 0
     - ``u_stripe2`` to ``u_stripe3``: ``u_stripe2/u_halo_link/halo_e_out_value[11]`` to
       ``u_stripe3/u_halo_link/received_west_value[11]``
     - 0.586
   * - Core reset
     - ``rst_n`` of ``u_stripe3``: ``u_core_reset_sync/reset_n`` to ``u_stripe3/u_reset_release/release_first``
     - 4.668
     - 4
     - West release flops: ``u_core_reset_sync/reset_n`` to ``u_west_reset_release/release_first``
     - 0.183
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

Every hop meets setup and hold. The flat run as a whole meets setup by 0.691 ns (func, slow corner, from
``u_event_merger/frame_advance`` to ``u_fifo2/queue_word[0][0]``, inside the east region) and hold by 0.045 ns
(fast corner, both modes, from ``u_cfg_master/response_rdata[31]`` to ``u_axi_slave/s_axi_rdata[22]``).

The clock arrives at the launch and capture registers of these hops as below, from the register latencies that
``make check-clock-tree`` writes for the same databases (``build/timing/clock_tree/latency_slow.tsv`` and
``latency_fast.tsv``), counted from the ``clk`` port. Setup hops are at the slow corner and hold hops at the fast
corner; figures in ns.

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup hop: launch
     - Capture
     - Hold hop: launch
     - Capture
   * - Event lane, stripe 0
     - 3.891
     - 3.914
     - 1.971
     - 1.917
   * - Event lane, stripe 1
     - 3.960
     - 3.965
     - 1.911
     - 1.931
   * - Event lane, stripe 2
     - 3.953
     - 3.958
     - 1.872
     - 1.932
   * - Event lane, stripe 3
     - 3.968
     - 3.955
     - 1.936
     - 1.950
   * - Configuration request
     - 3.957
     - 3.911
     - 1.748
     - 1.809
   * - Configuration response
     - 4.075
     - 4.023
     - 1.805
     - 1.724
   * - Halo
     - 3.957
     - 4.123
     - 1.893
     - 1.981
   * - Core reset
     - 4.038
     - 3.947
     - 1.738
     - 1.739

On every hop launch and capture lie within 0.17 ns of each other, so the skew between the regions and the stripes
takes little of any hop's slack. The capture registers of the hold hops into ``u_fifo1`` to ``u_fifo3`` are clocked
0.01 to 0.06 ns after their launch registers in ``lane_align``, which is part of what leaves those hops at 0.12 to
0.15 ns.

The tightest setup hop is the far stripe's lane on its last hop. It leaves ``u_stripe3``'s east edge, crosses the
east region's routing strip to ``u_fifo0``, the lowest FIFO of the column, through 4 buffers, and ends in the frame
lead count of ``u_fifo0`` (tag difference, sum and compare in one cycle). The wire and that count limit it. The
configuration response into ``cfg_master`` is the other data hop with repeaters, limited by the wire from
``u_stripe0``'s west edge to ``cfg_master`` in the west region. The core reset to ``u_stripe3`` runs the length of
the bottom channel through 4 buffers. Every other worst setup hop runs from a stripe's port register across one
channel without buffers, and is limited by the port paths inside the stripes, which the stripe's port budgets
bound.

The tightest hold hops are the padding registers of ``lane_align`` into the FIFO input registers, the ``cfg_master``
request register into ``u_stripe0`` and the core reset into the west release flops. Each is a short path without
repeaters, between registers of one region or of a region and its neighbouring stripe. The hops between stripes keep
0.52 ns and more, because the sending register's clock-to-output delay and the receiving stripe's input buffers
outlast the skew between neighbours.

In shift mode every hop of these buses meets hold with the figures of func mode (to within 0.0002 ns, the same
paths). Setup against the 40 ns shift period is met by at least 32.749 ns on the data buses (the same lane hop into
``u_fifo0``). ``scan_en`` is held by case analysis in both modes, so the shift run lifts the case analysis and gives
the port a 0 ns input delay on ``scan_clk``. ``scan_en`` then reaches the input buffer of ``u_stripe3`` 5.896 ns
after the clock edge at the slow corner, with a slew of 0.330 ns (2.447 ns at the fast corner), and its worst setup
slack is 27.208 ns, into ``u_stripe3`` through 11 buffers. The whole flat run in shift mode meets setup by 3.650 ns
(``rst_n`` into its synchroniser, a bounded asynchronous input) and hold by 0.100 ns at the slow corner and
0.045 ns at the fast corner.

Clock
-----

``make check-clock-tree`` (``scripts/check_clock_tree.py``) times the clock flat on the same databases, runs
``stripe-22`` and ``top-25``. Latency is counted from the ``clk`` port to each register's clock pin, midway between
the early and late arrival. The SRAM clock pins are listed in the run output but are not counted in the skew.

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
     - 4.439 ns (limit 5.1)
     - 0.661 ns (limit 0.7)
     - ``u_fifo1/input_word[18]``, 3.778 ns
     - ``u_stripe0/u_stripe_input/frame_tag[0]``, 4.439 ns
   * - fast
     - 25,129
     - 2.241 ns (limit 5.1)
     - 0.534 ns (limit 0.7)
     - ``u_axi_slave/s_axi_rdata[16]``, 1.707 ns
     - ``u_stripe3/u_stripe_input/frame_tag[0]``, 2.241 ns

.. list-table::
   :header-rows: 1

   * - Slow corner
     - ``u_stripe0``
     - ``u_stripe1``
     - ``u_stripe2``
     - ``u_stripe3``
   * - Stripe ``clk`` pin
     - 2.036 ns
     - 1.990 ns
     - 1.959 ns
     - 1.976 ns
   * - Stripe clock root buffer (``clkbuf_0_clk``)
     - 2.098 ns
     - 2.052 ns
     - 2.021 ns
     - 2.039 ns
   * - Registers of the stripe
     - 3.926 to 4.439 ns
     - 3.880 to 4.393 ns
     - 3.849 to 4.362 ns
     - 3.866 to 4.379 ns

The east region's registers lie between 3.778 and 4.069 ns and the west region's between 3.991 and 4.050 ns at the
slow corner. Inside one stripe the registers spread over 0.513 ns at the slow corner and 0.329 ns at the fast
corner. The top's tree reaches the four stripe pins within 0.077 ns of each other at the slow corner (0.905 to
1.022 ns at the fast corner), so the skew over both levels comes from the stripe's own spread and from the east
region's early registers. It passes with 0.039 ns to spare at the slow corner.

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
