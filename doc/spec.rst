gundi-ecp specification
=======================

gundi-ecp is the event detector and centroider of a direct-electron counting camera's readout chip. It reads a
128x128 tile of the sensor, finds each electron as a local maximum of the corrected pixel values, and reports it as a
peak pixel with a sub-pixel offset in 1/16 pixel. The camera tiles sixteen such chips. The design is built in IHP
SG13G2 at 120 MHz as four identical hardened stripe partitions and a top level. What is seen at the ports and
registers is specified in ``interface.rst``. This document describes how the design is built.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Function
     - SRAMs
   * - ``ecp_stripe``
     - ``u_stripe0`` to ``u_stripe3``, all R0
     - 32 columns of the tile at P pixels a cycle
     - two RM_IHPSG13_1P_512x64_c2_bm_bist (offset and gain maps), one RM_IHPSG13_1P_256x64_c2_bm_bist (table)
   * - ``gundi_ecp``
     - 1
     - AXI4-Lite slave, configuration root, event FIFOs, merger, event output
     - four RM_IHPSG13_2P_256x32_c2_bm_bist (event FIFOs)

One stripe netlist, abstract and timing view serve all four positions. No port, pin or strap of the stripe depends on
its position, and a stripe learns nothing of its index. The configuration bus addresses it by hop count, and the top
adds the stripe's offset to its column numbers.

The sizing parameter is ``PIXELS_PER_CYCLE`` (P) in ``ecp_pkg``. It is 2, the legal value whose stripe cell count
lay nearest the first estimate of 17,000 cells (run record ``runs/synthesis_sizing.rst``). The RTL also builds for 4
and 8. A row of a stripe takes 32/P cycles and a frame 4096/P cycles, which is 2,048 cycles or 58,600 frames per
second at P = 2.

Stripe pipeline
---------------

Every unit of the stripe runs on the core clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``control_vote``
     - Registers the pixel pins and takes the controls that two of three stripes agree on, 4 cycles after the pins,
       with the pixel data and settings delayed to match.
   * - ``stripe_input``
     - Registers the voted beat, keeps the row, column group and frame tag, and latches CTRL and THRESHOLD at each
       frame start.
   * - ``pixel_correct``
     - Reads the offset and gain maps and corrects each pixel. Serves map accesses in free SRAM cycles.
   * - ``line_buffer``
     - Keeps the corrected rows that a decision needs, with the halo columns of both neighbours, in flops banked by
       column group.
   * - ``halo_link``
     - Exchanges edge values, candidate flags and stream controls with both neighbours.
   * - ``peak_detect``
     - Forms the local-maximum, shoulder and candidate flags of P pixels a cycle.
   * - ``peak_resolve``
     - Applies the touch and tie rules and passes kept candidates with their 3x3 windows.
   * - ``peak_queue``
     - Forms the 3x3 sums of each kept candidate and queues them for the centroid.
   * - ``centroid``
     - Two pipelined dividers and the bilinear table correction.
   * - ``event_out``
     - Packs the stripe event word and drives east lane 0 with the stripe's row frontier.
   * - ``lane_station``
     - Passes the west lanes of the stripes further west one lane up, through one register.
   * - ``cfg_station``
     - The stripe's station on the configuration bus, with its registers and the map and table ports.

Deciding a row
~~~~~~~~~~~~~~

The rule in ``interface.rst`` needs a 5x5 view around each pixel. The shoulder flag of row r reads the local-maximum
flags of rows r-1 to r+1, and those read rows r-2 to r+2. The line buffer is therefore a chain of 5G+7 beat
positions (G = 32/P column groups, 87 positions at P = 2), each a bank of P corrected pixels behind its own clock
gate. A beat moves one position each time a new beat enters, so idle cycles between rows need no special handling.
Local-maximum flags are formed at position 2G+1, candidate flags at 3G+3 and the drop rules are applied at 4G+5, so
row r is decided while row r+4 or r+5 streams in. While pixels stream without gaps a kept candidate leaves
``peak_resolve`` 4G+18 cycles after its pins were sampled (82 cycles at P = 2).

