Top east region and its FIFO column
===================================

The four FIFO SRAMs (702.83 x 136.97 um) stand in one column of two facing pairs in the east region. In the first
top floorplan the column stood at the region's west side, next to stripe 3, with the 150 um routing strip east of
it. The event lanes leave stripe 3 at mid-height, which is where the column stands, and the SRAMs block Metal1 to
Metal4 across their whole height. Global routing of that top (stripe views from the stripe's clock tree,
``-clock Metal4-Metal5``) was stopped at its 25th extra iteration with the overflow growing::

    congestion-5.rpt   2,482 cells over capacity, overflow 2,940, 2,382 of them at capacity 0
    congestion-25.rpt  3,291 cells over capacity, overflow 3,787, 3,162 of them at capacity 0

The cells at capacity 0 lay over the FIFOs (x = 5,600 to 6,300 um, y = 200 to 700 um), on lane words, the
configuration request and response and ``u_lane_align`` stages.

The column now stands at the east edge of the region (``flow/scripts/top_floorplan.py``), so the lanes from
stripe 3 enter the routing strip directly, and the event pins on the east edge meet the 30 um gap between the
pairs. The SRAM shadow step moves a cell past the end of an SRAM that has more core beyond it, which for this
column is its west end. Placement then met timing again (+0.02 ns), and global routing on the same views left:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Where
   * - column at the west side
     - 3,787 (stopped at iteration 25)
     - lanes and configuration bus over the FIFOs
   * - column at the east edge, clocks on Metal4 and Metal5
     - 124
     - clock branches of the east tree and a few FIFO input nets over the first pair

The rest of the overflow came from clock branches of the east region's tree, which crossed the first FIFO pair
upright on Metal4 to reach the head stages in the band between the SRAMs. With clock nets allowed on Metal3 to
Metal5, so that a branch can enter the band from the strip on Metal3, 100 remained::

    Metal3          246733         51254           20.77%             2 /  0 / 18
    Metal4          334603         33651           10.06%             0 /  1 / 18
    Metal5          422188         36250            8.59%             2 /  0 / 64
    Total          1139443        148036           12.99%             4 /  1 / 100

All of it lay at the west mouth of the first pair's band (x = 5,800 to 6,000 um, y = 400 to 600 um), where both
SRAMs' pins, their head stages and the east tree's branches meet in 60 um. The bands are now 90 um and the gap
between the pairs 50 um, which still leaves the column less than 800 um of the core's 1,421 um height.

Crossings that remained
-----------------------

Global routing of the re-placed top (bands of 90 um, stripe views from the stripe's clock tree) still overflowed
round the FIFOs, at 100 to 700 cells, and each run showed the same kind of net running upright across a FIFO at
capacity 0:

* a FIFO's read data to a register below it, such as ``u_fifo0/read_data[9]`` from ``B_DOUT[9]`` at y = 465.7 um
  to ``read_word[9]`` at y = 258.7 um. The shadow step had skipped these nets, because an SRAM's pins stand
  0.13 um inside its edge. It now counts them as beyond the edge, and puts a moved cell at the corner on the pins'
  side, so that the net reaches the pins from the band.
* scan connections. The east region's chains ran up and down 30 um columns, across all four FIFOs. They now run
  along 30 um rows, east in one and west in the next (``flow/scripts/scan_stitch.tcl``).
* nets between the bands and the routing strip, for example ``u_fifo2/read_pointer[7]`` from the strip above
  FIFO3 to a buffer in the band under it. Their detour through the strip existed inside their own box, but the
  strip was crowded at the bands' mouths, and the router took the overflow over the SRAM instead. The strip is now
  250 um wide, and the die 100 um longer (6,675 um).

With all of these, global routing on the top still ended with overflow at the mouth of the second pair's band
(451 at iteration 15, FIFO2 and FIFO3 nets). The top now routes globally with ``-allow_congestion`` and detailed
routing stops at its tenth iteration, so that a routed top exists for sign-off to list every class of violation.
The top of these runs was synthesised at 17:20, from the RTL with the FIFO and merger timing fixes but before the
status block registered its request, so its netlist lacks that change. The east region needs another arrangement, for example with the head stages and the logic that reads the FIFOs in
the strip instead of the bands.

In ``top-14`` the first global route kept 687 of overflow, as allowed, but the antenna repair that follows reroutes
its nets incrementally, and that route stopped the step::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So the top has no routed database yet, and allowing the overflow does not get round the east region.

One FIFO to a band
------------------

Every run above put two SRAMs' pins behind one mouth. The column now holds the four FIFOs all R0, pins down, each
above a band of its own of about 211 um (``flow/scripts/top_floorplan.py``). The nets that leave each band through
its west mouth were counted at 87, 393, 360 and 150 in ``top-15``, against about 700 horizontal tracks on Metal3
and Metal5 after the adjustments, so the fullest mouth is at 58%.

``top-15`` (stripe views from the stripe's clock tree of the previous session) routed globally with no overflow
after six extra iterations::

    Metal2          149039         29534           19.82%             0 /  0 /  0
    Metal3          269385         54278           20.15%             0 /  0 /  0
    Metal4          366487         24617            6.72%             0 /  0 /  0
    Metal5          462173         23848            5.16%             0 /  0 /  0

Its placement still put 885 cells of ``u_fifo0`` in the band above that FIFO, on the side without pins, and 52
nets then went round the 703 um macro. ``u_fifo0/read_issue`` ran 414 um round it and missed setup by 0.38 ns.
The event pins at mid-height met the end of FIFO1 and split the output stage round it.

A placement region for each band made global placement stall at an overflow of 0.8 after 4,000 iterations, so
``top-16`` moves each FIFO's cells that the placer left in another FIFO's band into the band under their own SRAM
after global placement (``flow/gundi_ecp/global_place.tcl``, 1,064 cells moved), and centres the event pins on the
band between FIFO1 and FIFO2. Global routing again ended with no overflow::

    Metal2          149039         28392           19.05%             0 /  0 /  0
    Metal3          269385         50821           18.87%             0 /  0 /  0
    Metal4          366487         28888            7.88%             0 /  0 /  0
    Metal5          462173         19813            4.29%             0 /  0 /  0

The flow's own worst setup figure at global routing, -0.87 ns, is a scan path from ``scan_in[7]`` to an
``axi_clk`` register, which exists only with ``scan_en`` free as the flow leaves it, and is timed against a
capture clock that carries the fast corner's latency. Both corners are loaded in one session there, and the
generated ``axi_clk`` mixes them: the flow also reports removal misses of 2.63 ns from ``u_axi_reset_sync`` that a
single corner does not show. The hold repair after the tree therefore leaves out the crossings between the two
clocks (``flow/gundi_ecp/post_cts.tcl``), and sign-off times each corner alone.

.. image:: pictures/gundi_ecp_global_route.png
