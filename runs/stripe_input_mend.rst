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

Top, runs top-early-32 and top-32
---------------------------------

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

Flat timing and clock tree of stripe-27 and top-32
--------------------------------------------------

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

Stripe, run stripe-28
---------------------

Run ``stripe-28`` built the stripe of ``38cf418`` with the flow of ``7b05516`` (Metal3 reserve 0.05, the second ECO
pass without buffer removal). Global routing had no overflow, and the final report before the ECO passes read
+0.56 ns of setup. The run was stopped in its first ECO pass once, and the remaining steps of the Makefile's recipe
(both ECO passes, each with its finish and extraction) were then run by hand from the same databases.

.. list-table::
   :header-rows: 1

   * - Step, on sign-off's extraction of the database before it
     - Setup (ns)
     - Hold (ns)
     - Cells added or changed
     - Router markers after the reroute
   * - first ECO pass, before repair
     - +0.47
     - +0.02
     - \-
     - \-
   * - first ECO pass, after the clock leaves' balance and 130 hold buffers
     - +0.34
     - +0.10
     - 2,709 (3,590 nets routed again)
     - 9 shorts (8 on Metal2, 1 on Metal3)
   * - second ECO pass, before repair
     - +0.32
     - +0.08
     - \-
     - \-
   * - second ECO pass, after repair of 34 hold endpoints
     - +0.32
     - +0.10
     - 42 (98 nets routed again)
     - 0
   * - final report (flow's own extraction)
     - +0.479
     - +0.085
     - \-
     - \-

The second pass's detailed route started from the first pass's 9 shorts and ended with none. Its setup step found no
path within 0.1 ns of failing, so ``ECO_STRENGTHEN`` sized nothing, and the configuration station's status paths
that missed in ``stripe-27`` met with margin. The stripe's whole sign-off in ``make -j3 -k signoff`` then passed
every check except two:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 5115 s
   PASS  mutants      2 of 2 items passed, 6764 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail hold_slack_ns: 0.092915 (at least 0.094)
   FAIL  record       16 of 18 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_idle_stripe_lost_cycles
           fail wire_length_um: 2.6431e+06, recorded as 2.5783e+06 (within 5.16e+04)
   figures: ... setup_slack_ns=0.31931 hold_slack_ns=0.092915 ... power_mw=50.994 ...
   SIGNOFF FAIL ecp_stripe (not signed off): 28 passed; failed: goals, record

The hold goal is release 1.1's own (hold no worse than release 1.0's +0.094 ns), and the requirements' limit is 0 ns.
The worst hold endpoint at the fast corner is 1.1 ps short of it, after the reroute of the second pass took hold
from the ECO's +0.10 ns to +0.093 ns. It stands in ``signoff/pending``. The record check failed because the
figures moved with the new RTL and the idle-stripe figure is new, and ``runs/signoff.csv`` was renewed afterwards
with ``--record``.

The routed stripe is in ``pictures/ecp_stripe_routed_28.png`` (the flow's final picture, scaled down).

Top, run top-33
---------------

Run ``top-33`` built main's top on ``stripe-28``'s views under ``make -j3 -k signoff`` (commit ``beaa199``), beside
the stripe's sign-off. It routed with no marker, and its five ECO passes, each on sign-off's extraction of the
database before it, ran as follows:

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup before, after (ns)
     - Hold before, after (ns)
     - Cells added or changed
   * - func, slow corner
     - +0.26, +0.40
     - -0.67, +0.11
     - 681
   * - shift, slow corner
     - +3.66
     - +0.10
     - 2
   * - func, fast corner
     - +2.74
     - +0.04, repaired
     - 69
   * - shift, fast corner
     - +3.87
     - -0.01, repaired
     - 39
   * - func, slow corner, setup only
     - -0.06, +0.58
     - +0.12
     - 17

The last pass's setup step found ``u_fifo0``'s lead-count paths slow behind ``sg13g2_buf_1`` fanout buffers and
``sg13g2_a22oi_1`` gates, and sized or buffered 17 stages. The top's sign-off then passed 29 checks, with +0.578 ns
of setup and +0.057 ns of hold, and failed three:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 3373 s
           error drop/VSS: power.sources: ['TopMetal2', 6683.96, 12.26] lies on no wire of VSS
           error drop/VDD: power.sources: ['TopMetal2', 6683.96, 50.06] lies on no wire of VDD
   FAIL  levels       0 of 1 items passed, 0 s
           fail ecp_stripe: build/signoff/ecp_stripe/report.json says FAIL
   FAIL  record       14 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.57824 hold_slack_ns=0.057329 ... power_mw=224.32 ...
   SIGNOFF FAIL gundi_ecp (not signed off): 29 passed; failed: ir, levels, record

The stripe is 0.48 um narrower than in release 1.1, so the top's die is 1.92 um narrower (6692.64 um), and the feed
points of ``signoff/gundi_ecp.power.toml`` on the east edge, which ``make power-sources`` had written for release
1.1's die, missed the straps' new ends. The file was written again from ``top-33``'s database (two points moved on
each rail) and ``ir`` run alone, which passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 356 s
   drop/VSS: 0.597 % (at most 1.5), 7.16 mV at u_stripe2 (3595.72, 721.98)
   drop/VDD: 0.57275 % (at most 1.5), 6.87 mV at u_stripe2 (3633.52, 721.98)

The record failed on the new idle-stripe figure and on cell area,
synthesised cells and wire length, which moved by 5%, 7% and 6% with release 1.2's head queue. ``runs/signoff.csv``
was renewed afterwards with ``--record``. ``levels`` fails while the stripe's sign-off does.

The routed top is in ``pictures/gundi_ecp_routed_33.png``.

Project checks
--------------

``make checks``, ``flat-timing``, ``check-clock-tree``, ``check-utilization`` and ``check-feedthroughs`` ran on
``stripe-28`` and ``top-33``. All pass except ``check-clock-tree``:

.. code-block:: text

   mode   corner  check  WNS ns  TNS ns  failing
   func   slow    setup  0.532   0.000   0
   func   slow    hold   0.133   0.000   0
   func   fast    setup  2.802   0.000   0
   func   fast    hold   0.057   0.000   0
   shift  slow    setup  3.663   0.000   0
   shift  slow    hold   0.132   0.000   0
   shift  fast    setup  3.871   0.000   0
   shift  fast    hold   0.057   0.000   0

   slow corner: 25129 registers, insertion delay 4.581 ns (limit 4.44), skew 0.289 ns (limit 0.55)
   fast corner: 25129 registers, insertion delay 2.083 ns (limit 4.44), skew 0.318 ns (limit 0.45)
   check_clock_tree: failed: slow corner: insertion delay 4.581 ns over 4.44 ns at u_stripe1/u_pixel_correct/difference_gain[5]$_SDFF_PN0_/CLK

The 4.44 ns is release 1.1's own target, and the requirements' limit is 5.1 ns. Each stripe's registers now spread
over 0.202 ns (0.527 ns in ``stripe-27``, 0.278 ns in release 1.1), so both skew targets pass, and the insertion
delay is timed on sign-off's max-RC extraction at the slow corner. The worst flat setup path is the offset map's
read into ``u_pixel_correct/offset_word`` inside each stripe. The configuration station's status paths that failed
on ``stripe-27`` no longer appear among the worst paths.
