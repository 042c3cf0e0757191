Top: the ECO one mode and one corner a session
==============================================

Run ``top-21`` ended with hold misses at sign-off's slow corner on the AXI slave's inputs: -0.184 ns in shift mode
(``s_axi_wstrb[3]`` to ``u_axi_slave/request_strb[3]``, 72 endpoints), -0.132 ns in func mode (``scan_in[2]`` to
the SCD pin of ``u_axi_slave/s_axi_rdata[11]``, 5 endpoints) and -0.015 ns in shift mode at the typical corner.

Cause
-----

The slave's registers are clocked through the AXI clock gate and its own tree, 0.61 ns after the register that
sign-off's ``at_mean_arrival`` picks as the reference of the port budgets (``u_fifo1/lead_count[10]`` at 3.822 ns,
against 4.435 ns at ``u_axi_slave/request_strb[3]``). The input paths (port, input buffer, one multiplexer) take
0.23 ns, which is less than that offset plus the hold time. The ECO stage could not see these paths:

* it timed func mode only, so the shift-mode budgets were never in its session;
* it loaded both corners in one session, where the generated clock ``axi_clk`` takes the slow corner's latency at
  the fast corner too. Its report read -2.29 ns of hold before the repair and -2.41 ns after it, so hold repair had
  to leave the crossings between ``core_clk`` and ``axi_clk`` out.

Fix
---

The top's ECO now runs four sessions, each on sign-off's extraction of the database that the one before it wrote
(``TOP_ECO_PASSES`` in the ``Makefile``): func mode at the slow corner (tap balance, slew, capacitance, setup and
hold), then hold alone in shift mode at the slow corner, func mode at the fast corner and shift mode at the fast
corner. With one corner loaded, the crossings are timed as sign-off times them and stay in hold repair. A hold pass
loads the database with no constraints before it reads the mode's file: reading shift mode's file over the flow's
func-mode file crashed the timer (signal 11 in ``enqueueRefPinInputDelays``) in the first trial.

Trial
-----

The four passes were run on copies of run ``top-21``'s routed database (before its ECO) and ``stripe-16``'s views,
4 threads, with the flow of the working tree on top of commit ``f3d2194``:

.. list-table::
   :header-rows: 1

   * - Pass
     - Worst hold before (ns)
     - Endpoints repaired
     - Hold buffers
     - Cells changed or moved
     - Worst hold after (ns)
   * - func, slow (with the tap balance)
     - -0.20
     - 12
     - 11
     - 44
     - +0.07
   * - shift, slow
     - -0.17
     - 73
     - 1
     - 77
     - +0.06
   * - func, fast
     - -0.01
     - 21
     - 9
     - 42
     - +0.05
   * - shift, fast
     - +0.04
     - 2
     - 1
     - 1
     - +0.05

Sign-off's layout and timing checks on the result (out folder ``gundi_ecp.layout`` of the trial's build): every
slack item passes. Setup +0.473 ns (func, slow); hold +0.015 ns (func, slow), +0.023 ns (shift, slow, now
``scan_in[7]`` to ``u_axi_slave/request_wdata[30]`` SCD), +0.046 ns and +0.046 ns at the typical corner, +0.038 ns
and +0.038 ns at the fast corner. Electrical, clocks, routing, corners, SDC, constrained and exceptions pass. The
four passes, with their extractions and finishing steps, took about 70 minutes at 4 threads.

The margin of the input hold stays small (+0.015 ns), since the repair aims at 0.05 ns in the flow's timing.
Whether the clock gate could be fed earlier, so that the slave's registers sit at the reference, was not tried.
