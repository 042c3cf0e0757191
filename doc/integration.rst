Integration notes
=================

gundi-ecp is delivered as one hard macro, ``gundi_ecp``, with its four stripe partitions inside. This document tells
you what the chip around it must provide and what you receive. The ports, registers and the behaviour at the ports
are specified in ``interface.rst``.

Views
-----

``make`` builds every view from the repository and the installed tools. The views are written by the flow under
``build/`` and are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Make target
   * - GDS
     - ``gundi_ecp`` (stripes merged), ``ecp_stripe``
     - ``top-final``, ``stripe-final``
   * - LEF abstract
     - ``ecp_stripe``, ``gundi_ecp``
     - ``stripe-views``, ``top-views``
   * - Liberty, one file per corner
     - ``ecp_stripe``, ``gundi_ecp``
     - ``stripe-views``, ``top-views``
   * - Verilog netlist, SPEF, SDC
     - both
     - ``stripe-views``, ``top-views``

The Liberty views are written one corner to a session, because a session with several corners loaded gives the fast
view the slow clock-to-output delays. Check the make targets in ``Makefile`` for the current list.

Clocks
------

``clk`` must enter at the bottom-left corner of the macro, where the clock pin is placed. The macro's tree balances
every register of both levels to one insertion delay. Drive ``clk`` from the chip clock pad with a buffer of at most
drive strength 8. The AXI4-Lite master must take its clock from the same chip clock and use ``axi_phase`` to find the
AXI edges, as ``interface.rst`` describes.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the macro
   * - ``pix{k}_*``
     - core
     - input valid 3.3 ns after the clock
   * - ``evt_data``, ``evt_valid``, ``evt_last``
     - core
     - output required 3.75 ns before the clock
   * - ``evt_ready``
     - core
     - input valid 3.75 ns after the clock
   * - ``s_axi_*``
     - AXI
     - 8.3 ns in and out
   * - ``axi_phase``
     - core
     - output required 4.0 ns before the clock
   * - ``rst_n``, ``axi_rst_n``
     - none
     - asynchronous, at most 4.0 ns from the pin to the synchroniser

Budgets count from the mean clock arrival at the macro's port registers. Every input is driven as by
``sg13g2_buf_4`` and every output loads 10 fF.

Power
-----

The macro's grid is on TopMetal1 and TopMetal2 and its power pins are on TopMetal2. The static IR-drop limit of 3%
is shared between the levels, 1.5% for the top and 1.5% for each stripe, so the chip's grid must bring the supply to
the macro's TopMetal2 straps within its own budget.

Scan
----

Shift mode needs ``scan_en`` = 1 and ``clk`` at 25 MHz. Eight chains run from ``scan_in[i]`` on the left edge to
``scan_out[i]`` on the right edge. The reset synchronisers and the reset release flops are not on the chains. Both
reset pins may be at any level during shift, because the design holds every region out of reset while ``scan_en`` is
1.

Placement in the chip
---------------------

The pixel pins of each stripe are on the top edge above that stripe, in column order, so the column readout should
sit along the top edge. The event output is on the right edge and the AXI4-Lite port, resets and scan inputs on the
left edge.
