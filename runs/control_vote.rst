Layout of the pixel-control vote: runs stripe-29, top-34 and top-35
====================================================================

Commit ``a2a9a1c`` makes each stripe follow the pixel controls that two of three stripes agree on
(``rtl/control_vote.sv``, with the controls passed on over ``halo_link``), so that a fault in one stripe's
controls no longer leaves that stripe out of step. The stripe grows by 229 flops, and its pixel path by 5 edges.
Both levels are laid out again from synthesis by the Makefile's recipes (``make stripe-views``, then
``make top-views``), with the second stripe ECO pass repairing hold to 0.12 ns.

Outline
-------

The first start of ``stripe-29`` sized the stripe at the flow's 52% and gave a die of 1380.48 um x 1379.70 um
(1,904,648 um2), over the stripe's die-area goal of 1,876,000 um2. The synthesised cells grew from 557,072 to
572,454 um2 with scan and ties, and at 52% the old outline had 46 um2 to spare. That start was stopped at global
placement, and the run was started again with the outline at 52.9%, which gives 1368.48 um x 1368.36 um
(1,872,573 um2). The requirements ask for a starting utilization of 52%, so ``make check-utilization`` fails on this
layout at 52.87% (see Project checks).

Stripe, run stripe-29
---------------------

Global routing had no overflow and ended at -0.304 ns of setup (TNS -9.42 ns), on the offset map's read data into
``u_pixel_correct/offset_word[50]``, where run ``stripe-28`` had +0.063 ns. Detailed routing ended its first ten
iterations at 45 markers, and its round after antenna repair at 46, shorts and spacing on Metal2 among the cells
of ``u_peak_detect``. The ECO passes then ran on sign-off's extraction of the database before each:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Cells added or changed
     - Router markers after the reroute
   * - first ECO pass, before repair
     - +0.14
     - +0.01
     - \-
     - 46 (23 nets routed again for them)
   * - first ECO pass, after the clock leaves' balance and 84 hold buffers
     - +0.28
     - +0.10
     - 2,651 (3,458 nets routed again)
     - 0
   * - second ECO pass, before repair
     - +0.17
     - +0.09
     - \-
     - \-
   * - second ECO pass, after 397 hold buffers at a margin of 0.12 ns
     - +0.35
     - +0.12
     - 404 (802 nets routed again)
     - 0
   * - final report (flow's own extraction)
     - +0.416
     - +0.110
     - \-
     - \-

The balance of the clock leaves left them from -0.283 to +0.385 ns of its 2.667 ns target after 12 rounds, with 5
leaves held by its setup guard. The routed stripe is in ``pictures/ecp_stripe_routed_29.png``.

Top, run top-34
---------------

Global routing of the top ended at -1.893 ns of setup and -2.579 ns of hold before the ECO, and detailed routing
ended with no marker. The five ECO passes, each on sign-off's extraction of the database before it:

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup before (ns)
     - Hold before (ns)
     - After
     - Cells added or changed
   * - func, slow corner, with the tap balance
     - -0.60
     - -0.06
     - +0.35 setup, +0.12 hold
     - 559 (695 nets routed again)
   * - shift, slow corner, hold
     - \-
     - \-
     - \-
     - 52 (104 nets)
   * - func, fast corner, hold
     - \-
     - 0.00
     - \-
     - 95 (190 nets)
   * - shift, fast corner, hold
     - \-
     - 0.00
     - \-
     - 41 (82 nets)
   * - func, slow corner, setup
     - +0.34
     - +0.11
     - no change needed
     - 0

The routed top is in ``pictures/gundi_ecp_routed_34.png``.

Sign-off of the stripe
----------------------

``make build/signoff/ecp_stripe.status SIGNOFF_ARGS=--record`` ran on the testbench of commit ``c6d12a1`` and failed
one check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 697 s
   PASS  mutants      2 of 2 items passed, 3388 s
   PASS  drc          3 of 3 items passed, 5172 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail pending/hold_slack_ns: nothing fails under the pending row ecp_stripe:goals:hold_slack_ns: remove the row
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=1.8726e+06 cell_area_um2=6.8523e+05 wire_length_um=2.5043e+06 power_mw=51.775
            setup_slack_ns=0.35467 hold_slack_ns=0.11372
   SIGNOFF FAIL ecp_stripe (not signed off): 28 passed; failed: goals

The hold miss of run ``stripe-28`` is mended: the second ECO pass at 0.12 ns left +0.114 ns at sign-off's
extraction, against the goal of 0.094 ns. The pending row was removed after the run had read the file. Other
figures: clock latency 2.553 ns and skew 0.355 ns at the slow corner, clock slew 131.8 ps, IR drop 0.134%
(1.61 mV), 28 of 30 general and 16 of 20 control mutants caught, 99.76% of lines and 99.69% of branches covered.
A second whole run on the same databases, without ``--record``, was started to judge ``goals`` and ``record``.

Project checks
--------------

``make -k checks flat-timing check-clock-tree check-utilization check-feedthroughs`` ran on the final databases of
``stripe-29`` and ``top-34`` with each corner's own extraction of each level:

.. code-block:: text

   mode   corner  check  WNS ns  TNS ns  failing
   func   slow    setup  0.338   0.000   0
   func   slow    hold   0.155   0.000   0
   func   fast    setup  2.771   0.000   0
   func   fast    hold   0.080   0.000   0
   shift  slow    setup  3.621   0.000   0
   shift  slow    hold   0.143   0.000   0
   shift  fast    setup  3.859   0.000   0
   shift  fast    hold   0.080   0.000   0
   PASS flat_timing

   slow corner: 26045 registers, insertion delay 4.530 ns (limit 4.44), skew 0.439 ns (limit 0.55)
   fast corner: 26045 registers, insertion delay 2.064 ns (limit 4.44), skew 0.295 ns (limit 0.45)
   check_clock_tree: failed: slow corner: skew inside u_stripe0 0.354 ns over 0.25 ns   (and u_stripe1 to 3)
   FAIL check_clock_tree

   check_utilization: failed: stripe utilization 52.87% is over 52.00% (tolerance 0.00)
   FAIL check_utilization

``check-latency``, ``check-x``, ``check-scan`` (8 chains of 748 flops a stripe, 3,253 to 3,255 through the top),
``check-cells`` and ``check-feedthroughs`` pass. The far-control hops time at +0.96 ns of hold or more at the fast
corner. The clock-tree and utilization misses stand in ``signoff/pending`` with their reasons.

What the next run needs: an outline at 52%, with the stripe's die-area goal of 1,876,000 um2 listed as pending, and
a clock-leaf balance inside the stripe that meets 0.25 ns again.

Second sign-off of the stripe
-----------------------------

``make build/signoff/ecp_stripe.status`` ran again on the same databases and testbench, without ``--record``, with
the hold row gone from ``signoff/pending``:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ecp_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the top
-------------------

``signoff run signoff/gundi_ecp.toml --record`` started about 20 minutes after the stripe's second run, which
emptied ``build/signoff/ecp_stripe`` first. The top's ``lvs`` looked for the stripe's report in that time and
stopped (``error inside/ecp_stripe: nothing shows that this macro is clean``). ``electrical`` failed at the slow
corner in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fifo3/u_sram/u_macro/A_DIN[28] 0.7971 ns (at most 0.5952)

The net is driven by ``u_fifo3/u_sram/wire9728``, a ``sg13g2_buf_1`` 290 um from the pin. Three trials of the ECO
on a scratch copy of the final database, with sign-off's extraction, showed the cause: the first pass's
``repair_design`` times the nets it rebuilds on wire-load estimates and rebuilt this one with another
``sg13g2_buf_1`` 542 um away, so the drive-up after it saw no miss; sizing before it was undone by the same rebuild;
the setup-only pass, which reads every net's extraction, sized the buffer to ``sg13g2_buf_2`` and left no pin over its
limit, and routed again with no marker. That pass now sizes up the drivers of slew misses (commit ``a47474f``); no
run has used it yet.

The top's ``drc`` of that run was still running at landing. Its back-end deck had reported 12,288
``metal1_pin_Offgrid`` markers on the kit's SRAM subcells inside the stripes, because with the stripe's report
emptied it checked inside the stripe, as in ``release_1_1_candidate.rst``. Its ``faults`` check had not started.

Top, run top-35, and one make signoff
-------------------------------------

``make -j3 -k signoff SIGNOFF_ARGS=--record`` ran on commit ``46b0ddc`` with the top's flow folders and both
levels' sign-off status files removed first. It rebuilt the top from synthesis on ``stripe-29``'s views beside the
stripe's sign-off, then signed off the top and ran the project's checks. The stripe's databases are those of
``stripe-29``.

The top's flow repeated ``top-34`` up to its last ECO pass: global routing at -1.893 ns of setup (TNS -22.70 ns) and
-2.579 ns of hold, no router marker, and the same figures and cell counts in each of the first four ECO passes. The
last pass (func, slow corner, setup only) found setup at +0.34 ns and hold at +0.11 ns on the extraction of the
passes before it, and sized the one slew miss:

.. code-block:: text

   eco: u_fifo3/u_sram/wire9728 sized up from sg13g2_buf_1 to sg13g2_buf_2 for the load on u_fifo3/u_sram/wire9728/X
   eco: 1 drivers sized up for capacitance or slew, 0 pins still over their limit
   eco: 1 cells added or changed
   eco: 2 nets routed again

Its detailed routing ended with no marker. The final top has 8,124,730 um2 of cells and macros
(``pictures/gundi_ecp_routed_35.png``).

Sign-off, both levels:

.. code-block:: text

   SIGNOFF PASS ecp_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 578 s
   PASS  lvs          11 of 11 items passed, 1164 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 2266 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 856 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gundi_ecp: 31 passed; not applicable: frozen, rebuilt, record

The stripe's figures are those of its earlier runs (``record`` wrote the same 17 figures). The top's worst slew is
now 0.420 ns at ``u_fifo2/u_sram/u_macro/A_DIN[15]`` against 0.595 ns at the slow corner. Its ``drc`` ran the main
decks with the stripe as a black box that passed its own run (the kit's extra rules are left out in a design of
over 10,000 cells) and found nothing. Other figures of the top: setup +0.338 ns (func, slow), hold +0.079 ns (func,
fast), clock slew 118.1 ps, mean clock arrival 4.379 ns at the slow corner with the port registers within 0.195 ns
of it, IR drop 0.583% on VDD and 0.612% on VSS (at the node of ``u_stripe2``), 226.69 mW for the whole macro, 99.84%
of lines and 99.58% of branches covered, and 27 of 30 general and 19 of 20 control mutants caught (survivors 3, 5,
26 and 92). Each of the seven faults of ``signoff/gundi_ecp.toml`` is caught by its named run.

The project's checks then ran on the final databases:

.. code-block:: text

   mode   corner  check  WNS ns  TNS ns  failing
   func   slow    setup  0.338   0.000   0
   func   slow    hold   0.155   0.000   0
   func   fast    setup  2.771   0.000   0
   func   fast    hold   0.079   0.000   0
   shift  slow    setup  3.621   0.000   0
   shift  slow    hold   0.143   0.000   0
   shift  fast    setup  3.859   0.000   0
   shift  fast    hold   0.079   0.000   0
   PASS flat_timing

   slow corner: 26045 registers, insertion delay 4.530 ns (limit 4.44), skew 0.439 ns (limit 0.55)
   fast corner: 26045 registers, insertion delay 2.064 ns (limit 4.44), skew 0.295 ns (limit 0.45)
   FAIL check_clock_tree
   check_utilization: failed: stripe utilization 52.87% is over 52.00% (tolerance 0.00)
   FAIL check_utilization
   make signoff exit 2

``check-latency``, ``check-x``, ``check-scan``, ``check-cells`` and ``check-feedthroughs`` pass. The clock reaches
the four stripe pins between 2.066 and 2.151 ns at the slow corner and between 0.898 and 1.016 ns at the fast
corner, as in ``top-34``. The two failing checks are the misses listed in ``signoff/pending``. Flat timing moved by
at most 1.1 ps on any bus hop against ``top-34`` (lane 3 of ``u_stripe3`` into ``u_fifo0`` +0.429 to +0.428 ns).
