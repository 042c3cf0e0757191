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
