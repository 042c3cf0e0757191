First synthesis and the choice of P
===================================

The stripe was synthesised with the project's flow (``make stripe-synth``: Yosys with the slang front end,
hierarchy kept, the ABC area script, SRAMs as black boxes) at each legal value of ``PIXELS_PER_CYCLE``, from the
RTL of commit 2e9d341 with only the package value changed. Cells are counted from ``1_synth.odb`` without the
buffers that ABC inserts (tie cells included, SRAMs excluded).

.. list-table::
   :header-rows: 1

   * - P
     - Cells
     - ABC buffers
     - Frame time
   * - 2
     - 22,970
     - 1,896
     - 2,048 cycles (58,600 frames/s)
   * - 4
     - 27,141
     - 2,048
     - 1,024 cycles (117,000 frames/s)
   * - 8
     - 37,116
     - 2,835
     - 512 cycles (234,000 frames/s)

The plan sets P to the legal value whose count lies nearest the estimate of 17,000 cells a stripe. That is P = 2,
and the package now holds ``PIXELS_PER_CYCLE = 2``. No value comes near the estimate, because the kit has no plain
D flip-flop and the line buffer holds about six rows rather than the two that the first estimate assumed (the shoulder
rule from the second review needs a 5x5 view, and the west neighbour's candidate flags arrive a row late). The
estimate is therefore corrected to about 23,000 cells a stripe at P = 2. Flip-flops are about two thirds of the
stripe's cell area.

The requirements accept 2 to 8 pixels a cycle, with the frame time scaling inversely. At P = 2 a frame takes 2,048
cycles. The output still takes one event a cycle, and four stripes offer up to two.