After the last beat of row 127 enters the chain, the part of the chain that holds that frame moves every cycle for
4G+6 cycles, with the rows below the tile read as 0. The last row is therefore decided on a fixed schedule whether
or not the next frame has started, and a frame ends without waiting for the next one.

At a stripe edge the decision needs the neighbour's two edge columns. Each stripe sends the corrected values of its
two edge columns to each side as they arrive, and the candidate flags of those columns as they are formed. The flags
of the west neighbour's columns 30 and 31 are formed in its last column group, 32/P - 1 cycles after the stripe's own
first group, and reach the stripe after the two link registers. The neighbours' values and flags are carried along
the chain with the rows they belong to, and every stripe decides at the same chain position, so row r is done in the
same cycle in all four stripes and each stripe's candidates leave in row and column order. Each stripe also sends its
registered pixel-stream controls both ways and compares those of each live neighbour with its own, which sets
``STATUS.misaligned`` on a difference. It passes the controls it receives from one neighbour on to the other, so
that stripes 0 and 3 also see the controls of the stripe beyond their neighbour, 4 cycles after that stripe's pins.
``control_vote`` delays the stripe's own controls by 4 cycles and the neighbours' by 2, and takes the majority of
its own and both neighbours' controls, or in an outer stripe of its own, its neighbour's and the far stripe's. A
stripe without live neighbours follows its own controls. The pixel data, CTRL and THRESHOLD go through the same
delay, so a frame takes the settings that were in force when its start was sampled.

The touch rule is a one-cycle loop from the registered flags of one column group, and at the stripe edge from the
halo flags, into the first pixels of the next group. It reads candidate flags and never decisions, so nothing chains
along a row and retiming is not needed.

Candidate queue and centroid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No two kept pixels touch, so at most P/2 candidates are kept in one cycle. The queue forms each candidate's 3x3 sums
at its input and stores only the sums, the position and the frame tag, 16 entries deep. Its head entry is held in a
prefetch register, so the first divider stage starts from a register. The centroid takes one entry a cycle through
two radix-4 dividers of four stages each and the table blend. The densest pattern, a kept pixel on every second row
and column, offers 1,024 events a frame, which is half an event a cycle at P = 2. A table access can stall the
centroid for one cycle, which the queue absorbs. A full queue drops the candidate and counts it. A candidate reaches
the stripe's lane register 11 cycles after it leaves ``peak_resolve`` when the queue is empty.

Top level
---------

The west region holds ``axi_slave`` on the AXI clock, ``cfg_master``, ``clock_divider`` with the ``axi_phase``
output, and the two reset synchronisers. The east region holds ``lane_align``, the four ``event_fifo`` instances,
``event_merger``, ``event_output`` and ``status_block``, which is hop 4 of the configuration bus and holds the top
window's registers. The bottom channel carries only the clock spine, the core reset and ``scan_en``, with their
repeaters.

Event lanes
~~~~~~~~~~~

A lane carries one stripe event word, its valid bit and the stripe's row frontier (frame tag and row). Every event of
that stripe with a smaller frame and row has been sent on the lane in this beat or earlier. A stripe has three west
lane inputs and four east lane outputs. Its own events leave on east lane 0, and west lane i leaves on east lane i+1
through one station register. At the east end lane j carries stripe 3-j after j stations, and ``lane_align`` adds 3-j
registers. Every stripe's event output register is therefore 4 cycles from its merger input register, against the
limit of 5.

Merger
~~~~~~

Each cycle the merger emits the FIFO head with the least key (frame, row, stripe), as long as no stripe with an empty
FIFO could still send a smaller key. A stripe's frontier is used only while its FIFO, head stage and input register
hold no word, so a word on its way through the SRAM is never overtaken. The merger extends each stripe's 2-bit frame
tag to a full frame number by counting frontier tag changes. A FIFO drops any word more than one frame ahead of the
frame being output, so tags cannot alias during a long stall. The merger holds each event until the next is known, so
``evt_last`` costs no bandwidth.

