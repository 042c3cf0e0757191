Releases
========

Every release of gundi-ecp is one commit from which ``make -j3 -k signoff`` rebuilds both levels, ``ecp_stripe``
and ``gundi_ecp``, from synthesis to GDS and runs sign-off and the project's checks on them. Releases 1.0 and 1.1
share the RTL frozen at ``f2c2b50`` with the one later change ``b056041``. Release 1.2 changes the function, so it
is an ECO on the routed top of release 1.1. Every figure here names the run that made it, and the table of runs in
``runs/README.rst`` gives the other figures of those runs.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Result
   * - 1.0
     - ``d7f3567``
     - ``stripe-22`` and ``top-25``
     - SIGNOFF PASS at both levels, and ``signoff run --release`` passing at both
   * - 1.1
     - ``aaec222``
     - ``stripe-26b`` and ``top-31b``
     - SIGNOFF PASS at both levels, with three of release 1.1's own clock-tree targets missed
   * - 1.2
     - pending
     - pending
     - pending

Release 1.0
-----------

Release 1.0 contains the RTL frozen at ``f2c2b50`` with the change ``b056041``, the testbench, the constraints of
both modes, the flow of both levels from synthesis to GDS with its ECO stage, the sign-off configuration, the
documents in ``doc/`` and the records in ``runs/``. ``make handoff`` gathers the hand-off views of both levels (GDS,
LEF, Liberty at three corners, netlist, SPEF and the SDC of each mode), and ``doc/integration.rst`` says what each
view is for and which figures are estimates.

The release run cloned commit ``d7f3567`` into an empty folder, linked ``build/`` to an empty cache folder and ran
``make -j3 -k signoff``. It built both levels from synthesis to GDS with their ECOs, ran sign-off on both (the
stripe's beside the top's flow) and then the project checks, in 99 minutes on 15 cores (runs ``stripe-22`` and
``top-25``). With nothing open at either level, ``signoff run --release`` then ran on each level in the same
checkout and gave SIGNOFF PASS at ``ecp_stripe`` (29 checks) and at ``gundi_ecp`` (30 checks). Its ``lock``,
``frozen``, ``rebuilt`` and ``faults`` checks were not applicable, nor was ``levels`` at the stripe.

The run before it, on commit ``fa9cc2b`` (runs ``stripe-21`` and ``top-24``), passed at the stripe and failed at the
top on one ``drc`` marker of rule TM2.bR. Its checks also failed on ``make check-drc-srams``, which found none of the
markers it stood in for. Commit ``7fa58c9`` narrows the last TopMetal2 pair, and ``d7f3567`` retires that check.

Release 1.0 closed the static IR drop of the top (``runs/top_ir.rst``), the clock skew over both levels, flat timing
at both corners in both modes, and the top's hold at its ports.

Release 1.0's ECO reads the level's SDC before sign-off's parasitics, so its port budgets count from a clock tree
without wires (0.203 ns off on the stripe in run ``stripe-22``, ``runs/hold_margins.rst``). Release 1.1 reads the
SDC again after them. Release 1.0's commits keep the fault.

Release 1.1
-----------

