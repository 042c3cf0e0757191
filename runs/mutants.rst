Mutants and coverage of the top-level testbench
===============================================

The mutant check was run with ``signoff run <configuration> --only mutants`` on the RTL of commit c3d3a50 and the
testbench of commit 3f0f41b. Coverage was run once on the same sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Bar
   * - General mutants caught
     - 21 of 30
     - 26 of 30
     - 26
   * - Control mutants caught
     - 17 of 20
     - 18 of 20
     - 14
   * - Lines covered
     - 
     - 99.2% (1,150 of 1,159)
     - 90%
   * - Branches covered
     - 
     - 98.7% (455 of 461)
     - 90%

The first run left nine survivors. The testbench was strengthened, never the design: the cases now put a pixel at
and just above the threshold in every stripe, raise each review pattern to a different peak so that every halo value
bit is set and cleared, place plateaus inside every stripe, and add a case (``frontier``) whose frames end on an
event in the last column of row 127, saturate three stripes beside an idle one, and force centroid stalls with
table writes. The AXI master now drives inverted values after each handshake, which catches a slave that samples
the bus after it has accepted.

Six mutants survive. None changes the ports for any input that the interface allows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why no test at the ports can see it
   * - 3
     - ``line_buffer.sv:192``, west halo tap gate
     - It needs a beat of the next frame at chain position 80 during the flush, which beats cannot reach.
   * - 5
     - ``pixel_correct.sv:116``, offset read
     - The offset register would load every cycle, but the SRAM output changes only on a read.
   * - 6
     - ``peak_resolve.sv:162``, tie-bridge compare inverted
     - A linking pixel equal to a candidate's neighbour is itself a local maximum of that value, so the inverted
       compare never meets a candidate.
   * - 25
     - ``sram_256x64.sv:18``, read enable held during writes
     - Write-through changes the SRAM output only after the table-word register has taken the read.
   * - 92 (control)
     - ``pixel_correct.sv:137``
     - It differs only after a map time-out, which cannot occur at P = 2.
   * - 94 (control)
     - ``stripe_input.sv:72``
     - It needs a row start inside an open row, which the interface forbids.

Coverage misses the queue overflow and QUEUE_DROP saturation (not reached at P = 2), partial write strobes in the
configuration station and the status block, the map time-out branch, and one tie-bridge arm of ``peak_resolve``
(``peak_resolve.sv:168``) that is reachable but not built by any case yet.

Random starts and the stripe's own mutants
------------------------------------------

Seven of the twelve bench runs now start from random register values (``+verilator+rand+reset+2`` with a fixed seed)
or from all ones. On the RTL before commit ``f2c2b50`` six of them fail (spurious events from stale line-buffer
flags, and AXI ready or response flags set during reset); on the frozen RTL all twelve pass, and 186 further runs
of six tests from seeds 1 to 30 and all ones passed in a scratch build. The all-ones run passes on both RTL
versions, so it does not tell them apart.

A new case (``ties``, written by ``tests/make_ties_case.py``) places shoulders and near ties in eight directions,
two-row tie bridges and lone peaks at the first row of back-to-back frames. With it, and with the random starts,
the stripe's own mutants (drawn in ``u_stripe0``) pass their bars in run stripe-13's sign-off and in a separate
mutant run, and the top's still pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stripe before
     - Stripe after
     - Top after
   * - General mutants caught
     - 23 of 30
     - 26 of 30
     - 27 of 30
   * - Control mutants caught
     - 13 of 20
     - 17 of 20
     - 18 of 20

The new case catches the bridge compare (``peak_resolve.sv:169``), the shoulder compare (``peak_detect.sv:174``), a
stray valid beat at chain position 48 and the link chain moving while idle. The stripe's survivors cannot be
reached from the top: ``u_stripe0``'s lane stations carry only the top's tie-offs, its west halo column is tied to
zero, an empty beat can be inserted only at positions 0, 16, 32, 48 and 64 because idle cycles come only between
rows, the configuration hop field is read only with valid, and a halo candidate load reaches the neighbour one edge
after it samples. A bench that drives the stripe's own ports would reach the first two.

