Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later on
the same terms. Each row is a failing case that was worked through the plan, with the fix that the plan took and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A V plateau (900, 899, 900 over a 900) kept two events under the touch rule alone, inside a stripe and across
       a stripe edge.
     - high
     - A candidate is also dropped when an earlier candidate two pixels away has the same value and a pixel that
       touches both has it too. The halo carries the values and candidate flags of two edge columns.
     - Model check, case ``edges``, bench run ``test=edges``, ``make check-latency`` (halo 2 cycles on all six links)
   * - 2
     - The merger let a later stripe's row-5 word overtake a row-5 word still inside stripe 0's FIFO SRAM, because
       stripe 0's frontier already said row 6.
     - high
     - A stripe's frontier is used only while its FIFO, head stage and input register are empty.
     - Case ``backlog``, bench run ``test=backlog``
   * - 3
     - A trailer beat after every frame cost bandwidth, so a full frame of events grew the backlog by one word a frame.
     - medium
     - ``evt_last`` marks the last event. Only a frame without events gets a marker beat. Frame numbers and drops are
       in status registers, and the figure counts events only.
     - Bench run ``test=workload`` (goal ``bench_output_events_per_cycle`` of at least 1.0), ``test=empty``
   * - 4
     - A tied neighbour puts the centroid up to 0.67 pixel away from the kept pixel, which a position inside the
       pixel clamps.
     - medium
     - x and y are offsets from -1 to +15/16 pixel, and the table spans the 2x2-pixel square.
     - Model check, case ``edges`` (tied pairs in eight directions, bit-exact)
   * - 5
     - Map and table accesses could wait forever at high pixel rates, and a map word written mid-frame acted in that
       frame.
     - high
     - Maps and table take effect word by word. A map access that finds no free cycle within 16 cycles answers SLVERR.
       A waiting table access stalls the centroid for one cycle. 64-bit words go through a staging register.
     - Bench run ``test=map_stream``. The SLVERR time-out cannot occur at P = 2 (a map access waits at most one cycle) and is not reached by any run.
   * - 6
     - A hop count that served at zero after decrementing made stripe k hop k+1 and left the east block unreachable.
     - low
     - A station serves a request whose incoming count is zero.
     - Bench run ``test=registers`` (every window written and read back)
   * - 7
     - One parity bit for the frame let a word two frames ahead rank before the current frame during a long stall.
     - high
     - Two-bit frame tags, a full frame number per stripe in the merger, and a drop of words more than one frame
       ahead.
     - Bench run ``test=stall`` (``evt_ready`` low for about three frames)
   * - 8
     - Scanned reset release flops cleared whole regions during shift.
     - high
     - Synchronisers and release flops are not scanned, and region resets are held inactive while ``scan_en`` is 1.
     - ``make check-scan``: all eight chains flushed through both levels with both reset pins low, on the
       netlists after the clock tree (the final netlists are not built yet)
   * - 9
     - A master dividing the chip clock on the other phase had 34 ps of margin, and the divider had no reset.
     - high
     - ``axi_phase`` marks the AXI edges, and the divider is cleared by the resets.
     - Testbench AXI master driven by ``axi_phase``, AXI port timing in sign-off
   * - 10
     - A core reset during an access left the AXI slave waiting forever, and an old response could complete the next
       read after an AXI reset.
     - high
     - On a core reset the slave ends the access with SLVERR. After an AXI reset it holds READY low until
       ``cfg_master`` is idle, and ``cfg_master`` discards the abandoned response.
     - Bench runs ``test=core_reset`` and ``test=axi_reset``
   * - 11
     - The FIFOs did not fit a 0.75 mm east region.
     - high
     - East region of about 0.9 mm with two facing FIFO pairs, die about 5.7 x 1.2 mm.
     - Top floorplan, floorplan target script
   * - 12
     - An AXI reset alone cannot stop the stripes or the event output.
     - medium
     - During an AXI reset alone only the AXI slave refuses transfers.
     - Bench run ``test=axi_reset`` (events checked against the model)
   * - 13
     - The equal-value rule dropped the second of two separate electrons of equal height with an empty pixel between
       them, and equal peaks at columns 10, 12, 14 and 16 gave one event.
     - high
     - The equal-value rule applies only when a pixel that touches both candidates has the same value.
     - Model check, case ``edges``
   * - 14
     - A core reset held the AXI clock divider cleared, so the slave could neither lower READY nor answer SLVERR.
     - high
     - The divider is cleared only while both resets are asserted.
     - Bench run ``test=core_reset`` (the read in progress ends with SLVERR)
   * - 15
     - The asynchronous assertion of one reset cleared registers that the other domain was sampling.
     - high
     - Both reset pins are synchronised on assertion and release, so every reset net changes on a timed clock edge.
     - Sign-off ``crossings`` and ``timing`` (recovery and removal)
   * - 16
     - A flat shoulder (100, 100, 101) beside a higher pixel gave a second event at its far end.
     - medium
     - A local maximum that touches an equal pixel which is not a local maximum is not a candidate. Shoulders up to
       two pixels wide are covered.
     - Model check, case ``edges``
   * - 17
     - Stripes with separate valid signals could run a row apart, and the fixed halo lag then mixed rows at the
       edges.
     - medium
     - The four pixel streams must be identical in their controls. Each stripe follows the controls that two of
       three stripes agree on, so a fault in one stripe's controls is outvoted, and it flags a difference from
       either neighbour in ``STATUS.misaligned``.
     - Bench run ``test=backlog`` (stray controls on stripes 0 to 3 between frames, bits checked and cleared, the
       following frames exact)
   * - 18
     - Two FIFOs facing one 90 um band put both SRAMs' pins behind one mouth, and global routing of the top
       overflowed there in every run (100 to 3,787).
     - high
     - One column of four R0 FIFOs, each above a band of its own of about 211 um.
     - Runs ``top-10`` to ``top-15`` (runs/top_fifo_column.rst), floorplan target script
   * - 19
     - In the single column the placer put 885 cells of ``u_fifo0`` above its SRAM, on the side without pins, so
       52 nets went round the 703 um macro and ``u_fifo0/read_issue`` missed setup by 0.38 ns.
     - medium
     - After global placement, each FIFO's cells in another FIFO's band move into the band under its own SRAM. Its
       head queue, found from its registers by connectivity, stays beside the merger, since its pop loop runs
       through the merger's key comparison.
     - Runs ``top-16`` and ``top-18`` (runs/top_fifo_column.rst, runs/top_rebuild.rst)
   * - 20
     - The event pins at mid-height met the end of the second FIFO, which split the output stage around it and gave
       ``evt_data[0]`` a net of 873 um.
     - low
     - The event pins are centred on the band between the second and third FIFO.
     - Run ``top-16``, floorplan target script