Release 1.1 recovers power and area from the clock trees, the hold cells and the tie cells. The RTL, the testbench
and the outline of both levels are release 1.0's, and the bench was locked for it (``tb/``, ``tests/cases/`` and
both ``designs/*.json``). Both levels' trees are built from ``sg13g2_buf_2`` to ``sg13g2_buf_8`` where release 1.0
used only ``sg13g2_buf_16``. Their leaves are balanced by size and by buffers in front of them, once on placement
estimates after the tree and again in the ECO on sign-off's extraction (``flow/scripts/clock_balance.tcl``). The
balance keeps the slew limit at every clock pin, and it makes a leaf later only while the paths that its registers
launch keep a setup guard. The stripe's ECO runs twice, the second pass on the extraction of the first pass's routed
result. The top's ECO ends with a setup pass that strengthens the slow stages of its worst paths. Tie cells are
shared within the fanout limit of 8 and 40 um (``flow/scripts/share_ties.tcl``), the flow's hold margins come from the
measured correlation with sign-off (``runs/hold_margins.rst``), and the hold repair keeps the setup margin first.

The release run cloned commit ``aaec222`` into an empty folder, linked ``build/`` to an empty cache folder and ran
``make -j3 -k signoff`` (runs ``stripe-26b`` and ``top-31b``, 105 minutes on 15 cores). Both levels gave SIGNOFF
PASS, at ``ecp_stripe`` with 29 checks and at ``gundi_ecp`` with 30, and their figures equal those that
``runs/signoff.csv`` holds from runs ``stripe-26`` and ``top-31``. Every project check passes except
``make check-clock-tree``, which misses three of release 1.1's clock-tree targets by 0.028 to 0.045 ns. They stand
in ``signoff/pending``. ``make check-feedthroughs`` and ``make handoff`` passed after it in the same checkout and
gathered 22 views. ``signoff run --release`` was not run on release 1.1. The release run's checkout had no copy of
the locked limits beside it, so sign-off's ``lock`` check was not applicable there. In the working checkout,
``signoff run --only lock`` passes at both levels on the same limits files. CI (``.ci/run``) passed on ``aaec222``
in 26 minutes, in a fresh clone with an empty home folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``stripe-22``, ``top-25``)
     - 1.1 (``stripe-26b``, ``top-31b``)
     - Target of 1.1
   * - Stripe power
     - 67.86 mW
     - 51.73 mW
     - at most 60 mW, met
   * - Stripe clock / sequential / combinational power
     - 32.86 / 27.70 / 7.18 mW
     - 17.88 / 27.55 / 6.17 mW
     - clock at most 24.6 mW, met
   * - Top clock power
     - 15.21 mW
     - 7.58 mW
     - at most 12.2 mW, met
   * - Top power, each stripe at its own run's figure
     - 299.8 mW
     - 227.5 mW
     - \-
   * - Stripe cell area
     - 770,233 um2
     - 671,491 um2
     - at most 700,000 um2, met
   * - Top cell area
     - 268,440 um2
     - 238,967 um2
     - \-
   * - Cells as placed over all levels
     - 173,770
     - 156,449 (four stripes of 35,807 and the top's 13,221)
     - plan 79,000, estimate corrected after the first synthesis about 103,000
   * - Hold cells, stripe / top
     - 3,099 / 552
     - 1,310 / 517
     - at most 1,550 in a stripe, met
   * - Tie cells, stripe / top
     - 5,487 / 2,600
     - 1,029 / 745
     - shared, met
   * - Setup, stripe / top (sign-off, slow)
     - +0.527 / +0.260 ns
     - +0.311 / +0.699 ns
     - at least +0.25 ns, met
   * - Hold, stripe / top (sign-off, fast)
     - +0.094 / +0.041 ns
     - +0.099 / +0.090 ns
     - no worse than 1.0, met
   * - Flat setup / hold
     - +0.691 / +0.045 ns
     - +0.778 / +0.069 ns
     - +0.25 / +0.045 ns, met
   * - Clock slew, stripe / top (typical)
     - 40.5 / 103.3 ps
     - 125.7 / 130.6 ps
     - 150 ps, met
   * - Skew inside each stripe, slow (flat)
     - 0.513 ns
     - 0.278 ns
     - at most 0.25 ns, missed
   * - Skew over both levels, slow / fast
     - 0.661 / 0.534 ns
     - 0.595 / 0.381 ns
     - 0.55 / 0.45 ns, slow missed, fast met
   * - Insertion delay, slow
     - 4.439 ns
     - 4.475 ns
     - at most 4.44 ns, missed
   * - Static IR drop, stripe / top
     - 0.163% / 0.797%
     - 0.106% / 0.607%
     - 1.5% per level
   * - Strict antenna deck, top GDS with the stripe
     - 12 gates with a hit, 6 over 220 (worst 234.6)
     - 1 gate with a hit inside the stripe (200.6), none over 220 (run ``top-31``)
     - \-

Release 1.0's six gates over 220 on the strict antenna deck were on lane bit 33, driven then by a hold cell deep
inside the sending stripe (``runs/top_antenna_strict.rst``). In release 1.1 no link output of the stripe is driven
by a hold cell (``runs/release_1_1.rst``).

Each of the three misses stood after the attempts of runs ``stripe-23``, ``stripe-24``, ``stripe-25`` and
``stripe-26``:

* Insertion delay, 4.475 ns against 4.44 ns. The latest register lies in ``u_stripe0``, behind a tree of smaller
  buffers with more stages than release 1.0's.
* Skew over both levels at the slow corner, 0.595 ns against 0.55 ns. The earliest eight registers, at 3.880 ns,
  share a leaf of the east region with ``u_lane_align/stripe_frontier_tag[4]``, which launches the top's worst path
  family into ``u_fifo2``. The setup guard held that leaf early, before the ECO's setup pass mended the path.
  Without that leaf the skew would be 0.449 ns.
* Skew inside each stripe, 0.278 ns against 0.25 ns, while the 1st to 99th percentile lies within 0.116 ns. One leaf
  of ``u_cfg_station`` and ``u_peak_detect``, whose registers launch the configuration station's read path, is held
  early by the setup guard, and the gap's gate copy behind the detour at the offset map's end is the latest.

Meeting them needs those launched paths to be faster, so that their leaves can take the delay. At the top, the setup
pass would have to run ahead of the leaf balance, or the balance again after it.

The records of release 1.1 are ``runs/release_1_1.rst`` (the candidate's faults, the changes, trials and runs),
``runs/release_1_1_candidate.rst`` (runs ``stripe-25`` and ``top-28``), ``runs/stripe_clock_1_1.rst`` (trials at
the tree, runs ``stripe-23`` and ``stripe-24``), ``runs/stripe_clock_tree_10.rst`` (release 1.0's tree taken
apart), ``runs/hold_margins.rst`` and ``runs/top_antenna_strict.rst``. The trees before are pictured in
``runs/pictures/ecp_stripe_clock_tree_22.png`` and ``gundi_ecp_clock_tree_25.png``, and after in
``ecp_stripe_clock_tree_26.png`` and ``gundi_ecp_clock_tree_31.png``.

Release 1.2
-----------

Release 1.2 is a functional ECO on the routed top of release 1.1. It removes the output cycles that the merger loses
while one stripe is idle, by letting each FIFO's head queue take a word past the SRAM whenever no stored word waits
for its read (``eco/rtl.patch``). The stripes and release 1.1's databases are unchanged, and ``make eco`` builds the
ECO in ``build/eco`` from release 1.1's final top database. It is not signed off yet: run ``eco-3`` is routed with no
DRC marker and passes ``frozen``, ``equiv``, ``rtl``, ``lvs``, ``drc``, ``bench`` and ``gatesim``, but misses setup in
the new head-queue logic, which the ECO did not repair then (``runs/top_eco_12.rst``). Run ``eco-4`` repairs the
new cells at global route and reaches -2.49 ns there and -3.776 ns at sign-off (slow corner; only ``frozen``,
``slack``, ``electrical`` and ``clocks`` were run on it); the table keeps ``eco-3``'s whole sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``stripe-26b``, ``top-31b``)
     - 1.2 (``eco-3``)
   * - Output cycles lost, idle-stripe case (four idle stripes)
     - 16 (release 1.1's RTL with the patched bench, ``runs/top_idle_stripe.rst``)
     - 0
   * - Output throughput, workload run
     - 1.0 event per cycle
     - 1.0 event per cycle
   * - Stripe event register to merger input register
     - 4 cycles for every stripe
     - 4 cycles for every stripe (``eco-check-latency``)
   * - Top setup (sign-off, slow)
     - +0.699 ns
     - -11.542 ns
   * - Top setup (sign-off, typical)
     - +2.283 ns
     - -3.184 ns
   * - Flat setup (func, slow)
     - +0.778 ns
     - -9.916 ns
   * - Skew over both levels, slow / fast
     - 0.595 / 0.381 ns
     - 0.531 / 0.381 ns
   * - Insertion delay, slow
     - 4.475 ns
     - 4.475 ns
   * - Cells added and taken out by the ECO
     - \-
     - 3,461 and 3,079 (sign-off's ``frozen``)
   * - Sign-off of the top
     - SIGNOFF PASS (30 checks)
     - SIGNOFF FAIL on ``slack``, ``electrical`` and ``clocks``, listed in ``signoff/pending``

Release 1.1's count of lost cycles comes from the idle-stripe case, which release 1.1's bench did not have. The
integration notes of release 1.1 gave it as about one output cycle in 600.

Rebuilding a release
--------------------

You rebuild a release from its own commit in a clean clone, with ``build/`` linked to an empty folder:

.. code-block:: sh

   git clone <repository> gundi-ecp-1.1
   cd gundi-ecp-1.1
   git checkout aaec222
   ln -s <empty cache folder> build
   make -j3 -k signoff

The later commit in each row below changes only documents, run records, pictures and the reasons in
``signoff/pending``, so it builds the same design as the release commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit to check out
     - Rebuilt in
     - Result
   * - 1.0
     - ``d7f3567``, or ``58906ee``
     - runs ``stripe-22b`` and ``top-25b`` from ``58906ee`` on 2026-12-23, 99 to 108 minutes on 15 cores
     - SIGNOFF PASS at both levels, every project check passing, every sign-off figure equal to ``stripe-22`` and
       ``top-25``'s
   * - 1.1
     - ``aaec222``, or ``169ff11`` (main at release 1.1)
     - runs ``stripe-26b`` and ``top-31b`` from ``aaec222``, 105 minutes on 15 cores
     - SIGNOFF PASS at both levels, and ``make check-clock-tree`` failing on the three targets in
       ``signoff/pending``, so the make ends with an error

Note that a rebuild of release 1.0 keeps the fault of its ECO's port budgets (section Release 1.0).
