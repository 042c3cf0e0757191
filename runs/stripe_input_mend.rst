Layout of main's RTL: the stripe input's mend and release 1.2's head queue
==========================================================================

Main's RTL differs from release 1.1 in two places: ``rtl/event_fifo.sv`` holds release 1.2's head-queue change,
until then an ECO patch, and ``rtl/stripe_input.sv`` brings a stripe back in step after a stray or missing pixel
control. Both levels are laid out again from synthesis, with each corner's own extraction for the views, flat timing
and the clock-tree check (commit ``7b05516``).

Stripe, run stripe-27
---------------------

Run ``stripe-27`` built the first form of the mend, in which a frame start with a row start was honoured anywhere in
a frame. The testbench's ``stray_frame_start_first_beat`` test failed on it (a stray frame start on a row's first
beat moved one stripe's frame tag), so the RTL changed again and the run serves only the flow findings below.

* Global routing stopped with GRT-0116 at a Metal3 reserve of 0.10, with one gcell at overflow 1:

  .. code-block:: text

     violation type: Horizontal congestion
       srcs: net:u_line_buffer/net16157 ... net:u_cfg_station/net14856
       comment: capacity:14 usage:15 overflow:1
       bbox = (547.2000, 684.0000) - (554.4000, 691.2000) on Layer -

  A reserve of 0.08 gave the same capacity (a 7.2 um gcell holds 17 Metal3 tracks), and the same overflow. At 0.05
  the route had no overflow.
* The tree stage left setup at -1.036 ns after repair, global routing at -0.813 ns and then -2.976 ns after the
  hook's repair, on the configuration station's status registers (``status_overflow``, ``status_misaligned``). The
  path runs from ``u_cfg_station/cfg_e_req_addr[8]`` through the register-write decode across the stripe, with
  buffer chains and a ``sg13g2_nand3_1`` driving 0.108 pF at 1.48 ns of slew (1.40 ns of delay).
* The second ECO pass stopped with signal 11 in ``Resizer::stitchTrees`` (``UnbufferMove``) on the same path. Run by
  hand again without buffer removal, it ended at -0.396 ns of setup and +0.10 ns of hold on sign-off's extraction,
  and the final report read -0.09 ns (TNS -0.17 ns).

What changed for the next run: the Metal3 reserve is 0.05, and the second ECO pass repairs setup with
``-skip_buffer_removal`` and then sizes up each stage over 0.3 ns of slew on the 20 worst paths within 0.1 ns of
failing (``ECO_SETUP_ARGS``, ``ECO_STRENGTHEN`` in ``Makefile``). Sign-off was not run on ``stripe-27``.

Per-corner views
----------------

The stripe's views were written on ``stripe-27``'s final database from sign-off's extraction of each corner. Against
the nominal extraction the fast view's clock-to-output fell by 1.9 to 4.8% (mean 2.7%) over 323 arcs, for example
1.6886 to 1.6513 ns on ``lane_e_valid[0]``, and the slow view's rose by about 2.7%. Wire capacitance was 562.4 pF at
the slow corner, 502.1 pF at typical and 441.9 pF at the fast corner, and no loaded net of 37,142 lacked parasitics.

Top
---

Run ``top-early-32`` placed and routed main's top globally on views from ``stripe-27``'s clock tree, outside make,
to judge release 1.2's head queue in a full layout run where the ECO had missed setup by 3.776 ns. Its repair at
global route ended at +0.017 ns of setup with no overflow.

Run ``top-32`` took the top through the Makefile's stages and its five ECO passes on ``stripe-27``'s final views
(in ``build/xrun``, with a copy of ``signoff/gundi_ecp.toml`` naming that folder). It routed with no marker, and
the flow's final report before the ECO passes read -0.32 ns of setup. Sign-off's ``parasitics``, ``slack``,
``electrical`` and ``clocks`` then passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 109 s
   PASS  slack        36 of 36 items passed, 109 s
   PASS  clocks       13 of 13 items passed, 184 s
   figures: period_ns=8.333 setup_slack_ns=0.5211 hold_slack_ns=0.063798

The routed top is in ``pictures/gundi_ecp_routed_32.png`` (the flow's final picture, scaled down).

So release 1.2's head queue meets timing in a full run of the top, where the ECO on release 1.1's routed top could
not. The other sign-off checks were not run on ``top-32``.

Flat timing and clock tree on each corner's extraction
------------------------------------------------------

``make flat-timing check-clock-tree`` ran on ``stripe-27`` and ``top-32`` with sign-off's extraction of each level
at each corner (max RC slow, min RC fast), and printed the files it read:

.. code-block:: text

   mode   corner  check  WNS ns  TNS ns  failing
   func   slow    setup  -0.455  -3.584  8
   func   slow    hold   0.218   0.000   0
   func   fast    setup  2.529   0.000   0
   func   fast    hold   0.061   0.000   0
   shift  slow    setup  3.622   0.000   0
   shift  fast    hold   0.061   0.000   0

   slow corner: 25129 registers, insertion delay 5.033 ns (limit 4.44), skew 0.582 ns (limit 0.55)
   fast corner: 25129 registers, insertion delay 2.326 ns (limit 4.44), skew 0.420 ns (limit 0.45)
   skew inside each stripe 0.527 ns (limit 0.25), slow corner

The setup misses are ``stripe-27``'s configuration station status paths (``cfg_e_req_addr[6]`` to
``status_misaligned`` and ``status_overflow``) in all four instances. The stripe's tree spread its registers over
0.527 ns, against release 1.1's 0.278 ns, with the latest at ``u_pixel_correct/offset_word[62]``, so the insertion
delay rose to 5.033 ns, under the requirements' 5.1 ns. These figures are of a stripe that is not main's, and are
not those of a release.

Run ``stripe-28`` builds the stripe of ``38cf418`` with the changes above: its final report before the ECO passes read
+0.56 ns of setup. Its ECO passes, views and sign-off had not finished when this record was written.
