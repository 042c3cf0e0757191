Stripe on the frozen RTL
========================

Run ``stripe-13`` built the stripe from synthesis on the RTL of commit ``f2c2b50`` (line buffer position gates held
open and ``axi_clk`` running while reset is asserted), with 8 threads. The flow changes since ``stripe-12`` were the
clock fanout split after the tree, the antenna repair left to the ECO stage, and the ECO stage's pin trim, its
slew margin and its antenna rounds.

Synthesis and floorplan
-----------------------

Synthesis gave 22,371 cells and 5,727 flops (432,562 um2 of cells, 555,157 um2 with scan and tie cells). The 87 OR
gates in front of the position gates made the die 0.96 um wider than in ``stripe-12``: 1367.52 um x 1368.36 um.

Placement and clock tree
------------------------

Placement ended at +0.01 ns of setup slack in the flow's own timing. The tree's split step found no clock-buffer net
over the fanout limit of 8, so it added nothing in this run. The repair after the tree met setup (+0.016 ns) and
hold (310 buffers).

Global routing
--------------

Global routing ended with no overflow in 16.5 minutes. The flow's setup at global routing was -1.92 ns, on the
configuration station's response register (``u_cfg_station/cfg_w_rsp_rdata``). The path runs twice across the
stripe between two groups of cells, with the response registers near the west pins and the map and table
read-back logic beside the maps' east end (placement positions in um)::

    u_pixel_correct/map_read_done   (370, 779)   3.99 ns
    u_pixel_correct/_2389_ (nor2)   (858, 1006)  5.38 ns
    u_pixel_correct/_2390_ (nor3)   (387, 779)   6.03 ns
    u_cfg_station/_0802_ (nand2)    (366, 348)   7.36 ns
    u_cfg_station/_0990_ (nand3)    (786, 1040) 11.07 ns
    u_cfg_station/cfg_w_rsp_rdata[14]  (462, 344)  11.89 ns arrival, 9.97 ns required

The select of the response mux (``local_rsp_valid``) is formed from the map's and the table's done signals, which
come from the units' own registers, and it then selects 32 bits whose sources lie at the maps, at the table and at
the east neighbour's response. No single place for the mux is short for all of them.

Detailed routing
----------------

Detailed routing took 59 minutes for eleven passes with markers 14,634, 3,285, 2,970, 483, 206, 121, 114, 55, 28, 28
and 23. The last 23 are 19 spacing markers and 4 shorts. Twelve of the spacing markers sit at east-edge pins, where
the 0.21 um pin stands 5 nm proud of the 0.20 um wire on its track and the router jogs into the pin beside it. The
rest lie in one cluster in ``u_peak_detect`` at (542, 678) um, where a delay buffer's clock net
(``delaynet_49_core_clk``) and three gates' nets meet.

ECO stage
---------

The ECO stage read sign-off's parasitics (setup -3.11 ns, hold -0.09 ns). ``repair_design`` with the new margins
(143 cells resized, 139 buffers) took setup to -1.58 ns, ``repair_timing`` to -1.06 ns, and the hold repair met
every endpoint with 90 buffers. Its buffering of the long nets failed (RSZ-0075) because new nets have no
parasitics in that session. The detailed routing that followed rerouted nearly the whole stripe: 16,305 markers
after its first pass, then 6,355, 6,119 and 4,446, at 10 to 15 minutes a pass, where the top's ECO had 617 after
its first pass. It was stopped after the fourth pass so that both levels could be finished and signed off in this
session. A probe in a work folder of its own, without the pin trim and without the slew margin, changed 130 cells
and 258 nets and still started at 5,738 markers (1,733 after the second pass). The trim is therefore not the cause,
and the stripe's incremental routing does not stay local to the changed nets; the cause is not known yet.

The stripe of this run is therefore the routed database before the ECO's repair. Its signal pins were trimmed to the
wire width by the ECO stage's first step, run alone (634 pins), and its finish, GDS and views were written from it.
The first version of that trim also narrowed the TopMetal1 supply pins, and the top's grid then failed its
connectivity check (PSM-0069). The trim now leaves supply pins alone.

Sign-off
--------

``signoff run signoff/ecp_stripe.toml --record`` (out folder ``ecp_stripe``, 6 threads) passed lock, design, size,
structure, equiv, rtl, crossings, placement, grid, macros, bench, coverage, gatesim (synthesised and final netlists,
random and all-ones starts), parasitics, corners, power, ir (0.13%, 1.52 mV on VDD, fed at the top's TopMetal2
crossings), sdc, constrained and exceptions. The trim cleared the east-edge pin markers. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Where
   * - slack, setup (slow)
     - -3.108 ns on 28 endpoints
     - ``u_cfg_station/read_from_table`` to ``cfg_w_rsp_rdata``
   * - slack, hold
     - -0.087 ns on 24 endpoints (fast)
     - ``u_cfg_station/cfg_e_req_wdata`` to the table SRAM's ``A_DIN``
   * - electrical
     - slew 4.01 ns (limit 2.507) on 65 pins, capacitance 484 fF (limit 300) on 25 pins
     - ``u_cfg_station`` nets round the SRAMs, ``u_pixel_correct/word_control[0]``
   * - antenna
     - 84 nets, worst ratio 315 (limit 200) on Metal3
     - output buffers and hold buffers on long Metal3 nets
   * - routing and lvs
     - 11 markers and 1 short on Metal2 and Metal3
     - ``u_peak_detect`` at (542, 678) um
   * - clocks, slew (typical)
     - 669 ps (limit 150) on 5 pins
     - ``u_pixel_correct/request_control[1]``
   * - drc
     - 4 markers, 3 of M2.b and 1 of M3.b (density not checked)
     - the same ``u_peak_detect`` cluster

The stripe's own mutants passed in this run (26 of 30, 17 of 20 in control logic), and its power is 60.0 mW.
