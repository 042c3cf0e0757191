Top on the frozen RTL and the final stripe views
================================================

Run ``top-18`` built the top from synthesis on the RTL of commit ``f2c2b50``, with 8 threads, against views of the
stripe of run ``stripe-13``. They were written from the stripe's routed database, with its signal pins trimmed,
while the stripe's ECO stage was still running. The views that the stripe's finish wrote later from the same
database are identical to them (LEF and the three Liberty corners compared line by line), so the top stands on the
final stripe views. Its stages were run with the flow's ``do-`` targets, because make would have rebuilt the top
from synthesis when the stripe's views were written again.

Floorplan and placement
-----------------------

Synthesis gave 8,904 cells and 2,101 flops (164,891 um2 of cells). With the stripe of 1367.52 um x 1368.36 um and
20 um channels, the floorplan rule gives a die of 6683.04 um x 1436.40 um (9.60 mm2).

After global placement each FIFO's head queue (894 to 904 cells, found from its ``queue_word`` and ``queue_valid``
registers by connectivity) stayed where the placer put it, beside the merger. 200 other FIFO cells moved into the
bands of their own FIFOs and 85 head-queue cells that met their own band moved west into the routing strip. The
SRAM shadow step after the tree moved no cell.

Clock tree, routing and ECO
---------------------------

The repair after the tree met hold with 353 buffers, with the crossings between ``core_clk`` and ``axi_clk`` left to
sign-off as before. Global routing ended with no overflow in 1.7 minutes, and detailed routing with no marker in
8 minutes, antenna rounds included (3,281 markers after the first pass, 0 after the twentieth, 32 and then 0 after
the antenna diodes).

The ECO stage read sign-off's parasitics: setup -1.35 ns on ``u_fifo0/queue_word[0][2]`` and 213 endpoints, and the
hold misses of the crossings, which it leaves out. Resizing 33 cells took the worst setup slack to +0.03 ns in its
own timing, and 9 hold buffers met every other hold endpoint. It rerouted 153 nets (466 markers after the first pass,
0 after the fourth) and one antenna round (47, then 0).

Sign-off
--------

The top's sign-off ran every check but ``drc`` in one run (out folder ``gundi_ecp``, 6 threads, ``--record``) and
``drc`` in a run of its own (``gundi_ecp.drc``). Passed: lock, size, design, structure, equiv and rtl (with the first
stripe's scan inputs held), placement, crossings, parasitics, antenna, corners, grid, constrained, exceptions, sdc,
bench, coverage, routing (no marker), macros (the stripe's LEF equals the one the top was built with), gatesim,
power (27.8 mW, stripes from Liberty only), ir (0.35%, 4.15 mV, fed by a ring at the die's edges) and mutants (27 of
30, 18 of 20 in control logic). The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Where
   * - slack, setup (slow)
     - -0.070 ns on 8 endpoints, TNS -0.38 ns
     - ``u_fifo0/input_word[31]`` to ``u_fifo0/queue_word[0][2]``, through unit-drive XNOR gates on 70 to 95 fF
   * - clocks, slew (typical)
     - 171 ps (limit 150) on 1 pin
     - ``u_fifo0/read_pointer[0]``
   * - electrical
     - 65.4 fF (limit 64) on 1 pin (slow)
     - FIFO0 SRAM ``B_DOUT[0]``
   * - lvs
     - the top's own netlist matches; the stripe inside has no clean LVS of its own
     - ``u_stripe*``
   * - levels
     - the stripe has no passing whole sign-off run
     - 

Hold is met at every corner (worst +0.019 ns). The hold misses of run top-17 from stripe 3's lanes into ``u_fifo0``
are gone, now that the tree and the ECO read the final stripe views. The worst ``u_fifo0`` setup path moved from the
head queue's pop loop (-1.288 ns in run top-17) to the FIFO's input tag compare.

A stricter copy of the kit's antenna deck (a gate counts as protected only by a diode of more than 0.16 um2) was run
once by hand on the top's GDS, outside sign-off. It reports 171 gate areas inside the stripe cell and 8 in the top's
own cells with cumulative ratios over 200 (827 of its 895 items over 220, worst 1,328 at (1351.74, 474.97) um in
the stripe). These were not analysed further in this run.

The top's ``drc`` run had not finished when the session ended: its well deck reported no marker, and its
front-end, back-end and extra decks were still running after about 130 minutes and were stopped.
