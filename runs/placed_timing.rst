First placement of both levels
==============================

Both levels were taken through placement with ``make stripe-place`` and ``make top-place`` (8 and 4 threads) on
the floorplans that ``flow/scripts/stripe_floorplan.py`` and ``top_floorplan.py`` derive from the synthesised
netlists, at P = 2, with scan flops in and the chains stitched. Timing is the flow's own at the slow corner with
placement parasitics, 5% derates, 250 ps setup uncertainty and ideal clocks, read with the committed ``func.sdc``.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Setup WNS
     - TNS
   * - ecp_stripe
     - 1366.56 x 1368.36
     - 52.0% at the floorplan, 53.5% placed
     - +0.119 ns
     - 0
   * - gundi_ecp
     - 6579.36 x 1436.40
     - 
     - +0.041 ns
     - 0

Both are within the 5% of the period (0.42 ns) that the trial netlist allows. The worst paths were:

* Stripe: ``u_peak_queue/head[2]`` through the 16:1 head multiplexer to ``u_centroid/first_rest_x[11]``, 35 levels.
* Top: ``u_event_merger/frame_advance`` to ``u_event_output`` and every FIFO's ``queue_word``, a one-cycle loop of
  22 to 24 levels that measured -0.22 to -2.2 ns before setup repair at placement.

The RTL was changed for both while it was cheap (commit 665bbf7): the queue head is held in a prefetch register,
and the merger registers its released beat and the FIFOs' lead and empty flags. The stripe then placed at +0.01 ns
and the top at +0.02 ns (runs ``stripe-4`` and ``top-4`` of the run table). Flat timing of both levels on the
clock-tree databases then found the configuration request into the status block at -0.09 ns, which the status
block's input register (commit c3d3a50) removes.

The placed pictures are ``runs/pictures/ecp_stripe_placed.png`` and ``runs/pictures/gundi_ecp_placed.png``.
