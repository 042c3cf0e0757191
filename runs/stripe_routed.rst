Stripe to detailed routing
==========================

The stripe on the RTL with the ``peak_queue`` head register was built from synthesis (netlist of 17:00, which is
older than the change to ``centroid.sv`` that keeps the table out of x and y when it is disabled, so the routed
stripe of this run lacks that change) with the floorplan of a
160 um correction gap and no fence, the SRAM shadow step after detailed placement (179 cells moved) and before global
routing (58 cells), and a Metal3 adjustment of 0.10. Placement met timing (-0.00 ns) and the tree met setup and hold
after its repair (+0.006 ns setup, +0.051 ns hold in the flow's own timing).

Global routing converged with no overflow::

    Metal2          131580         70355           53.47%             0 /  0 /  0
    Metal3          419723        190569           45.40%             0 /  0 /  0
    Metal4          326199         68288           20.93%             0 /  0 /  0
    Total           877502        329212           37.52%             0 /  0 /  0

With the flow's incremental repair after global routing (``stripe-6``), setup went from -0.968 ns on
``u_cfg_station/staging[5]`` to +0.011 ns, but the hold pass that follows stayed at -0.273 ns on
``u_line_buffer/g_halo_tap[1].west_q[10]`` (a scan input) for over 17 minutes and was stopped. The run that was
taken on (``stripe-7``) left that repair out (``SKIP_INCREMENTAL_REPAIR = 1``). Its global-route timing then read::

    tns max -163.37
    wns max -6.71
    u_cfg_station/read_from_table -> u_cfg_station/cfg_w_rsp_rdata[13]
      u_cfg_station/_0985_/Y (sg13g2_inv_1)     0.42 pF   2.70 ns slew
      u_cfg_station/_0999_/Y (sg13g2_nand3_1)   0.35 pF   5.11 ns slew

The second shadow step moves cells after the tree has been built, and without the incremental repair nothing
buffered the nets that the moves had stretched across the stripe. The global routing hook now runs
``repair_design`` right after the shadow step. That change came after ``stripe-7`` had reached detailed routing,
so the routed stripe of this run does not have it, and its setup figures are those of unbuffered long nets, not of
the design.

Detailed routing started with 15,787 violations after the initial route, and had 6,570 after its first pass and
4,001 after its second. To have a routed database, GDS and views within the session, that run was stopped and
detailed routing was run again from the same global routes with ``DETAILED_ROUTE_END_ITERATION=3`` given on the
command line. The committed flow keeps the default of 64 passes, so the database of this run carries the router's
markers of a cut route, not the result of the flow.

The cut route ended with 421 violations after its fourth pass (15,787, 4,001, 3,357, 421). The flow's antenna
repair after detailed routing then found 72 violations and could not place its diodes::

    [INFO GRT-0012] Found 72 antenna violations.
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [INFO DPL-0034] Detailed placement failed on the following 80 instances:

The fill cells had been placed ahead of detailed routing (``PRE_DETAIL_ROUTE_TCL``), which left no free site for the
diodes, so the step failed and wrote no routed database. Fill is placed after routing again (the flow's
``5_3_fillcell``), and the run has to be repeated from global routing with ``repair_design`` in the hook. This
session therefore ends without a routed stripe, GDS or hand-off views, and without sign-off at either level.
