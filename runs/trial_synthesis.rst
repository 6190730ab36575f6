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

MACS = 3
--------

MACS = 3 was synthesized later for its count, with a lane built for it (three
complex multiply-accumulate units, the 11-cycle slot of the specification,
the word map paired for one and a half cycles per word read) and the 11-cycle
read spacing in the alignment control and LMS unit. The MACS = 2 base was put
through the same script on the same day, from the RTL of b7b67a5, which holds
the post-freeze read_held register. Both runs use the flow's synthesis (ABC
area script, slow library, flat, buffers counted and removed):

.. list-table::
   :header-rows: 1

   * - figure
     - MACS = 2
     - MACS = 3
   * - cells, SRAMs included
     - 161,294
     - 188,936
   * - buffers
     - 84,095
     - 98,615
   * - logic cells
     - 77,199
     - 90,321
   * - flip-flops
     - 8,693
     - 10,000
   * - clock gates
     - 12
     - 12
   * - each xic_lane, plain ABC script, typical library
     - 8,702
     - 10,893

The same script on aa66e76, the RTL of the first count, gives the 76,225
logic cells above exactly, so the rise to 77,199 comes from the RTL changes
made since. The plain-script figures of this pair come from a hierarchical
run and are only comparable with each other.

MACS = 3 is 17% larger, so MACS = 2 stays the nearer setting to 31,000.
The MACS = 3 lane served only this count. It is not part of the repository,
so this pair can't be rebuilt from the checkout. It passed the workload run
(11.00 cycles per symbol, outputs exact) and seven other runs only against
cases regenerated from a model adapted to the 11-cycle slot, and it was never
placed.