While ``evt_ready`` is high, the output takes a beat at every clock edge at which a beat is due, except at the edges
that the rule below allows. Number the beats of the expected output 0, 1, 2 and so on, in output order. At edge t let
beat k be the next beat due and p = t - 2. The output may stand idle at t only when one of these holds:

1. Beat k is the first beat of its frame, and the merger cannot have taken it before p. It takes the first event
   of a frame at the earliest at the edge at which the previous frame ends, and only once it has reached the merger
   and rules 2b and 2c allow it for that event.
2. Beat k is an event but not the last beat of its frame, and the merger cannot take beat k+1 at p, because

   a. beat k+1 has not reached the merger by p, or
   b. another stripe holds no word at p, because its next event in output order reaches the merger after p, and
      that stripe is not yet past the row of beat k+1. A stripe numbered below the stripe of beat k+1 must be past
      that row, and a stripe numbered above it must be past the row before, which for row 0 is row 127 of the
      previous frame. Or
   c. the next event of another stripe reaches the merger at p+1.

3. Beat k is the last beat of its frame, and the frame cannot end at p, because p is not later than the edge at
   which some event of the frame reaches the merger, or some stripe is not yet past row 127 of the frame, or the
   next event of some stripe reaches the merger at p+1.

Every other edge at which ``evt_ready`` is high and a beat is due is a lost output cycle. The rule uses three fixed
latencies, counted in edges of the core clock. A pixel beat is sampled at the edge after the one at which it is
driven.

.. list-table::
   :header-rows: 1

   * - Latency
     - Edges
     - From
     - To
   * - event
     - 99
     - the edge that samples the beat that carries the event's pixel
     - the edge at which the event reaches the merger, the first at which the merger can take it
   * - row
     - 104
     - the edge that samples the first beat of row r
     - the first edge at which the merger counts a stripe that holds no word as past row r, and past the frame
       for row 127
   * - output
     - 2
     - the edge at which the merger releases a beat
     - the edge at which the receiver takes it

The event latency is the 82 edges of the stripe up to ``peak_resolve``, the 11 of the centroid and the 4 of the
lanes, and one edge each for the FIFO's input register and its head stage. The row latency is 7 edges after
``peak_resolve`` passes the decisions of the row's last column group, 15 edges after its first. The merger releases
an event at the edge at which it takes the next event of the frame, and the last beat of a frame at the edge at
which the frame ends, and the beat register and the output register follow. The latencies hold while the rows of a
frame follow each other without idle cycles and no table access stalls a centroid. The three figures are measured
in the idle stripe case of the testbench's workload run. The testbench fails a beat that leaves before the rule
allows it, so they are exact and not bounds.

Each allowed case is needed for these reasons:

* Rules 2a and 3 keep an event from leaving before the merger has it, and the merger sends a held event only when
  the next one is taken or the frame ends, so that ``evt_last`` is known as the beat leaves. In a saturated stream
  the next event is always stored, so this costs nothing.
* Rule 2b keeps the order of frame, row and column. The merger knows a stripe that holds no word only by its
  frontier, so it releases a key only when every such stripe is past it.
* Rules 2c and 3 cover a word in a FIFO's input register. It has not reached the head stage, where the merger
  reads keys, and the frontier that came with it already counts it, so the merger cannot place that stripe in that
  cycle.
* Rule 3 waits for every stripe to leave the frame, because until then a stripe can still send an event of it and
  the last beat cannot yet be marked.
* Rule 1 keeps the first event of a frame until the previous frame ends, because the event held for ``evt_last``
  must belong to the frame being output.

A word that goes through the SRAM, rather than the bypass into the head stage, must still reach the head stage in
time for these figures. The rule allows no cycles for it.

Configuration bus
~~~~~~~~~~~~~~~~~

The request lane runs east and the response lane west, with one register per stripe each way. A station's request
register loads its fields only with a valid request, so they hold between requests. A station serves a
request whose incoming hop count is zero and passes any other on with the count decremented. Stripe k is hop k and
``status_block`` is hop 4. A request reaches stripe k in k+1 cycles. A station registers its own response once
before the response register, so its answer leaves it two cycles after the cycle in which it is ready, and a
response from further east passes in one.

