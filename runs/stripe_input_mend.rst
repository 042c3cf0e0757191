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
global route ended at +0.017 ns of setup with no overflow. Run ``top-32`` takes the top through make on
``stripe-27``'s final views. Run ``stripe-28`` builds the stripe of ``38cf418`` with the changes above.

Not run: sign-off, flat timing and the clock-tree check on any of these databases.
