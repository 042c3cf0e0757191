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
