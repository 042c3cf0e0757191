Stripe: the gap between the maps
================================

Run ``stripe-16`` failed detailed routing at the east mouth of the gap between the offset map and the gain map
(255 of its 323 markers at x 770 to 900 um, y 1000 to 1100 um). The gap then was 160 um tall, closed on its west
side by the die edge, and its rows held 3,071 cells at placement (2,825 of them the correction logic's). Of the nets
on those cells, 374 also reached cells outside the gap at global routing, against 381 Metal3 tracks across the
mouth's height: Metal3 is the only horizontal signal layer, since the stripe signals on Metal2 to Metal4 and the
maps block Metal2 to Metal4 over most of their area. Global routing had needed the Metal3 reserve taken to 0.0.

The counts below come from a short OpenROAD script that sorts cells into the gap or outside it by their place and
counts the nets with pins on both sides; it was run on the databases named, and is not part of the repository.

Trial runs
----------

All three runs below use the flow of the working tree at the time on top of commit ``c64ef35``, 8 threads, the
stripe flow from the floorplan on, and stopped at global routing.

``stripe-17``: gap 240 um tall with rows throughout, and a 48 um channel of rows between the core's west edge and
both maps (the maps moved east by 48 um), so that the gap also opens west. Longest wire between repeaters 300 um,
Metal3 reserve 0.10.

* Placement filled the new rows: 5,042 cells in the gap (1,059 of them the line buffer's), and 547 nets crossed
  the gap's edge. The channel took 12 cells and 8 nets.
* Global routing ended with an overflow of 1,080 (Metal2 293, Metal3 602, Metal4 185) after 30 extra iterations,
  most of it at x 500 to 900 um, y 700 to 1000 um, over and beside the offset map (GRT-0116).

``stripe-18``: the same gap and channel, with the bottom 80 um of the gap (along the offset map's pin edge, and
30 um past the mouth) left without rows.

* 3,767 cells in the gap (3,140 of them the correction logic's), and 295 nets crossed its edge.
* Global routing ended with an overflow of 140 (Metal2 30, Metal3 94, Metal4 16), all of it at x 800 to 950 um,
  y 650 to 930 um, beside the offset map's east end. The cells there stood at 86% to 113% of their area (50 um
  bins), against a placement density of 0.60; the longest-wire repair had added 2,325 repeaters on 1,172 nets at
  placement and 618 more before global routing.

``stripe-19``: the gap 240 um tall with the strip without rows along its floor, no west channel (the maps back at
the west edge, so the stripe's pins are where they were in ``stripe-16``), a second strip without rows 40 um wide
down the offset map's east end, a placement density of 0.50 and a longest wire of 400 um.

* 3,277 cells in the gap (2,413 of them the correction logic's), and 386 nets crossed its edge after the tree.
  The longest-wire repair added 1,607 repeaters on 1,010 nets at placement.
* Global routing ended with no overflow after 15 extra iterations, at a Metal3 reserve of 0.10 (Metal2 62%,
  Metal3 47%, Metal4 22% used). Its timing read -1.56 ns of setup, on nets that it took round the offset map's
  east end (``u_peak_detect/place11493``, a unit buffer on 0.48 pF).
* Detailed routing reached 0 markers at its seventh iteration (13,016, 2,976, 2,574, 183, 12, 8, 8, 0). The
  antenna round after it found nets to repair, routed them again from 216 markers to 0, and ended with no antenna
  violation in the router's check.
* The flow's timing of the first final database read +0.61 ns of setup. On sign-off's extraction the ECO read
  +0.23 ns of setup and +0.07 ns of hold, and its repair changed one cell (2 slew, 3 capacitance and 1 fanout
  misses under its 10% margins) and routed 2 nets again.

Sign-off of run ``stripe-19``
-----------------------------

A whole sign-off run on the first final database (ECO as above) was stopped in its ``drc`` check, when the cause of
its one miss was found and fixed. The checks that had ended: setup +0.229 ns (func mode, slow corner, into
``u_peak_detect/east_maximum[0]``), hold at least +0.065 ns at every corner; routing, antenna and LVS pass, so the
pending rows of run ``stripe-16`` for routing (148 short markers), antenna (8 nets) and LVS (28 shorts) are gone;
the bench, coverage, equivalence, RTL, crossings, structure, placement, macros, clocks, SDC, constrained and
exceptions pass. The one miss was ``electrical``: capacitance 356.2 fF on ``u_peak_detect/place11493/X`` (a
``sg13g2_buf_1``) and 354.3 fF on ``u_centroid/_09401_/X`` (a ``sg13g2_mux2_1``), against 300 fF at the slow
corner. The ECO's ``repair_design`` had counted 3 capacitance misses on sign-off's extraction and inserted one
buffer, since it buffers a net by its Steiner tree and not by its routed detour.

``flow/scripts/eco.tcl`` now sizes up every driver that is still over its limit on the routed parasitics
(``eco_drive_up``). The ECO was run again from the same routed database and extraction, at 4 threads: it sized up
3 drivers (``sg13g2_buf_1`` to ``_2``, ``sg13g2_mux2_1`` to ``_2``, ``sg13g2_sdfrbpq_1`` to ``_2``), routed 14 nets
again (222 markers after the first pass, 0 after the fourth), and sign-off's placement, antenna, electrical,
parasitics and slack checks passed on the result. That database is run ``stripe-19``'s final one.

The ECO was re-run in a scratch work folder, and its GDS merge there read no cell views (``Macro not found in LEF
file`` for every standard cell): the table SRAM and every flipped row came out mirrored about the wrong origin, and
the next whole sign-off run failed ``lvs`` with 199,284 cells "not at" their places in the GDS. That run was
stopped; the GDS was merged again in the main build from the same ``6_final.def`` (no warning, outline
(0, 0) to (1370.4, 1368.36) um), the views were written again, and the whole run started again.

Clock skew over both levels
---------------------------

``make check-clock-tree`` on runs ``stripe-19`` and ``top-22`` fails: skew 1.012 ns at the slow corner and 0.750 ns
at the fast corner, against 0.7 ns (insertion 4.576 ns and 2.392 ns, within 5.1 ns). The top's taps hold the four
stripes' clock pins within 0.06 ns, and the top's regions lie inside 3.750 to 4.159 ns; the spread is inside each
stripe, 0.954 ns at the slow corner where run ``stripe-16`` had 0.574 ns. In ``u_stripe1`` the 243 registers later
than 4.35 ns are the correction logic's (163) and the line buffer's (80), in and beside the gap: the clock now runs
from the foot of the logic column round the offset map's east end and past the strip without rows into a gap 80 um
taller. The stripe's clock tree has no target that ties the gap's registers to the rest; that is the next change,
and it was not made in this session.

The whole sign-off run on that final database (out folder ``ecp_stripe``, 6 cores, about 98 minutes) ends in
``SIGNOFF PASS ecp_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Figures of that run:
setup +0.372 ns, hold +0.065 ns, IR drop 0.13% (1.57 mV on VDD), power 62.8 mW, mutants 26 of 30 and 17 of 20.
