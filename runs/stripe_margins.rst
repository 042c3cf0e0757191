Stripe with the registered local response and repair margins
=============================================================

Run ``stripe-14`` built the stripe from synthesis with 8 threads on the RTL of commit ``b056041``: the
configuration station registers its local response once before the westward response register (reason: the
sign-off setup report of run ``stripe-13``, -3.108 ns from ``read_from_table`` to ``cfg_w_rsp_rdata``). The flow
changes since ``stripe-13`` were made from the misses of that run's sign-off, each read in its report:

.. list-table::
   :header-rows: 1

   * - Change
     - Miss in run ``stripe-13`` that it answers
   * - repair with margins: slew 40%, capacitance 25%, setup 0.3 ns, hold 0.15 ns
     - slew 4.01 ns and 484 fF on unit-drive cells round the SRAMs; setup read -1.92 ns at global routing and
       -3.11 ns at sign-off; hold at the table SRAM's data pins fell from the flow's +0.05 ns to -0.087 ns
   * - antenna repair with a 30% margin after global routing, and one antenna round after detailed routing
     - 84 antenna nets (worst ratio 315), with no round after detailed routing
   * - after the tree, a buffer at an SRAM's end for the loads of a clock net on the SRAM's far side
     - a branch buffer between the maps drove four leaf buffers below the offset map round its east end: 669 ps of
       clock slew, and 134 registers up to 0.3 ns later than the rest of the stripe
   * - in the ECO stage, the nets of the router's last markers routed again with the rest held
     - the router's last markers sat in clusters where a clock net meets signal nets on Metal2

Run ``stripe-15`` built the stripe again from the committed files on a new machine, with the same RTL and
settings and 8 threads, and repeated ``stripe-14`` pass for pass up to the ECO stage (the same cell counts, hold
buffers, and router markers after every pass). The figures below hold for both runs unless a run is named.

Synthesis, placement and clock tree
-----------------------------------

Synthesis gave 24,184 cells (847,380 um2 with the SRAMs). The 34 new registers made the die 2.88 um wider:
1370.40 um x 1368.36 um. The tree step gave five clock nets a buffer at an SRAM's end (``clkbuf_6_29_0`` to
``clkbuf_6_31_0`` between the maps, and two nets of the SRAM tree) and split one net over the fanout limit. The
repair after the tree met setup except 8 endpoints inside the 0.3 ns margin (worst +0.070 ns, on the new
``local_q_rdata`` registers), and the 0.15 ns hold margin took 934 hold buffers (4% of the area; 310 in
``stripe-13``), most of them on the line buffer's shift chains.

Global routing
--------------

Global routing ended with no overflow in 11.3 minutes (Metal2 53%, Metal3 45%, Metal4 21% used). The flow's setup
at global routing was +0.04 ns with no violating endpoint (``stripe-13``: -1.92 ns), with no hold violation. The
flow's antenna repair inserted 252 diodes and left none; the hook's repair with a 30% margin found nothing more.
Design area 1,112,753 um2 (61% of the core, ``stripe-13``: 1,070,267 um2).

Detailed routing
----------------

Detailed routing took 45 minutes for eleven passes (15,457, 4,164, 3,741, 816, 326, 182, 108, 62, 53, 51 and 40
markers). The antenna check then found 76 nets; the round inserted diodes and routed again for eleven passes
(4,022 markers after its first, 52 after its last), which left 11 antenna nets. The whole step took 89 minutes. The
52 markers sat in five clusters on Metal2, four of them where a gated clock net (``u_peak_queue`` entry clocks,
``u_line_buffer`` position clocks) meets signal nets, and 13 at edge pins on Metal3.

The flow's final report (its own extraction) read setup +0.19 ns, no hold, slew or setup violation, and one
capacitance violation.

ECO stage
---------

The ECO stage trimmed 634 signal pins to the wire width and took out the wires of the 12 signal and clock nets of
the router's markers (edge-pin nets excepted). In ``stripe-14`` it then routed them again with the rest held: 698
markers after the first pass, then 47, 30, 29, 24 and 24, and 10 after the last, with 11 antenna nets left.

Run ``stripe-15`` first ran the ECO with its repair, at margins of 10% for slew and capacitance (``ECO_REPAIR = 1``).
The repair found 2 slew, 12 capacitance and 16 setup violations, inserted 28 buffers and 2 hold buffers and resized
9 cells, so 38 cells changed and 85 nets were routed again. The router started at 2,852 markers and reached 66
after five passes, but each of its guide-tile passes then spent about 30 minutes in one worker's maze search on a
single thread (55 markers after the sixth pass). At that rate the run could not end within the session, and it was
stopped. The flow now leaves the ECO's repair out on the stripe (``ECO_REPAIR = 0``), and ``stripe-15`` was finished
from the marker ECO alone, which repeated the passes of ``stripe-14`` exactly (10 markers and 11 antenna nets at
the end). It was run beside the stalled one, from a copy of the routed database.

The flow's final report (its own extraction) read setup +0.20 ns, no setup, hold or slew violation, one
capacitance violation and 20 fanout violations.

Sign-off
--------

``signoff run signoff/ecp_stripe.toml --record`` on run ``stripe-15`` (out folder ``ecp_stripe``, 6 threads) passed
lock, design, size, structure, equiv, rtl, crossings, placement, grid, macros, bench, coverage, mutants (26 of 30,
17 of 20 in control logic), gatesim, parasitics, corners, power (61.3 mW), ir (0.17%, 2.07 mV on VSS), sdc,
constrained, exceptions and drc (the kit's main and extra decks, 95 minutes). Hold is met (+0.045 ns) at every
corner in both modes. The DRC item failed only on the pending row that this run made obsolete, which was then
removed. The misses, against run ``stripe-13``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``stripe-13``
     - ``stripe-15``
   * - slack, setup (slow)
     - -3.108 ns on 28 endpoints
     - -0.366 ns on 7 endpoints (TNS -1.28 ns), ``u_pixel_correct/rdata_select`` to
       ``u_cfg_station/local_q_rdata[8]``
   * - slack, hold (fast)
     - -0.087 ns on 24 endpoints
     - met
   * - electrical
     - slew 4.01 ns on 65 pins, capacitance 484 fF on 25 pins
     - slew 2.579 ns (limit 2.507) on 5 pins, capacitance 402.5 fF (limit 300) on 4 pins
   * - antenna
     - 84 nets, worst ratio 315
     - 11 nets into output buffers, worst ratio 565
   * - routing and lvs
     - 11 markers and 1 short, one cluster
     - 3 short markers and 2 shorts on Metal2, where gated clock nets of ``u_line_buffer`` and ``u_peak_queue``
       meet signal nets
   * - clocks, slew (typical)
     - 669 ps on 5 pins
     - 155.4 ps (limit 150) on one pin of ``u_halo_link``
   * - drc
     - 4 markers (M2.b, M3.b)
     - none, in the main and all six extra decks (density not checked)

The margins before routing cut every class of miss but the antenna ratio of the worst nets. The remaining setup
path runs from the map's read-select register to the new local response register, and the slew and capacitance
misses sit on the configuration station's request data and the corrected-pixel registers. The ECO's repair of
``stripe-15`` found the same classes in its own timing (2 slew, 12 capacitance and 16 setup violations) before its
routing stalled.