A map access waits for a cycle in which ``pixel_correct`` does not read the maps, and answers SLVERR with no effect
when 16 cycles pass without one. At P = 2 a row of a stripe is 16 beats in consecutive cycles, and one map word of
eight pixels serves four of them, so the correction reads the maps only in the first beat of each word, one cycle
in four. The maps are free in the other three, between rows and frames, and in every cycle while ``correct_en`` is
0. An access therefore waits at most one cycle against the 16 of the time-out, and the time-out cannot occur at
P = 2. It is listed as unreachable at P = 2, and no testbench run reaches it. The same count gives one busy cycle
in two at P = 4, and only at P = 8, where every beat of a row reads the maps, can an access wait out the time-out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Reaches
   * - ``core_clk``
     - port ``clk``
     - 8.333 ns
     - func
     - everything but the AXI slave
   * - ``axi_clk``
     - clock gate in ``clock_divider``, every second ``core_clk`` pulse (edges 1, 2, 5)
     - 16.667 ns
     - func
     - ``axi_slave``
   * - ``scan_clk``
     - port ``clk``
     - 40 ns
     - shift
     - every scan flop, through clock gates held open by ``scan_en``

``axi_clk`` is synchronous to ``core_clk``, so the crossings between them are ordinary timed paths. The clock enters
at the bottom-left corner. A spine runs along the bottom channel, and balanced branches reach the ``clk`` pin on the
bottom edge of each stripe (the same place in every instance), the west region and the east region. Insertion delay
must be at most 5.1 ns and skew at most 0.7 ns over every register of both levels.

Clock gates (``clock_gate`` on ``sg13g2_slgcp_1``, test enable on ``scan_en``) switch the correction, line-buffer and
centroid stages, and make ``axi_clk``.

Resets
------

Each reset pin enters a two-flop synchroniser on ``core_clk`` with the pin on the first flop's data input. A reset
net therefore changes only on a timed clock edge, so a domain that is still running never samples a register of the
other domain while it clears. The core reset leaves its synchroniser as a timed net along the bottom channel to the
``rst_n`` pin of each stripe, the west region and the east region. In each of them two release flops of equal depth
release the region, so every region leaves reset in the same cycle. The synchronisers and release flops are not
scanned, and each region's reset is held inactive while ``scan_en`` is 1.

The AXI clock divider is cleared only while both synchronised resets are asserted. A core reset alone therefore
leaves the AXI clock running, and the AXI slave can end an access in progress with SLVERR.

Flops with an asynchronous clear that sit behind a clock gate also get clock edges during reset. The line buffer's
position gates are held open while the region reset is asserted, and ``axi_clk`` runs at the core rate while the
divider is cleared. A two-state simulation that starts from random values therefore clears them as well, even
when a reset net starts low and never falls.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - Clock
     - Checked
   * - func
     - 0
     - ``core_clk`` 8.333 ns, ``axi_clk`` 16.667 ns
     - setup at slow, hold at fast
   * - shift
     - 1
     - ``scan_clk`` 40 ns
     - setup at slow, hold at fast

Scan
----

The design has full scan with eight chains. Each chain enters at ``scan_in`` on the left edge, passes the west
region, stripe 0 to stripe 3 and the east region, and leaves at ``scan_out`` on the right edge. Within a stripe a
chain runs from the west edge to the east edge, so the chain ports of neighbouring stripes face each other across the
channel.

Floorplan
---------

The die is a strip about five times longer than it is high. From left to right it holds the west region, the four
stripes in a row and the east region, with channels of 20 um between neighbours (limit 30 um) and a bottom channel of
30 um for the clock spine, the core reset and ``scan_en``.

Stripe
~~~~~~

The three SRAMs (2 x 784.48 x 191.34 um and 784.48 x 118.78 um, 393,400 um2 together) have all their signal pins on
the bottom edge and block Metal1 to Metal4. They lie in the west part of the stripe. The offset and gain maps face
each other across the correction logic, and the table faces the centroid logic. The event lanes and the
configuration bus cross the stripe on Metal3 in a band that no SRAM covers, with pins at the same height on both
edges. The pixel pins sit on the top edge over the logic that registers them, and ``clk``, ``rst_n`` and ``scan_en``
on the bottom edge.

