Release 1.1
===========

The release 1.1 candidate (``release_1_1_candidate.rst``, runs ``stripe-25`` and ``top-28``) met the power and area
targets, and failed the stripe's sign-off on four clock pins over the slew limit, with setup and hold under their
goals at both levels. This record takes its faults apart, gives the changes of the fourth attempt (branch
``release-1.1``, commits ``28baa88`` to ``2fa0878``), and the runs that decided them.

Causes in the candidate
-----------------------

Read from ``stripe-25``'s sign-off reports and from timing sessions on its final database with sign-off's
extraction (one corner a session):

* Clock slew. The four pins at 157 ps sit on one leaf of ``u_peak_queue`` (``clkbuf_4_3_0_u_peak_queue/
  g_entry[11].entry_clk``, an ``sg13g2_buf_2`` on 67 fF). Its output read 0.261 ns at the slow corner, over the
  balance's bound of 0.2 ns, although the bound was checked when the leaf was made smaller: the ECO's own reroute
  of its 4,294 touched nets lengthened the leaf's net. Over all 5,760 clock pins the typical corner's slew is 0.60 to
  0.65 of the slow corner's, so 0.2 ns at the slow corner keeps a pin under about 131 ps.
* Hold. The worst hold path, ``u_peak_queue/entry[588]`` to ``entry[714]/SCD`` (+0.063 ns), is captured by the same
  slow leaf.
* Setup. The worst path, ``u_cfg_station/cfg_e_req_wdata[26]`` to its output port (+0.032 ns), starts at a leaf
  that the balancing had delayed by five buffers (0.55 ns), and runs through two ``sg13g2_dlygate4sd3_1`` (1.47 ns)
  on the branch of the output's net that also feeds a scan input. The ECO's repair ended at +0.12 ns of setup and
  +0.10 ns of hold on the wires from before its reroute; sign-off read +0.032 and +0.063 ns after it.
* Top setup. ``u_lane_align/stripe_frontier_tag[5]`` to ``u_fifo2/lead_equals[1]`` (+0.051 ns): the ECO's balance
  had delayed the launching leaf by 0.31 ns, and the routed repair cannot rebuffer (RSZ-0075).

Changes
-------

* ``flow/scripts/clock_balance.tcl``: the slew bound holds at every load of a leaf as well as at its output; a
  setup guard makes a leaf later only while the paths that its registers launch keep the guard's slack after one
  step of delay (read once a round); for the top only, the guard also weighs the paths the leaf captures
  (``ECO_CLOCK_BALANCE_CAPTURE_AWARE``); ``upsize_slow_clock_leaves``; and for a second, routed pass, buffers in
  front of late leaves are taken back and branch buffers left alone.
* ``flow/scripts/eco.tcl``: the hold repair first keeps the setup margin on every path it delays, then mends what
  is left at the cost of setup. ``eco_strengthen_paths`` (``ECO_STRENGTHEN``, top only) makes the slow stages of
  the worst setup paths larger, or puts an ``sg13g2_buf_8`` beside a gate that has no larger drive. A setup pass
  (``ECO_SETUP_ONLY``) strengthens and repairs setup on fresh extraction, with no hold repair.
* Stripe (``Makefile``, ``flow/ecp_stripe/eco_clock_2.tcl``): a second ECO pass on the extraction of the first
  pass's routed result makes each leaf over 0.2 ns of slew larger, moves the leaves more than 0.08 ns from the
  median, and repairs setup and hold again to 0.10 ns. The ECO's setup guard is 0.3 ns; the balance at the tree
  has none.
* Top (``Makefile``, ``flow/gundi_ecp/config.mk``): the ECO's setup guard is 0.4 ns and weighs captured paths; the
  first pass strengthens the paths under 0.3 ns after its repair; a fifth pass, ``func:slow:setup``, strengthens
  and repairs setup after the hold passes.

Trials on ``stripe-25``'s databases
-----------------------------------

