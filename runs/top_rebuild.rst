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