The outline is derived from the synthesised netlist at P = 2 by ``flow/scripts/stripe_floorplan.py``. In the first
synthesis the cells took 431,500 um2, and scan flip-flops and tie cells added 83,100 um2 and 39,500 um2, so the
standard cells needed 554,000 um2. With the SRAMs this was 947,400 um2, and at the starting utilization of 52% the
core had to be 1,822,000 um2. The script makes the core about square in whole rows and sites, and adds 9.60 um on
each side and 7.56 um at the top and bottom. The built stripe (run ``stripe-29``) needs 572,454 um2 of cells with
scan and ties, and its outline is sized for 52.9% rather than 52%, because at 52% the stripe would measure
1380.48 um by 1379.70 um (1,904,648 um2), over the stripe's die-area goal of 1,876,000 um2. The core is
1349.28 by 1353.24 um (1,825,900 um2) and the stripe 1368.48 um wide and 1368.36 um high (1,872,573 um2).

Top
~~~

The east region holds the four FIFOs (702.83 x 136.97 um each, not rotatable) in one column at the east edge, all
R0 with their pins on the bottom edge. Each FIFO stands above a band of its own, about 211 um high, which holds its
write side, read side and SRAM ties in a placement region, so that every net to its pins leaves the band through
the band's west mouth. A routing strip of 250 um on the column's west side takes the lanes from stripe 3 and holds
the head stages, the merger and the output stage. The event pins are centred on the band between the second and
third FIFO. The region is 973 um wide and the west region 120 um. With the four stripes and channels of 20.16 um
the die is 6686.88 um by 1436.40 um (9.61 mm2, run ``top-35``), 4.7 to 1. A strip of rows 21 um high above the
stripes holds the buffers of the pixel inputs, so that they stay above their stripe, and the bottom channel is
30.24 um high.

Layers and power
~~~~~~~~~~~~~~~~

The stripes route signals on Metal1 to Metal4 and carry their grid on Metal5 and TopMetal1, with their power pins on
TopMetal1. The SRAMs' supply pins run upright on Metal4 and are crossed by Metal5 straps. The top routes signals on
Metal1 to Metal5, carries its grid on TopMetal1 and TopMetal2, and joins the stripes from TopMetal2. Top nets cross a
stripe only through its ports. The static IR-drop limit of 3% is shared as 1.5% for each level, because the drops of
the two levels add.

Partition budgets
-----------------

Every signal between two stripes, and between a stripe and the top's regions, is registered on both sides, so each
such path is one register, a pin, at most one channel and a register. The stripe is built and signed off alone, so
the chip's figures are shared out here between the stripe and the top. The stripe's constraints
(``flow/ecp_stripe/func.sdc`` and ``shift.sdc``) carry its port budgets, each counted from the register nearest the
stripe's mean clock arrival. Every budget was checked against the flat run of both levels (``make flat-timing`` and
``make check-clock-tree``) on the final databases of runs ``stripe-29`` (the stripe) and ``top-35`` (the top on the
views of ``stripe-29``), built from the RTL of commit ``a2a9a1c``. The flat run times setup and hold at the slow and
the fast corner in both modes, each corner on its own sign-off extraction of each level (max RC at the slow corner,
min RC at the fast one).

Ports
~~~~~

A register-to-register path has the 8.333 ns period less the 0.25 ns setup uncertainty, 8.083 ns.

Pixel inputs keep the chip's 3.3 ns and add 0.4 ns for the top's input buffer and the 30 um drop from the top pin to
the stripe pin directly below it, so the stripe allows 3.7 ns outside its pins.

A neighbour link (event lanes, configuration request and response, halo, scan chains) has 4.5 ns outside each stripe
pin. Each stripe therefore keeps 8.333 - 4.5 - 0.25 = 3.583 ns between its register and its pin, and
8.083 - 2 x 3.583 = 0.917 ns is left for the channel wire and the clock skew between neighbours. The scan pins keep
the same budget in shift mode, far inside its 40 ns period.

