Routed top and its first sign-off
=================================

The top of this record was built in one work folder with the routed stripe (run ``top-17``, 4 threads). It was
synthesised and placed against the stripe views of the previous session, which were written from the stripe's
clock tree, and it was not placed again on the routed stripe's views. Its clock spine was therefore balanced to the
stripe latency of those views (stripes at 1.64 to 1.75 ns, target 4.29 ns at the slow corner). Its GDS merges the
routed stripe's GDS.

Routing
-------

Global routing ended with no overflow, as in ``top-16``. Detailed routing reached no violation at its eighth
iteration (729, 531, 40, 12, 12, ..., 0), and the antenna repair after it left no violation. The layout has
922,609 um of signal wire (Metal2 218,762 um, Metal3 365,123 um, Metal4 201,777 um, Metal5 136,947 um) and
94,268 vias.

First sign-off, before the ECO
------------------------------

``signoff run signoff/gundi_ecp.toml`` was run on that database without ``drc`` and ``lvs`` (no top GDS existed
yet) and without the checks that CI runs (out folder ``gundi_ecp.pre``). Placement, macros, grid, routing (no router
marker, no open or short), antenna, crossings, corners, parasitics, sdc, constrained and exceptions passed.
``power`` and ``ir`` did not run, because the stripe's GDS did not exist yet. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Where
   * - slack, setup (func, slow)
     - -1.167 ns, 35 endpoints
     - ``u_fifo0/queue_word[0][*]`` to ``queue_word[2][*]``
   * - slack, hold (slow, typical, fast)
     - -0.194 ns, 4 to 5 endpoints in func
     - ``u_fifo3/read_pointer[5]`` to the SRAM's ``B_ADDR[5]``
   * - electrical, capacitance
     - 352.5 fF (limit 300), and 87.2 fF on an SRAM output (limit 64)
     - ``u_fifo0/queue_word[0][19]``, ``u_fifo0/u_sram/u_macro/B_DOUT[28]``
   * - clocks, slew (typical)
     - 168 ps (limit 150), 2 pins
     - ``u_fifo0/read_pointer[0]``
   * - gatesim, synthesised netlist
     - fails from one of three random starts in all 11 bench runs
     - a spurious event at row 0, column 97 in the first frame
   * - structure
     - two constant AXI response bits and four unread address bits
     - now listed under ``[[allow]]`` with their reason
   * - equiv, rtl
     - the first stripe's ``scan_in`` pins differ from the synthesised netlist
     - now listed under ``[[inserted]]``

The FIFO misses all sit in ``u_fifo0``, whose head stage the band step of ``top-16`` moved into the band under the
lowest SRAM, far from the merger in the routing strip. Clock arrival at the slow corner was 4.50 ns (core_clk) and
4.51 ns (axi_clk), with a skew of 0.516 ns over the top's own registers.

The timing ECO
--------------

``flow/scripts/eco.tcl`` then ran on the routed database with sign-off's parasitics of the slow and fast corners.
With both corners loaded it read setup at -1.17 ns. It inserted 9 buffers for slew and capacitance, repaired 42
setup endpoints and 15 hold endpoints (14 hold buffers), and routed 98 nets again, which ended with no router
violation and no antenna violation.

Sign-off after the ECO, and what it showed
------------------------------------------

``signoff run signoff/gundi_ecp.toml`` then ran on the ECO's database with the routed stripe's views and GDS, without
``drc``, ``lvs`` and the mutants (out folder ``gundi_ecp``). It showed that the top does not match the routed
stripe: the stripe of this session is 1366.56 um wide, 0.96 um wider than the abstract that the top was placed and
routed against, and ``macros`` found 360 differences between the two LEFs (size and obstructions). With the routed
stripe's views, setup was -1.288 ns on 106 endpoints (the ``u_fifo0`` head queue again) and hold -0.420 ns on 63
endpoints from ``u_stripe3`` lane outputs into ``u_fifo0``, because the tree had been balanced to the older stripe
latency. The ``equiv`` and ``rtl`` checks did not run, because an ``[[inserted]]`` entry for the stripes' scan pins
named no port; that entry has been taken out again. The top must be built again from synthesis on the routed
stripe's views, which ``make signoff`` does in that order.

The project's scan check flushed all eight chains of both levels on the final netlists of this session (715 or 716
flops a stripe, 3,121 to 3,127 through the top).

.. image:: pictures/gundi_ecp_routed.png

Flat timing
-----------

``make flat-timing`` timed both routed levels of this session flat, each stripe from its own netlist and extracted
parasitics. Setup at the slow corner was -0.921 ns inside every stripe's configuration station (the same read mux
as the stripe's own sign-off), hold at the fast corner -0.199 ns from stripe 3's lane outputs into ``u_fifo0``, and
the long buses kept 3.29 to 6.35 ns of setup slack on each hop. The top of this run was built on the previous
stripe abstract, so these figures are to be taken again after its rebuild.
