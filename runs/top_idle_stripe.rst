Top: lost output cycles with one stripe idle
============================================

Release 1.1 loses output cycles when one stripe is idle and the other three are saturated. The idle stripe case
(``eco/cases/idle_stripe``, written by ``eco/make_idle_case.py``) makes this happen on purpose, and the testbench's
workload run counts the lost cycles against the output guarantee in the specification (Merger). The case has two
frames for each choice of idle stripe, 400 idle cycles after each frame. The first frame of each pair is the
segment layout of the frontier case (rows 0 to 31, 48 to 79 and 96 to 127). The second frame is saturated in rows 0
to 23, 40 to 63 and 80 to 103, so that every backlog drains before the next segment and before the frame ends, and
the order rule and the frame end hold the output too. No word is dropped.

On release 1.1's RTL (``eco/rtl.patch`` empty, ``eco/bench.patch`` applied) the run fails::

    [29764] workload: output cycle lost at edge 10906: frame 0, beat of row 48 of stripe 1 due, stripe 0 idle
    ...
    [29764] workload: 540 idle output cycles: next event not yet at the merger
    [29764] workload: 10 idle output cycles: a stripe without a stored word has not passed the row
    [29764] workload: 24 idle output cycles: a word is entering its FIFO
    [29764] workload: 1860 idle output cycles: the frame's first event is not yet taken
    [29764] workload: 692 idle output cycles: a stripe has not left the frame
    FIGURE idle_stripe_lost_cycles 16
    BENCH FAIL workload, cycle 29764: the output lost 16 cycles with one stripe idle

.. list-table::
   :header-rows: 1

   * - Idle stripe
     - Frames
     - Lost cycles
     - Edges of the lost cycles
   * - 0
     - 0, 1
     - 4
     - 10906, 10908, 10910, 10911
   * - 1
     - 2, 3
     - 4
     - 15802, 15804, 15806, 15807
   * - 2
     - 4, 5
     - 4
     - 20698, 20700, 20702, 20703
   * - 3
     - 6, 7
     - 4
     - 25594, 25596, 25598, 25599

All 16 lie in the first frame of each pair, at the start of the segment at row 48, and none in the second. That is
4 cycles in 2,448, about one in 600, as the integration notes give. The other eleven runs pass.

Cause
-----

The trace comes from a scratch build of the same testbench that prints the east region's FIFO and merger signals
every cycle. The lines below are frame 0 (stripe 0 idle) on release 1.1's RTL. Each line is the cycle that ends at
the given edge. The FIFO columns are those of ``u_fifo1`` (input register valid, bypass, SRAM write, read issue,
read done, read word valid, head queue valid bits and SRAM word count), and ``evt_valid`` is the output that the
receiver takes at that edge::

    edge   pop  head empty eligible | fifo1  in byp wr iss done word queue n | evt_valid
    10896  1000 1110 0001  1000     |         1  0  0   0   0    0   1111  0 | 1
    10897  1000 1110 0001  1000     |         0  0  1   0   0    0   1111  1 | 1
    10898  0010 1110 0001  0010     |         1  0  0   0   0    0   1111  1 | 1
    10899  0010 1110 0001  0010     |         0  0  1   1   0    0   0111  2 | 1
    10900  0010 1110 0001  0010     |         1  0  0   1   1    0   0011  1 | 1
    10901  0010 1110 0001  0010     |         0  0  1   0   1    1   0001  1 | 1
    10902  0010 1110 0001  0010     |         1  0  0   1   0    1   0001  1 | 1
    10903  0010 1110 0001  0010     |         0  0  1   0   1    0   0001  1 | 1
    10904  0000 1100 0001  0000     |         0  0  0   1   0    1   0000  1 | 1
    10905  0010 1110 0001  0010     |         1  0  0   0   1    0   0001  0 | 1
    10906  0000 1100 0001  0000     |         0  0  1   0   0    1   0000  1 | 0
    10907  0010 1110 0001  0010     |         1  0  0   1   0    0   0001  1 | 1
    10908  0000 1100 0001  0000     |         0  0  1   0   1    0   0000  1 | 0
    10909  0000 1100 0001  0000     |         1  0  0   1   0    1   0000  1 | 1
    10910  0100 1110 0001  0100     |         0  0  1   0   1    0   0001  1 | 0
    10911  0100 1110 0001  0100     |         1  0  0   1   0    1   0001  1 | 0