The core reset arrives from the top's synchroniser and two release flops retime it, so the stripe bounds ``rst_n`` at
2.0 ns from its pin to those flops, and the top times the net up to the pin. Every synchronous port is checked for
hold against 0 ns.

The flat run below gives slacks, setup at the slow corner and hold at the fast corner, where each is least.

.. list-table::
   :header-rows: 1

   * - Ports
     - Stripe budget
     - Flat run (``stripe-29`` with ``top-35``)
     - Binding
   * - ``pix_*``
     - 3.7 ns in, 0 ns for hold
     - Setup has no pixel path among the worst paths reported, and the whole design meets setup by 0.338 ns.
       Hold 0.099 ns at the fast corner (``pix3_data[5]`` into ``u_stripe3/u_control_vote/pin_data[5]``), the
       least of any pixel input.
     - budget for setup, flat run for hold
   * - ``lane_*``, ``cfg_*``, ``halo_*``
     - 4.5 ns in and out, 0 ns for hold
     - Between stripes, setup 2.872 ns and more (configuration request into ``u_stripe2``) and hold 0.320 ns and
       more (far controls of ``u_stripe0`` into ``u_stripe1``). Between a stripe and a region, setup 0.428 ns
       (lane 3 of ``u_stripe3`` into ``u_fifo0``) and hold 0.184 ns (configuration request from ``cfg_master``
       into ``u_stripe0``).
     - budget for setup, flat run for hold
   * - ``scan_in``, ``scan_out``
     - 4.5 ns in and out in both modes
     - No figure of their own. In shift mode setup is met by 3.621 ns over the whole design, and no path at a
       scan port of the chip is among the 20 worst of ``scan_clk`` at the slow corner, which meet setup by
       27.137 ns and more. Hold is met by 0.079 ns in both modes.
     - budget
   * - ``rst_n``
     - 2.0 ns from the pin to the release flops
     - Setup 5.037 ns (``u_stripe3``) to 6.084 ns (``u_stripe0``) from the synchroniser to the release flops, hold
       0.197 ns and more.
     - budget

At the pixel inputs the hold budget and the flat run count from different registers. The stripe counts 0 ns from its
own mean clock arrival, but the chip's 0 ns counts from the register nearest the mean clock arrival of the whole
design. A stripe input register that is clocked later than that register therefore has less hold slack in the flat run
than in the stripe's own run. The flat run reports the 20 worst hold paths of ``core_clk`` in func mode at each
corner. At the fast corner four of them are pixel inputs of ``u_stripe3``, the stripe whose ``clk`` pin the clock
reaches last, and the worst of them, ``pix3_data[5]`` into ``u_control_vote/pin_data[5]``, holds by 0.099 ns. At
the slow corner none of them is a pixel path, and the last of them holds by 0.272 ns. The link budgets leave the skew
between neighbours out of hold, since both sides count 0 ns from their own clocks, so there the flat run binds. It
meets hold between stripes by 0.320 ns and more, because the sending register's clock-to-output delay and the
receiving stripe's input buffers outlast the skew between neighbours.

Clock
~~~~~

The chip allows 5.1 ns of insertion delay and 0.7 ns of skew over every register of both levels. The stripe's share
is counted from its ``clk`` pin (Metal2, on the bottom edge at x = 1080.96 um, the same place in every instance). The
top's tree has to reach the farthest stripe pin, about 5.4 mm along the bottom channel from the clock entry, and the
stripe's tree has to reach 5,986 registers around three SRAMs in a 1.37 mm square behind its pin. The skew over both
levels is at most the spread of the four pin arrivals plus the spread inside a stripe, with the regions' registers
inside that window. The stripe's tree gets the larger part, because the top's branches end at the same place in
every stripe and can be balanced closely.

