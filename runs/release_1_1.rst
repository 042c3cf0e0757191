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
  ``sg13g2_xnor2_1`` and made five buffers larger (7 cells, 14 nets routed again). Sign-off's run of this result
  follows below.