Stripe 1 delivers its row-48 words one every two cycles. They wait in its head queue while the merger still
empties stripe 3's backlog of row 31 (``pop`` = 1000). The fifth word sits in the input register at edge 10896 with
the queue full (1111) and no pop of this FIFO, so ``bypass`` (``accept && path_clear && !queue_valid[3]``) is 0 and
the word goes to the SRAM. From then on ``path_clear`` (SRAM empty and no read in flight) stays 0 while words keep
coming, so every later word of the stripe also goes through the SRAM write, the read issue, ``read_done`` and
``read_word_valid``, 5 cycles from the input register to the head queue against 1 through the bypass. From edge
10898 the merger takes stripe 1's words at one a cycle, faster than they arrive, and the queue runs empty while the
next word is still in the read path (edges 10904, 10906, 10908 and 10909). In those cycles stripe 1 has
``head_valid`` 0 and ``empty`` 0, so the term ``head_valid[e] || (empty[e] && frontier_key[e] ...)`` is 0 for
e = 1 and ``eligible`` is 0000. The winner would be stripe 2's row-48 head, but stripe 1's next word precedes it in
order, so only the FIFO's latency is at fault. The output shows each stalled pick two edges later, at 10906, 10908,
10910 and 10911. The 4 lost cycles are the 4 cycles that the SRAM path adds to each word.

The same happens in every frame of the segment layout, always in the FIFO of the first busy stripe (``u_fifo1``
with stripe 0 idle, ``u_fifo0`` otherwise) and only at row 48. Words go to the SRAM in the same way 60 times in the
whole case, in all four FIFOs, but elsewhere the merger does not need that FIFO's words at full rate before its read
path empties again. Every one of the 60 spills starts at a full queue in a cycle without a pop of that FIFO.

This refutes the reading that the spill happens in a cycle that pops the head. The bypass condition does refuse a
word in a cycle that pops a full queue, but no such cycle occurs in this case. The loss comes from the words after
the spill, which take the SRAM path although the head queue has room again, because the bypass waits until the whole
read path is empty. The queue running empty one cycle before the word arrives from the read path is what the trace
shows.

Trial fixes
-----------

The trials were made on scratch copies of the RTL, not in ``eco/rtl.patch``. Release 1.1 and the last trial ran
the twelve bench runs of ``signoff/gundi_ecp_eco.toml`` (``--only design,bench``, from a copy of the working tree
with its own build folder). The other two trials ran the same twelve runs in a scratch Verilator build of the
patched testbench.

.. list-table::
   :header-rows: 1

   * - RTL of ``event_fifo``
     - Lost cycles, stripe 0 / 1 / 2 / 3 idle
     - Bench runs passed
   * - release 1.1
     - 4 / 4 / 4 / 4
     - 11 of 12 (workload fails)
   * - bypass also when this cycle's pop frees the last slot
     - 4 / 4 / 4 / 4
     - 11 of 12 (workload fails)
   * - bypass whenever no SRAM word waits for its read and ``claimed`` is below 4, into the slot above the reads
       in flight
     - 1 / 1 / 1 / 1
     - 11 of 12 (workload fails)
   * - as the row above, or when this cycle's pop frees a slot
     - 0 / 0 / 0 / 0
     - 12 of 12, ``bench_idle_stripe_lost_cycles`` = 0

The first trial changes nothing, as the spills above never coincide with a pop. The last one lets a word pass the
SRAM as soon as every stored word has been issued for reading and ``claimed`` (queue plus reads in flight) is below
4, or a pop frees a slot. The word is written into the slot above those kept for the reads in flight, which fill
the slots below it as they arrive, so the order in the queue stays that of the stripe. With it no idle cycle
remains that the guarantee does not allow, and no beat leaves before the guarantee allows it. Without the pop term
one cycle a frame is still lost, so the path from the merger's pick into the bypass is needed.

Not checked: the timing of the last trial. It adds a path from ``pop`` (the merger's pick) through the bypass to the
SRAM write control, the word count and ``full_drop``, and through the slot of the bypass word to the head queue's
data inputs. No trial was synthesised or run on gates, and the frontier case is not counted against the guarantee.
