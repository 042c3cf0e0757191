Top clock tree
==============

The top's clock has three kinds of sinks: about 1,900 flops in the west and east regions, eight clock pins of the
FIFO SRAMs, and the ``clk`` pins of the four stripes, behind each of which the stripe's own tree adds its
insertion delay. The stripe's slow view gives that delay as its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (2.12 and 2.57 ns from the stripe's clock tree database). Registers of both levels
meet only if each stripe's pin is reached that much earlier than the top's own flops.

Stock tree
----------

The stock tree builder (``clock_tree_synthesis`` with clusters of 8 and buffers every 100 um) put the stripes and
SRAMs on a macro tree of 13 sinks and the flops on an H-tree 25 to 26 buffers deep, and then balanced the two with
92 delay buffers in a chain at the root. On the placed top (stripe views from the stripe's clock tree) the
latency report read::

    Clock core_clk
       3.92         network latency u_fifo1/read_done$_DFF_PN0_/CLK
              13.59 network latency u_stripe0/clk
       0.00    2.57 internal clock latency
                   12.24 skew

Repair after the tree stalled at a setup slack of -6.49 ns, and hold read -7.99 ns.

Spine
-----

``flow/gundi_ecp/clock_spine.tcl`` (the top's ``PRE_CTS_TCL``) builds the structure that the plan describes: a
chain of ``sg13g2_buf_16`` along the middle of the bottom channel, from the ``clk`` pin at the bottom-left corner to
the east region, with a node 1 mm apart and one straight below each stripe's ``clk`` pin. Taps hang off it:
one ``sg13g2_buf_8`` for each stripe, driving only its pin, and one each for the west region, the east region and
the FIFO SRAMs. The tree builder then builds trees only below the three region taps and the AXI clock gate
(``-clk_nets``), so the spine is left as drawn. The SRAMs have a tap of their own because the tree builder had
put them on a short macro branch 1.3 ns ahead of the east flops.

``flow/gundi_ecp/clock_balance.tcl`` (run before repair in ``POST_CTS_TCL``) times the tree at the slow corner,
with clock wires estimated as Metal5, where global routing keeps them. It delays the nearer stripes to the
farthest one and every region to the farthest stripe's arrival plus the mean of the stripe's two clock-path arcs,
with chains of ``sg13g2_buf_2`` in front of the taps. The first round fills four fifths of each gap at a guessed
buffer delay, and later rounds measure a chain buffer where it stands. On the same placed top:

.. list-table::
   :header-rows: 1

   * - Round
     - Stripe pins 0 to 3 (ns)
     - Target (ns)
     - West (ns)
     - East (ns)
     - SRAMs (ns)
   * - before
     - 0.729, 1.028, 1.330, 1.759
     - 4.103
     - 1.007
     - 3.010
     - 2.100
   * - 1
     - 1.455, 1.546, 1.644, 1.747
     - 4.092
     - 3.399
     - 3.811
     - 3.705
   * - 2
     - 1.657, 1.648, 1.644, 1.748
     - 4.092
     - 4.025
     - 4.039
     - 4.037

The stripes' registers then lie between 3.77 and 4.32 ns and the top's at about 4.03 ns, all within the 5.1 ns
limit. The spread inside a stripe (0.45 ns) is the larger part of the skew that is left. The nearer stripes stay
one chain buffer (0.1 ns) short of the farthest.

Note that hold repair in the flow also mends misses on the AXI clock that sign-off does not see. The flow times
both corners in one session, and the AXI clock then takes its slow latency up to the divider at the fast corner
as well.

Views and the target
--------------------

The balance target comes straight from the stripe's slow view, so the top must be rebalanced whenever the views
change. The views written by ``make stripe-views`` leave ``clk`` undriven (``FLOW_VIEWS`` in the stripe's SDC),
because ``write_timing_model`` counts the port's driving cell into every arc, while the top drives the pin with its
own tap. On the stripe's clock-tree database of ``stripe-8`` the two ways gave:

.. list-table::
   :header-rows: 1

   * - View
     - clk capacitance (pF)
     - Clock tree path, min to max (ns)
   * - clock-tree view with ``sg13g2_buf_4`` on clk (``stripe-views-cts``, database of ``stripe-4``)
     - 0.194
     - 2.05 to 3.03
   * - hand-off view, clk undriven (``write_views.tcl``, database of ``stripe-8``)
     - 0.033
     - 1.26 to 1.61

The top of this session was balanced on the first kind (target 4.29 ns), so its stripes' registers would come
about 0.9 ns early against its own. It has to be rebuilt from the tree on the routed stripe's hand-off views.