Each ran in a scratch copy of ``stripe-25``'s results with the branch's scripts, 8 threads, and was timed on
sign-off's extraction of its own result where stated.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ECO pass 1, guard 0.4 ns, new hold repair (on ``5_3_fillcell.odb`` and its extraction)
     - 1 leaf held by the guard; 149 hold cells; the pass ended at +0.36 ns of setup (the candidate's pass: +0.12)
       and +0.10 ns of hold; 3,408 cells changed, 4,294 nets routed again
   * - ECO pass 2 on pass 1's extraction (hold margin 0.11 ns)
     - 13 leaves made larger (worst 0.262 ns), 13 front buffers taken back; 248 hold cells; pass 1's reroute had
       left hold at +0.06 ns, the pass ended at +0.11 ns; 267 cells changed, 542 nets
   * - Sign-off's extraction of pass 2's result, own timing sessions
     - setup +0.32 ns, hold +0.11 ns (fast); clock pins at most 129.6 ps (typical); registers over 0.355 ns at the
       slow corner (1st to 99th percentile 0.127 ns), the earliest one leaf of ``u_line_buffer/g_position[33]``
       0.27 ns early, held by the guard; 1,541 hold cells
   * - The same leaf step with a guard of 0.3 ns, timed in a session before any reroute
     - the early leaf takes one step; registers over 0.255 ns
   * - The clock tree stage with a guard of 0.5 ns (on ``stripe-25``'s placement, then routed in the first start of
       ``stripe-26``)
     - 12 to 14 leaves held up to 0.37 ns early; the hold repair after global routing then added 370 hold cells,
       against 3 in ``stripe-25``. That start was stopped before its ECO and the tree stage's guard removed.

From these, the stripe's ECO guard became 0.3 ns, the second pass's hold margin 0.10 ns (its own reroute moved
hold by less than 5 ps), and the balance at the tree lost its guard.

Runs
----

``stripe-26`` and ``top-29`` ran in a clean clone of the branch with ``make -j3 -k signoff SIGNOFF_ARGS=--record``.
The clone was first started at ``28baa88``; before its ECO it was moved to ``6e3697f`` (the ECO's guard) and then
stopped, moved to ``d3c7fc4`` and restarted from the clock tree stage (synthesis and placement do not read the
changed settings). ``top-30`` and ``top-31`` were built in the same clone and in a copy of it:

* ``stripe-26`` (``d3c7fc4``): SIGNOFF PASS, 28 checks. Its ECO's first pass held 2 leaves by the guard and added
  125 hold cells (+0.34 ns setup, +0.10 ns hold at its end); the second made 11 leaves larger (worst 0.255 ns), took
  back 4 front buffers and added 69 hold cells.
* ``top-29`` (``d3c7fc4``, on ``stripe-26``'s views): SIGNOFF FAIL on ``slack`` and the setup goal, -0.599 ns on five
  paths from the one startpoint ``u_lane_align/stripe_frontier_tag[5]`` into ``u_fifo2``. The capture leaf sat
  0.56 ns before the launch leaf, held early by the guard for its own launched paths, and the data path ran
  through an ``sg13g2_xnor2_1`` on 98 fF (1.02 ns), another on 53 fF and an ``sg13g2_buf_1`` on 96 fF, between two
  clusters of ``u_fifo2``'s logic about 270 um apart. Everything else passed; flat setup -0.214 ns on the same path.
* ``top-30`` (``c596330``): the top's ECO again from its routed database, with the capture-aware guard and the
  first pass's strengthening. The strengthening, timed just after the first pass took 106 chained rebuffer cells
  out of ``u_fifo2``, chose six stages that sign-off's extraction did not find slow. Timed on sign-off's
  extraction in a session: -0.29 ns on the same path. Its sign-off run was stopped.
* ``top-31`` (``2fa0878``): the fifth pass, ``func:slow:setup``, on ``top-30``'s result. It buffered the two
  ``sg13g2_xnor2_1`` and made five buffers larger (7 cells, 14 nets routed again). ``signoff run --record`` on it:
  SIGNOFF PASS, 29 checks, setup +0.699 ns, hold +0.090 ns. Its GDS was first left unmerged by a finish without the
  GDS step, which the first sign-off start caught in ``lvs`` (179 shapes and 97 cells differing from the database);
  the GDS was written and sign-off run again from the start.

``runs/signoff.csv`` holds the figures of ``stripe-26`` and ``top-31`` (commit ``aaec222``), and the release run
below is the clean rebuild of that commit.

Figures
-------

Sign-off figures of ``stripe-26`` and ``top-31``; skew and insertion delay from ``make check-clock-tree`` and flat
slack from ``make flat-timing`` on them (flow's extraction, both levels flat); cells from ``make check-cells``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``stripe-22``, ``top-25``)
     - Candidate (``stripe-25``, ``top-28``)
     - 1.1 (``stripe-26``, ``top-31``)
     - Target
   * - Stripe power (mW)
     - 67.86
     - 53.53
     - 51.73
     - 60
   * - Stripe clock / sequential / combinational power (mW)
     - 32.86 / 27.70 / 7.18
     - 19.66 / 27.55 / 6.19
     - 17.88 / 27.55 / 6.17
     - clock 24.6
   * - Top clock power (mW)
     - 15.21
     - 7.60
     - 7.58
     - 12.2
   * - Top power, each stripe at its own run's figure (mW)
     - 299.8
     - not counted
     - 227.5
     - \-
   * - Stripe / top cell area (um2)
     - 770,233 / 268,440
     - 675,528 / 239,884
     - 671,491 / 238,967
     - stripe 700,000
   * - Cells as placed, stripe / top / all levels
     - 39,685 / 15,030 / 173,770
     - 36,169 / 13,234 / 157,910
     - 35,807 / 13,221 / 156,449
     - plan 79,000
   * - Hold cells, stripe / top
     - 3,099 / 552
     - 1,291 / 627
     - 1,310 / 517
     - stripe 1,550
   * - Tie cells, stripe / top
     - 5,487 / 2,600
     - 1,029 / 736
     - 1,029 / 745
     - \-
   * - Setup, stripe / top (ns, sign-off, slow)
     - +0.527 / +0.260
     - +0.032 / +0.051
     - +0.311 / +0.699
     - +0.25
   * - Hold, stripe / top (ns, sign-off, fast)
     - +0.094 / +0.041
     - +0.063 / +0.061
     - +0.099 / +0.090
     - no worse than 1.0
   * - Flat setup / hold (ns)
     - +0.691 / +0.045
     - +0.422 / +0.051
     - +0.778 / +0.069
     - +0.25 / +0.045
   * - Clock slew, stripe / top (ps, typical)
     - 40.5 / 103.3
     - 157.0 / 122.3
     - 125.7 / 130.6
     - 150
   * - Skew inside each stripe, slow / fast (ns, flat)
     - 0.513 / 0.329
     - 0.360 / 0.225
     - 0.278 / 0.174
     - 0.25 (slow)
   * - Skew over both levels, slow / fast (ns)
     - 0.661 / 0.534
     - 0.517 / 0.487
     - 0.595 / 0.381
     - 0.55 / 0.45
   * - Insertion delay, slow (ns)
     - 4.439
     - 4.861
     - 4.475
     - 4.44
   * - East region's skew, slow (ns, flat)
     - \-
     - \-
     - 0.341 (3.880 to 4.221)
     - \-

The cell counts over all levels stand against the plan's 79,000 and the estimate of about 103,000 corrected after
the first synthesis (``synthesis_sizing.rst``); synthesis gives 98,007 over all levels, since the RTL is unchanged.

Targets missed
--------------

Attempts at the clock-tree targets: ``stripe-23`` (leaves balanced on placement estimates only), ``stripe-24`` (a
trunk buffer every 150 um, stopped after its ECO), ``stripe-25`` (leaves balanced again in the ECO) and
``stripe-26`` with ``top-29`` to ``top-31`` (the ECO's balance bounded by slew at every pin and by a setup guard,
and a second pass). Three targets are still missed, and stand in ``signoff/pending``:

* Skew inside each stripe, 0.278 ns against 0.25 ns. Between the 1st and 99th percentile the stripe's registers lie
  within 0.116 ns (sign-off's extraction, slow corner). The earliest, at 2.687 ns, are four registers of
  ``u_cfg_station`` (``map_req_valid``, ``table_req_valid``) and ``u_peak_detect`` (``maximum_chain[26]``,
  ``[27]``) on one leaf that both ECO passes held by the guard: they launch the configuration station's read path
  into ``local_q_rdata``, the stripe's worst setup path at +0.311 ns, so each step of delay there costs setup one
  for one. The latest, at 2.977 ns, are the four registers behind the gap's gate copy
  ``u_line_buffer/g_position[17]``, behind the detour buffer at the offset map's end and four of the tree builder's
  delay buffers.
* Skew over both levels at the slow corner, 0.595 ns against 0.55 ns. The earliest registers, at 3.880 ns, are the
  eight of one leaf of the east region: ``u_fifo1``'s ``sram_count[1]`` to ``[4]`` and ``read_word[8]`` and
  ``[13]``, ``u_event_merger/frame_count[0]`` and ``u_lane_align/stripe_frontier_tag[4]``. The last launches the
  frontier compare into ``u_fifo2``, the top's worst path family, so the guard of the first ECO pass held the leaf
  early (the pass's balance reported three leaves held, the earliest 0.264 ns before its target); the setup pass
  that later took that path to +0.699 ns comes after the balance. The next register of the top is at 4.026 ns
  (``u_fifo1``'s SRAM clock pins) and the latest of all in ``u_stripe0`` at 4.475 ns: without that leaf the skew
  would be 0.449 ns.
* Insertion delay, 4.475 ns against release 1.0's 4.439 ns, 0.035 ns over. The stripes' clock pins see the clock at
  1.86 to 1.94 ns and their latest registers 2.53 to 2.54 ns after that, behind a tree of smaller buffers with more
  stages than release 1.0's.

Each miss is held by a path whose setup the guard protects. Meeting the targets needs those paths faster, so that
their leaves can take the delay: the configuration station's read path in the stripe, and at the top the frontier
compare, for which the top's setup pass would have to run ahead of the leaf balance, or the balance again after it.

Strict antenna deck
-------------------

``make check-antenna-strict`` on ``top-31``'s GDS, with ``stripe-26`` inside (17.0 minutes):

.. code-block:: text

   rule                 hits      worst
   Ant.b_Metal3            3      200.6
   Ant.b_Metal4            3      200.6
   Ant.b_Metal5            3      200.6
   Ant.b_TopMetal1         3      200.6
   Ant.b_TopMetal2         3      200.6

   gates with a hit: 3
     in cell ecp_stripe: 3
   gates over a ratio of 220: 0
   worst ratio: 200.6 (Ant.b_Metal3 at 980.93, 496.48 in cell ecp_stripe)
   PASS antenna_strict

The three gate shapes lie inside the stripe on the input of one repeater, ``wire14442/A`` (``sg13g2_buf_4``), on
``net14438``, a 378 um net between two repeaters of the stripe's own repair (``wire14443`` at 599.5, 491.4 um to
``wire14442`` at 977.8, 495.2 um). It is neither a clock nor a tie net. The stripe's cell is counted once, so each
of the four instances carries the same gate. It stays under the 220 that the check accepts, and is not fixed. The
same deck on ``top-29``'s GDS gave the same three shapes.

Release 1.0's 12 gates (``top_antenna_strict.rst``) are gone. The six over 220 were on lane bit 33, driven in
release 1.0 by ``hold18532``, a hold cell 131 um inside the sending stripe, which joined the net only through
Metal4. In release 1.1 ``lane_e_word[33]`` is driven by its output buffer (``output6039``) beside the pin, and no link
output of the stripe is driven by a hold cell (23 of them were in release 1.0: 7 lane words, 5 lane frontier rows,
11 halo values), since the ECO reads its port budgets after sign-off's parasitics. The other gates of release 1.0
(``chain_value[465]`` in the stripe, the FIFO clock pins and ``u_fifo0/read_word[15]`` at the top) have no hit.

Release run
-----------

``make -j3 -k signoff`` from a clean clone of ``aaec222`` with ``build/`` linked to an empty cache folder (runs
``stripe-26b`` and ``top-31b``, 105 minutes on 15 cores, beside a CI run of the same commit for its first 26
minutes): SIGNOFF PASS at ``ecp_stripe`` (29 checks) and at ``gundi_ecp`` (30 checks), ``record`` passing at both,
so every recorded figure lies within 2% of ``stripe-26``'s and ``top-31``'s; the figures read equal them. The top's
setup pass made the same changes as in ``top-31``. ``make flat-timing``, ``check-x``, ``check-scan``,
``check-cells``, ``check-latency`` and ``check-utilization`` pass; ``make check-clock-tree`` fails on the three
targets above (4.475 ns, 0.595 ns, 0.278 ns), so the make ends with an error. ``make check-feedthroughs`` and
``make handoff`` then passed in the same checkout (22 views). ``signoff run --release`` was not run. CI
(``.ci/run``, empty home folder) passed on ``aaec222`` in 26 minutes.
