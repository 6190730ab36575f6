Trial synthesis
===============

The full base RTL was synthesized flat with the SRAMs as black boxes. With
MACS = 2, Yosys with the plain ABC script on the typical library gave 57,817
cells (0.904 mm2), of which 7,760 are flip-flops and 12 are clock gates. The
ORFS synthesis of the flow (ABC area script, buffers removed, slow library)
gave 159,412 cells, of which 83,187 are buffers, so 76,225 logic cells.

.. list-table::
   :header-rows: 1

   * - module
     - cells (Yosys, plain ABC)
   * - each xic_lane
     - 7,746 to 7,776
   * - xic_lms
     - 5,191
   * - xic_regs
     - 900
   * - each xic_align
     - about 760
   * - xic_align_ctrl
     - 710
   * - xic_cfg_port
     - 158

The count is about twice the estimate of 31,000. The library has no full-adder
cell, so every adder bit costs about four cells, and each lane holds two
complex multipliers (about 2,360 cells), two 26-bit accumulators (about
2,000) and 838 flip-flops. MACS = 2 is the smaller of the two accepted
settings and the nearer to 31,000, so it was chosen.

MACS = 3 was not built, because it needs its own 11-cycle slot schedule and
tap port rules, and it can only be larger. Its count is therefore an estimate
from the module figures above, not a measurement: a third unit adds one
complex multiplier (about 1,180 cells) and one accumulator pair (about
1,000) to each lane, about 13,000 cells in all, which gives about 71,000
cells with the plain ABC script and about 93,000 logic cells with the flow's
script, scaled by the ratio of the two MACS = 2 counts.