.. list-table::
   :header-rows: 1

   * - Budget
     - Top, ``clk`` to each stripe's ``clk`` pin
     - Stripe, ``clk`` pin to its registers
     - Flat run (``stripe-29`` with ``top-35``), slow corner
   * - Insertion delay
     - at most 2.5 ns
     - at most 2.6 ns
     - pins 2.066 to 2.151 ns, inside a stripe 2.025 to 2.380 ns, 4.530 ns in all
   * - Skew
     - pins within 0.1 ns of each other
     - at most 0.6 ns
     - pins 0.085 ns apart, 0.354 ns inside a stripe, 0.439 ns in all (0.295 ns at the fast corner)

Both shares of the insertion delay hold. The latest registers of each stripe are clocked 2.380 ns after their
stripe's ``clk`` pin, 0.220 ns inside the stripe's share. The flat insertion delay of 4.530 ns meets the chip's
5.1 ns with 0.570 ns to spare. Both skew budgets hold at the slow corner. At the fast corner the pins lie 0.118 ns
apart (0.898 to 1.016 ns), 0.018 ns over the top's share, and the registers inside a stripe spread over 0.177 ns.

The budgets also assume that the regions' registers lie inside the stripes' window, and they do at both corners. At
the slow corner the east region's registers lie between 4.288 and 4.479 ns and the west region's between 4.296 and
4.333 ns (1.938 to 2.057 ns and 1.780 to 1.801 ns at the fast corner). The earliest register is
``u_stripe0/u_cfg_station/cfg_e_req_wdata[29]`` at both corners (4.092 ns and 1.769 ns). At the slow corner the
latest is ``u_stripe1/u_line_buffer/g_position[37].valid_q`` (4.530 ns), so the flat skew of 0.439 ns is the
stripe's own spread of 0.354 ns plus the 0.085 ns by which the clock reaches the pin of ``u_stripe1`` after that of
``u_stripe0``. At the fast corner the latest is ``u_stripe3/u_pixel_correct/corrected_data[9]`` (2.064 ns), and the
flat skew of 0.295 ns is the spread of 0.177 ns plus the 0.118 ns between the pins of ``u_stripe0`` and
``u_stripe3``. The chip's 0.7 ns is measured flat and holds with 0.261 ns to spare at the slow corner and 0.405 ns
at the fast corner. The top's share of the pin spread is therefore the tightest clock budget in this run, and its
small miss at the fast corner leaves the chip's limits met.

The stripe's own sign-off run (``stripe-29``), counted from its own ``clk`` port, measures a skew of 0.355 ns and a
mean clock arrival of 2.553 ns at the slow corner. It also holds its port registers within 0.5 ns of that mean
(0.282 ns at most, ``u_cfg_station/cfg_e_req_wdata[29]``), which the port budgets above rely on.

IR drop
~~~~~~~

The chip allows a static drop of 3% on each rail. A stripe's drop adds to the top's at the TopMetal1 pins where the
top feeds it, so each level gets 1.5%, which is 18 mV at the 1.2 V of the typical corner at which sign-off analyses
the drop.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - VDD
     - VSS
   * - stripe, fed at the crossings of the top's TopMetal2 straps
     - ``stripe-29``
     - 1.61 mV (0.134%)
     - 1.21 mV (0.101%)
   * - top, each stripe drawing 51.77 mW
     - ``top-35``
     - 6.99 mV (0.583%)
     - 7.35 mV (0.612%)

Both shares hold. Added rail by rail, the two levels drop at most 0.72% on VDD and 0.71% on VSS. No analysis of both
levels together exists, so each level's share binds on its own. The top's analysis counts each stripe's current at
one node in the middle of the instance, where its worst drop lies (in ``u_stripe2``), so its figure is an upper
bound. Both figures rest on the power of the workload run at the typical corner and are estimates.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The chip asks for a starting utilization of 52% in each partition and channels of at most 30 um. The first
floorplan estimate was a stripe about 1.15 mm square (1.33 mm2), with 300,000 um2 of standard cells including
scan, in a die about 5.7 mm by 1.2 mm, 4.8 to 1. ``make check-utilization`` measures the floorplan of run
``stripe-29`` in each of its four positions in run ``top-35``, and the stripe's sign-off run measures the final
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run
   * - Starting utilization of each stripe
     - 52%
     - 52.87% in all four instances (cells 571,939 um2 and SRAMs 393,385 um2 in a core of 1,825,900 um2)
   * - Channels between stripes
     - 30 um
     - 20.16 um
   * - Channels from the west region to ``u_stripe0`` and from ``u_stripe3`` to the east region
     - 30 um
     - 15.36 um and 10.08 um
   * - Utilization of the stripe at sign-off
     -
     - 59.1% (cells 685,234 um2 and SRAMs 393,385 um2)

