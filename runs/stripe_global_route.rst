Stripe global routing and the offset map
========================================

The stripe was first taken from its clock tree to global routing on the netlist from before the ``peak_queue``
head register (``make stripe-grt``, 8 threads, layer adjustments of 0.65 on Metal2 and 0.15 on Metal3 and Metal4).
Global routing stopped after its 30 extra iterations::

    Metal2          131282         67286           51.25%             0 /  1 / 27
    Metal4          325077         54403           16.74%             0 /  1 / 54
    Total           847883        296857           35.01%             1 /  2 / 82
    [ERROR GRT-0116] Global routing finished with congestion.

Usage was only 35%, so the overflow was local. The congestion report put 81 of the 82 overflowing cells in a
single column at x = 403 to 425 um, y = 850 to 1044 um, with a capacity of 0, which is the area of the offset map.
Three nets (``u_pixel_correct/_0157_``, ``_0158_`` and ``_0160_``) ran straight over the SRAM. Each joins a
``nand2`` in the correction gap above the map (y = 1076 um) to a ``corrected_data`` register that legalisation had
put just below the map (y = 830 um), because its loads in the line buffer lie in the band. The SRAM blocks
Metal1 to Metal4, the stripe routes no signal above Metal4, and the router does not search the 800 um detour round
the map's east end.

First fix
---------

After detailed placement, ``flow/scripts/sram_shadow.tcl`` finds every net whose pins lie within an SRAM's width on
both sides of it, and moves the cell on the side away from the SRAM's pins just past the SRAM's end. Rerun on the
new RTL (``peak_queue`` head register), it moved 168 cells and global routing converged with no overflow. Timing
at global routing was then far off:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - WNS (ns)
     - TNS (ns)
   * - old netlist, no fix
     - 82
     - not reached
     - not reached
   * - new netlist, cells moved out of the shadow
     - 0
     - -4.11
     - -6.76

The worst path ran from ``difference[4]`` through the gain multiplier to a moved ``corrected_data[9]``, with
2 ns of detour on its data, and the clock came late on the launching side: ``clknet_6_15_0_clk_regs`` carried
0.62 pF and reached its leaf buffer with a 1.89 ns slew, because one branch of the tree served flops on both
sides of the map. The correction logic had to stay in the gap.

Fence tried and dropped
-----------------------

The next run fenced ``u_pixel_correct`` into the gap between the maps and an exit column of 150 um east of them (an
inclusive region from the floorplan script), with the gap widened from 120 to 160 um, which costs no area because
the core height is set by the cell area. A first version that fenced the whole area above the offset map failed
legalisation (DPL-0036 on the 22 pixel input buffers, which may not enter a fence that is not theirs). With the gap
alone, placement met timing (+0.01 ns) and the tree was built, but global routing was stopped at its tenth extra
iteration with 24,556 of overflow, 3,626 cells of it at capacity 0 over the offset map::

    net:u_pixel_correct/net10775 (61 cells), net:map_rdata[38] (60), net:clknet_6_30_0_clk_regs (58),
    net:u_pixel_correct/difference_gain[13] (56)

Repair and hold buffers join no group, and legalisation keeps every cell outside a group out of its region, so each
buffer that the resizer put on a correction net was pushed out of the gap, mostly to the rows under the map. Running
the shadow step again before global routing moved 99 more cells and changed nothing. The fence was removed. The
160 um gap stayed, and the shadow step now runs twice, after detailed placement and again before global routing,
where it catches the buffers that repair and hold fixing have added since.
