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
