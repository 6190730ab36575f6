Measured outline
================

The core was sized from the synthesized, scan-replaced netlist of 2ef519d:
1,095,571 um2 of cells and 599,866 um2 of SRAM at 51% and 4:1 give 241 rows
by 7,603 sites, 3,649.44 by 910.98 um (die 3,672.48 by 933.66 um). Scan
chains were left unstitched, so that clock-mixed chains no longer form
paths between the clocks, and the scan data inputs were tied low. The lane
now counts its slot one-hot and loads its multiplier operands a cycle
early, and the LMS rounds in carry-save form.

The second run on this outline moved the worst path to the register port's
tap write data, ``u_lane0.in_cycle[7]`` to ``u_lane0.sram_data[63]`` at
-1.955 ns, because the register block sits across the die from lane 0. The
lane now copies the request fields into its own registers before use, and
the multiplier is Booth-recoded, which removes the 3H carry chain. The
third run gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - slow setup WNS / TNS (ns)
     - -1.955 / -171.56
     - -0.941 / -32.73
   * - slow hold WNS (ns)
     - -0.703
     - -0.701
   * - fast setup WNS (ns)
     - +3.290
     - +3.542
   * - cycle 6 / cycle 7 slack (ns)
     - 3.158 / 3.368
     - 3.981 / 3.125
   * - placed utilization
     - 56.2%
     - 57.4%
   * - global-route overflow
     - 0
     - 0

The worst path of run 3 runs from ``u_lms.held_bias[2]`` to
``u_lms.g_lane[4].lane_delta[36]``: about 5.3 ns of logic and one wire of
about 2.6 ns, because the increment registers of the six lanes are spread
along the die. It misses the trial target of -0.38 ns and stays open. A
register between the engine and the lanes' increment registers was tried
and dropped: the engine serves one lane per cycle from cycle -1, the first
cycle in which E(n) is in a register, and the lanes use the increments of
words 5 to 7 in cycle 7, so the lane served last has no spare cycle (the
lms and workload runs failed on lane 5 from symbol 8). The remaining ways
are to serve the lane nearest the engine last and register the others, to
serve two lanes per cycle for words 5 to 7, or to use those increments one
cycle later in the lane.

The cycle 6 path (``u_lane5.sum_b_q[20]`` to ``first_decision[1]``) and the
cycle 7 crossbar path (``u_lane0.first_decision[3]`` to
``u_lane5.d1_slots[3]``, lane 0 to lane 5) keep more than the 1.5 ns that
the specification reserves for the final drop.

The global-route estimate used adjustments of 0.65, 0.5, 0.15 and 0.15 on
Metal2 to Metal5 and ended with no overflow at 58.8% usage on Metal2 and
55.5% on Metal3. The usage map could not be written without the GUI. Hold
is not repaired at this stage, and the SRAM input hold of the specification
shows in the slow-corner hold figure.
