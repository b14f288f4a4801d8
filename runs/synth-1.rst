synth-1: first synthesis of the whole chip
==========================================

The first synthesis of the complete RTL at LANES 3 (``make synth``, 208 s)
gave 130,519 logic cells with buffers set aside, 12,390 flip-flops and 274
clock gates, about four times the planned 32,000 and twice the ceiling of
64,000. Logic without ABC's buffers took about 1.67 mm2.

::

   Chip area for module '\nurbs_chip': 5078638.796801
   12390 6.07E+05   sg13g2_dfrbpq_1
   138282    1E+06   sg13g2_buf_1

Synthesizing each unit alone showed where the area went: the curve evaluator
had 63,568 cells (three single-cycle 25x25 basis multipliers, six dividers
with eleven quotient paths, written-out prefix adders, and a two-pass quotient
rule with its own subtractors), and the channel sequencer with its step
arithmetic 43,436 (a 30:1 position multiplexer, per-channel state multiplexed
everywhere, a 33x33 multiplier and a private 98-bit scaler in the limiter).

The basis products were moved onto the evaluator lanes, the lanes got Booth
products and one adder each, the limiter shares the sequencer's scaler, and
the frame's position words rotate through one register. The numerics did not
change, so the expected frames stayed the same.

.. list-table::
   :header-rows: 1

   * - Unit (yosys, slow Liberty, LANES 3)
     - Before
     - After
   * - curve_eval
     - 63,568 cells, 4,939 flops
     - 37,560 cells, 3,522 flops
   * - chan_seq with step_math and feed_limit
     - 43,436 cells, 4,826 flops
     - 35,333 cells, 4,856 flops

Both are still far above their shares of the plan (about 12,000 and 11,600),
so the area stays open.
