Top on the stripe of run stripe-15
==================================

Run ``top-20`` built the top from synthesis with 8 threads against the hand-off views of run ``stripe-15``, on the
committed files of commit ``92bf090``, through routing, the ECO stage, GDS and views, and then ran sign-off and the
project's checks on both levels. Run ``top-19``, the same build on the views of ``stripe-14``, was in detailed
routing when its machine was replaced, and nothing of it was kept.

Synthesis gave 9,531 cells, the four stripes and the four FIFO SRAMs among them. The die is 6694.56 um x 1436.40 um
(9.62 mm2), 11.52 um wider than in run ``top-18`` because the stripe grew by 2.88 um.

Flow
----

Global routing ended with no overflow (9.6% of the routing resources used) at -0.49 ns of setup slack in the flow's
own timing (TNS -4.48 ns). Detailed routing took 9.7 minutes: 3,105, 566, 370, 6, 2, 2, 0 and 0 markers. The ECO
stage read sign-off's parasitics, trimmed 280 pins, and repaired 47 slew, 5 capacitance, 55 setup and 12 hold
violations with 48 changed cells. It routed 156 nets again (373 markers after the first pass, none after the last),
and its antenna round cleared the two antenna nets it found. The flow's final report read setup +0.47 ns with no
slew, capacitance or fanout violation. Its 212 hold violations are on the crossings between ``core_clk`` and
``axi_clk``, which the flow times with both corners in one session (a known weakness in the README).

Sign-off
--------

``signoff run signoff/gundi_ecp.toml`` was run as two runs beside each other: every check but ``drc`` with
``--record`` (out folder ``gundi_ecp``, 5 threads) and ``drc`` alone (out folder ``gundi_ecp.drc``, 6 threads), after
the power sources had been written again from this top's grid (``make power-sources``). Every check but these
passed, ``routing``, ``antenna``, ``ir`` (0.28%, 3.40 mV on VSS) and ``mutants`` (27 of 30, 18 of 20 in control
logic) included. The checks frozen, rebuilt and faults did not apply, and record wrote the run's figures to
``signoff.csv``. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Where
   * - slack, output hold (shift, fast)
     - -0.065 ns on 38 of 82 endpoints
     - ``s_axi_wready`` and the other AXI outputs: the budget's capture clock arrives through the east region's
       tree at 1.77 ns, the slave's registers at 1.56 ns
   * - clocks, slew (typical)
     - 156.45 ps (limit 150) on 2 pins
     - ``u_fifo0/read_pointer[6]``
   * - electrical, capacitance (slow)
     - 66.65 fF (limit 64) on 1 pin
     - the FIFO2 SRAM's ``B_DOUT[7]``
   * - lvs
     - the top's own netlist matches
     - the stripe inside has no clean LVS of its own
   * - levels
     - \-
     - the stripe has no passing whole sign-off run
   * - drc, ``rule/metal1_pin_Offgrid``
     - 12,288 markers (125 minutes for the main decks, extra decks left out)
     - every one inside the kit's SRAMs within the stripes, 1,024 in each

The off-grid markers lie on Metal1 pin shapes of the kit's SRAM subcells (``RM_IHPSG13_1P_BLDRV``, ``COLCTRL2``,
``CTRL``, the decoders and others). The check's copy of the GDS keeps those SRAMs whole inside the stripe cell, while
the top's own FIFO SRAMs and the stripe's SRAMs in the stripe's own run are left out as the kit's black boxes. The
row stands in the pending list as a fault of the command, and ``make check-drc-srams`` (``scripts/check_drc_srams.py``)
places every marker inside one of the 16 SRAMs of the kit; it fails as it should on a copy of the report with one
marker moved to (10, 10) um. The front-end and well decks found nothing.

Setup is met at sign-off with +0.091 ns (``top-18``: -0.070 ns on 8 endpoints in ``u_fifo0``).

Project checks
--------------

``make -k checks flat-timing check-clock-tree check-utilization`` (and ``check-drc-srams`` above) on the final databases of ``stripe-15`` and
``top-20``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - latency, unknown values, scan flush of both levels
     - pass
   * - flat timing
     - setup met (+0.197 ns, inside every stripe's configuration station; every bus hop 1.61 ns and more); hold
       -0.135 ns at the fast corner on 7 input-port endpoints (``pix3_valid`` into ``u_stripe3``, ``evt_ready``
       into ``u_event_output``), every bus hop met (0.110 ns and more)
   * - clock tree
     - insertion 4.260 ns (limit 5.1); skew 0.917 ns slow (limit 0.7) and 0.688 ns fast over 25,129 registers;
       ``u_stripe3`` starts 0.30 ns after ``u_stripe0``, and each stripe spreads 0.620 ns alone (0.742 ns in
       ``stripe-13``)
   * - utilization and channels
     - pass: 51.96% in each stripe, channels 10.08 to 20.16 um, 30.24 um under the stripes

Both misses of the flat checks have one cause. The top's tree reaches ``u_stripe3``'s clock input 0.255 ns after
``u_stripe2``'s, so ``u_stripe3``'s registers (and the east region's) are clocked late. That sets the skew, and the
input ports, which are timed from the mean clock arrival (1.657 ns at the fast corner), then meet registers clocked
at up to 1.998 ns: ``pix3_valid`` into ``u_stripe3`` misses hold by 0.135 ns. The balance step after the tree
(``flow/gundi_ecp/clock_balance.tcl``) left ``u_stripe3``, the farthest stripe, 0.1 ns late on placement estimates
because a gap under one chain buffer (0.105 ns) gets no buffer::

    clock_balance: round 3, stripes 1.633 1.626 1.630 1.728 ns, target 3.672 ns, west 3.645 ns, east 3.638 ns

After routing the gap grew to 0.255 ns at the slow corner, so the spine's far end is longer on the routed wires than
the estimate says. Balancing the taps again on global-route parasitics, with a finer step, is the next change, with
the stripe's own misses (``runs/stripe_margins.rst``).