The 52% starting utilization is not met. The outline is sized for 52.9% to keep the stripe within its die-area goal
(see Floorplan), so ``make check-utilization`` fails at 52.87%. Placement, the clock tree, repair and the ECO passes
take the cells from 571,939 um2 to 685,234 um2. The four stripes and their three channels take 5,534.40 um of the
die's width. Because the cells needed about 572,000 um2 against the estimate's 300,000 um2, the stripe (1368.48 um
by 1368.36 um) came out 19% wider and higher than that estimate, and the die is less elongated. Most of that
growth is flip-flops, because the line buffer holds about five rows and the kit has no D flip-flop without a reset
pin.

From run ``stripe-19`` on, the stripe's floorplan leaves two strips of the core without rows, for the wires that
leave the gap between the two maps: 80 um along the gap's floor (834.48 um long) and 40 um down the offset map's
east end (211.34 um long), 75,200 um2 in all, 4.1% of the core. The outline is unchanged, and placement aims at a
density of 0.50 in the rows that remain.

Verification
------------

The Python reference model in ``model/`` follows this specification and writes the stimulus and expected beats of
every test into ``tests/cases``. The self-checking testbench in ``tb/`` compares the design against them, at the
top level, with every stripe tested where it stands. Its workload run offers more events than the output can take,
holds ``evt_ready`` high and prints the sustained output rate, which must be 1.0 event per cycle.
Seven of its twelve runs start from random or all-ones register values, so that a flop that reset does not clear
shows up in RTL simulation too.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``f2c2b50``. A later change to ``rtl/`` needs a reason from a report, a review row or
a failing test, and the commit that makes it names that reason.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``cfg_station`` registers its local response once before the westward response register, so a local
       access answers one cycle later.
     - Sign-off setup report of run stripe-13: -3.108 ns at the slow corner from ``read_from_table`` to
       ``cfg_w_rsp_rdata``, a path that gathers the maps' and the table's read words and crosses the stripe twice.
   * - ``event_fifo``'s head stage takes a word past the SRAM whenever no stored word waits for its read, with its
       slot count kept as a thermometer and the SRAM write decision and word count found ahead of the pop (commit
       ``38cf418``, release 1.2's change).
     - Failing test: with one stripe idle and the other three saturated, the workload run of the idle-stripe case
       lost 16 output cycles (``FIGURE idle_stripe_lost_cycles 16``), against the output guarantee of one event per
       cycle (Merger); the change brings the figure to 0.
   * - ``stripe_input`` follows the stream again after a stray or missing pixel control: a frame start opens row 0
       only outside a frame or inside row 127, a row start within rows 0 to 126 opens the next row even while a row
       is open, and a beat outside a row of an open frame opens the next row (commit ``38cf418``).
     - Failing tests of the stray case on one stripe: a stray ``frame_start`` moved that stripe's frame tag for
       good, and a stray ``row_start``, a beat lost from a row or a lost ``row_start`` left the frame open until
       the next frame started.
   * - Each stripe follows the pixel controls that two of three stripes agree on (``control_vote``, with the
       controls passed on over ``halo_link``); the pixel data, ``CTRL`` and ``THRESHOLD`` are delayed to match, which
       adds 5 edges to the pixel path (commit ``a2a9a1c``).
     - Failing tests of the stray case: a stray or lost pixel control on one stripe still left that stripe out of
       step with the others, so that its frame ended late or the frames after it were not exact (seven single-stripe
       cases and the stricter beat lost from row 127, each failing on the RTL before the change).
