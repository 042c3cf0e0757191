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

Routed stripe
-------------

The stripe was then built again from synthesis on the current RTL (runs ``stripe-9`` to ``stripe-12``, 8 threads).
Three changes brought it through global routing:

* The second SRAM shadow step, after the tree, leaves registers where they are and moves only the other cells, so
  that no clock net is stretched. It reported one net (``u_line_buffer/net11259``, seven registers) that it left
  across a map.
* A Metal3 adjustment of 0.06. At 0.10 one gcell beside the configuration station kept an overflow of 1
  (``stripe-9``). Allowing that overflow did not help, because the flow's parasitics estimate after the antenna
  repair then stopped with EST-0005 (``stripe-10``).
* The flow's repair on the global routes again. Without it (``stripe-11``) setup at global routing was -4.38 ns, on
  unit-drive cells that drove nets stretched round a map (``u_cfg_station/_0813_``, 4.47 ns). With it
  (``stripe-12``) setup was -0.783 ns on two endpoints and the hold repair ended with every endpoint met
  (411 buffers), where in ``stripe-6`` it had stalled on a moved register::

    final |       1 |     411 |            0 |    +0.6% |   0.050 |   0.000 | u_peak_queue/entry[39]$_DFF_P_/SCD

Global routing ended with no overflow (Metal2 53.5%, Metal3 46.5%, Metal4 21.4%). The flow's own report put
setup at -1.37 ns (TNS -5.10 ns) on the configuration response read mux, where ``u_cfg_station/_1082_``
(``a21oi_1``) drives 0.34 pF.

Detailed routing went from 15,944 violations after the initial route to 75 after the eighth iteration, and stayed
at 75 in the ninth and tenth. The markers lie in three places: the Metal3 pins on the stripe's east edge (spacing
at the pin, one net each), a corner of the configuration station at x = 820 to 833 um, y = 1015 to 1040 um, and
the clock gates of the candidate queue at x = 1164 to 1182 um. Detailed routing therefore stops after ten
iterations (``DETAILED_ROUTE_END_ITERATION``). The flow's antenna repair after detailed routing then inserted 90
diodes for 81 violations, and each of its rounds routes again for up to ten iterations.

The run ended with 190 markers in the router's own count after the third antenna round and no antenna violation.
Its GDS and its views (LEF, and Liberty written one corner to a session) were written from that database. The
timing ECO stage (``flow/scripts/eco.tcl``) started on it with sign-off's parasitics, which read setup at -1.71 ns
and hold at -0.04 ns, but it was stopped, so that the stripe could get a whole sign-off run in this session. The
stripe of this run is therefore the routed database before the ECO stage.

Sign-off
--------

``signoff run signoff/ecp_stripe.toml --record`` (out folder ``ecp_stripe``, 6 threads) ran every check. Passed:
lock, design, size, bench, coverage, gatesim (final and synthesised netlists, random and all-ones starts), equiv,
structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, constrained, sdc and
exceptions. Several of these were reported failed only because ``signoff/pending`` still held their rows from the
previous session, which have since been removed. The static drop with the stripe fed at the top's TopMetal2
crossings (648 feed points) was 1.36 mV, 0.11% against 1.5%. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Where
   * - routing
     - 17 markers (spacing on Metal2 and Metal3) and 1 short on Metal2
     - 11 east-edge pins, the clock gates of ``u_peak_queue``, ``u_cfg_station``
   * - slack, setup (func, slow)
     - -1.708 ns on 26 endpoints, output setup -0.125 ns
     - ``u_cfg_station/read_from_table`` to ``cfg_w_rsp_rdata``
   * - slack, hold
     - -0.044 ns on 6 endpoints (fast)
     - ``u_cfg_station/staging[24]`` to the table SRAM's ``A_DIN[24]``
   * - electrical
     - slew 4.60 ns (limit 2.507) on 97 pins, capacitance 455 fF (limit 300) on 36 pins, fanout 16 (limit 8) on one
       clock buffer
     - ``u_cfg_station`` nets round the SRAMs, ``clkbuf_0`` of the ``u_pixel_correct`` hold clock gate
   * - clocks, slew (typical)
     - 411 ps (limit 150) on one pin
     - ``u_pixel_correct/difference_last``, behind that clock buffer

rtl passed (4 of 18,367 compare points rest on random cycles). lvs found one short, the router's short between two queue clock nets. The stripe's own mutant set missed its bars (23 of 30, 13 of 20 in control logic). drc had not finished when this record was written; its back-end deck had reported 12 Metal3 and 1 Metal2 spacing markers.

.. image:: pictures/ecp_stripe_routed.png