Coverage with the ties case
---------------------------

A coverage run on commit ``ddb84a2`` (``--only bench,coverage``) reaches 99.8% of lines (1,166 of 1,168) and 99.6%
of branches (461 of 463). The tie-bridge arm at ``peak_resolve.sv:168``, listed above as unreached, is now taken by
the ties case. Its bridges from (r-1, c-2) through (r-1, c-1) or (r, c-1) hold 43 candidates that only this arm
drops, in local columns 0 and 1 through the west halo and in columns 12, 13, 30 and 31. A scratch build with the arm
switched off fails the ties run at the first of them (frame 1, row 68, chip column 126).

The empty run also takes that branch, but only during reset from its all-ones start. The coverage figure alone would
therefore not show a loss of these bridges. Only the map time-out branch (``cfg_station.sv:270``) and a partial write
strobe of the scratch register (``status_block.sv:123``) stay unreached.

Main's RTL
----------

On main's RTL (commit ``38cf418``: release 1.2's head queue and the stripe input's mend) the top's mutant check
passed twice. The first run, on the testbench of ``38cf418``, left three general and two control survivors. The
second, ``signoff run signoff/gundi_ecp.toml --only mutants`` on the testbench of ``a3f689e``, passed in 1,909 s
with three general and one control survivor:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1909 s
   note: survivor 3 (all): rtl/line_buffer.sv:194: '~position_insert[POSITION]' stuck at 1
   note: survivor 5 (all): rtl/pixel_correct.sv:116: offset_pin_enable stuck at 1 in 'offset_pin_enable & ~sram_write'
   note: survivor 25 (all): rtl/sram_256x64.sv:18: write stuck at 0 in '~write'
   note: control: set aside by rule, without proof, and redrawn: 106
   note: survivor 92 (control): rtl/pixel_correct.sv:137: map_req_valid stuck at 1 in '~map_access | map_req_valid'

The control survivor of the first run, 102 (``stripe_input.sv:75``, the last-row term of the frame start stuck at
0), is caught by the test ``lost_beat_last_row`` added in ``a3f689e``. The four survivors are the release's mutants
3, 5, 25 and 92 above, at the lines they now stand on, for the reasons given in the first table. The control mutant
94 of release 1.1 (a row start inside an open row) no longer survives, since such a row start is now a legal input
that opens the next row and the stray tests drive it. The stripe's own mutants were not run on main's RTL.

The stripe's own mutants on main's RTL ran in the sign-off of run stripe-28 (commit ``beaa199``) and passed their
bars, 26 of 30 general and 16 of 20 control mutants caught. The survivors are general mutants 7
(``lane_station.sv:21``, ``out_frontier_tag`` never reset), 8 (``peak_detect.sv:90``, one bit of a window compare
stuck at 0), 21 (``line_buffer.sv:80``, ``~frozen[position]`` inverted) and 29 (``line_buffer.sv:128``, a constant
bit of the insert branch inverted), and control mutants 98 (``line_buffer.sv:128``), 103 (``cfg_station.sv:81``,
``cfg_w_req_valid`` stuck at 1), 107 (``halo_link.sv:98``, the east candidate load stuck at 1) and 113
(``peak_resolve.sv:208``, a link chain advance stuck at 1). Whether each can be seen at the stripe's ports, and
through the top, has not been worked out for main's RTL, and no test has been added for them yet.

The control vote's RTL
----------------------

On the RTL of commit ``e0145d5`` (the pixel-control vote) a run of
``signoff run signoff/ecp_stripe.toml --only lock,design,bench,mutants,coverage`` passed the stripe's bars with 27 of
30 general and 16 of 20 control mutants caught, and left these survivors. The answers were tested in a scratch build
of the mutated bench with each mutant switched on.

Mutants 7, 103 and 108 change only the stripe's own ports, in cycles where the top does not read them. A set of
checks on the stripe's ports, named from the top's bench as ``dut.u_stripeK``, caught all three in that scratch build,
but sign-off's ``design`` check fails a bench that reaches inside the design (56 places), so the checks were taken
out again (commit ``fa6df8d`` added them, the commit after ``dfaa413`` removed them). They stay survivors. A bench of
the stripe's own ports, listed as an extra bench of the stripe, would be the test for them, and none is written.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Answer
   * - 7
     - ``lane_station.sv:21``, ``out_frontier_tag`` never reset
     - Survives. The lane tag holds its value for one cycle after the stripe's reset begins, while the top's lane
       padding is already in reset, so only the stripe's port shows it.
   * - 9
     - ``peak_detect.sv:90``, compare of halo column -1 against the pixel below it, low bit stuck at 0
     - Caught by the ties run, whose new edge shoulders put an odd pixel below the halo column. The shoulder right
       of the edge then gives an extra event.
   * - 22
     - ``line_buffer.sv:80``, insert at position 30
     - Not reachable. It needs an idle flush cycle after exactly 30 beats of the next frame, and rows of 16
       uninterrupted beats put that boundary only at 0, 16, 32, 48 or 64. Only a fault on all four stripes
       interrupts a row, and the frame that holds it is unreliable. This was reasoned, not simulated.
   * - 95 (control)
     - ``line_buffer.sv:122``, ``valid_q`` of position 53 never reset
     - Not visible. It differs only in the first cycle of the reset, when every port register of the stripe is
       held in reset and no other register loads.
   * - 98 (control)
     - ``line_buffer.sv:128``, insert value of ``first_q`` at position 62
     - Not reachable, for the reason given for mutant 22: an insert at position 62 needs a boundary after 62 beats.
   * - 103 (control)
     - ``cfg_station.sv:81``, hop field loaded without valid
     - Survives. The request fields change without a request, which only the stripe's port shows: the next
       station and the status block read them only with valid.
   * - 108 (control)
     - ``halo_link.sv:112``, east candidate loaded every cycle
     - Survives. Interior columns' flags appear on the port for one cycle each, and the neighbour samples the port
       one edge after the real load, so only the stripe's port shows it.

The whole mutant check has not been run again on ``fa6df8d`` outside the sign-off runs recorded in
``control_vote.rst``.

At the top, ``signoff run signoff/gundi_ecp.toml --only mutants`` on ``e0145d5`` failed its general bar with 25 of
30 caught (26 needed). Survivors 3, 5, 26 and 92 (control) are the mutants 3, 5, 25 and 92 of the first table, at
the lines they now stand on. The two new ones are answered on the testbench of the commit after ``fa6df8d``, in a
scratch build of the mutated bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Answer
   * - 0
     - ``centroid.sv:125``, stripe 1, ``table_need`` stuck at 1 in the stall term
     - Caught by the backlog run. Frame 7, sent again with ``table_en`` = 0, now has its table writes aimed at
       each stripe while its centroid holds events of the middle columns, which leave as soon as they reach the
       merger. The extra stall moves beat 148 by one cycle.
   * - 7
     - ``peak_queue.sv:190``, stripe 2, tag bit 0 of queue entry 9 stuck at 0
     - Caught by the backlog run. Frame 8 is sent a third time, with frame tag 3, and a table write is forced into
       each dense row, so every entry of every stripe's candidate queue is read back from storage. Entry 9's event
       carries tag 2 and frame 11 loses it.

The aim of frame 7's writes has no self-check, so a change of latency would weaken that test without failing it.
Frame 8's writes check that each one waited the full table wait, which catches a write that arrives early but not
one that arrives late.

In run top-34's sign-off (testbench of ``c6d12a1``) the top's mutant check passed with 27 of 30 general and 19 of 20
control mutants caught. Mutants 0 and 7 are caught; the survivors are 3, 5, 26 and 92 (control), answered in the
first table.
