Layout run on 406ad51
=====================

Both revisions were laid out from synthesis on 406ad51, side by side at 7
threads each (``make views`` and ``make final-views``), and taken through
the sign-off command with every check and ``--record``, the scan shift and
the own checks. The sign-off configuration was that of f2c9a8b,
which leaves the kit's extra DRC rules out. It is not a ``make signoff``
run, and nothing in it is signed off.

Changes since the layout run on a353cb7
---------------------------------------

* The symbol count is kept as a low byte that counts read_start and a high
  part that takes its carry an edge later (2133211 and 406ad51). On the
  final revision of a353cb7 the 32-bit increment followed read_start
  across the block (-1.220 ns before the repair after routing). A first
  form, a next-count register, still had read_start as the carry chain's
  carry in after synthesis (-1.593 ns at the final revision's placement,
  39 levels), and its runs were stopped at the global route.
* Each drawn trunk wire has Metal5 routing blockages along both long edges
  (afbd2cf, dff23cf), and the arms' net lies three tracks above the centre
  net (y 498.120 um against 496.860 um).
* The repair after routing ends its incremental global route with
  ``-allow_congestion`` (1796192). On the base of 9cb1c60 it had stopped
  with GRT-0116 after 1,305 changed nets; a scratch run of that stage on
  the same database passed the incremental route with the option.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final revision
   * - synthesis, floorplan stages
     - 136 s, 22 s
     - 149 s, 20 s
   * - placement
     - 795 s; setup -0.369 ns (TNS -26.84 ns)
     - 881 s; setup -0.625 ns (TNS -36.12 ns), worst u_lane5 sum paths
   * - clock tree
     - 644 s; setup -0.355 ns
     - 869 s; setup -0.737 ns
   * - global route
     - 955 s; -0.998 ns (TNS -87.58 ns) after the stage's repair; skew
       0.476 ns slow, 0.179 ns fast
     - 1,050 s; -1.321 ns (TNS -108.46 ns); skew 0.743 ns slow; 8 tree
       pins over 150 ps on the estimates
   * - detailed route
     - 5,346 s; antenna round of 75 nets; 0 violations
     - 4,700 s; antenna round of 85 nets; 0 violations
   * - flow's extraction before the repair after routing
     - -0.543 ns (TNS -3.81 ns)
     - not read for this record
   * - repair after routing
     - 5,036 s; 184 cells added, 237 resized; antenna rounds of 7 and 2
       nets; 1 router violation left; -0.382 ns (TNS -4.30 ns)
     - 3,459 s; antenna rounds of 24 and 2 nets; 0 violations; -3.088 ns
       (TNS -13.51 ns)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final revision
   * - verdict
     - SIGNOFF FAIL on slack and clocks; 28 checks pass, routing, LVS,
       DRC (main rules, 962 s) and faults (9 of 9) among them
     - SIGNOFF FAIL on slack and electrical; 28 checks pass, routing, LVS
       and DRC (main rules, 1,182 s) among them
   * - setup
     - -0.382 ns (26 endpoints, TNS -4.30 ns), u_lane2.capture[18] to
       u_lane2.sram_data[21], about 35 levels of logic
     - -3.088 ns (36 endpoints, TNS -13.51 ns), u_lane2.capture[17] to
       u_lane2.sram_data[18] through a series chain of 36 sg13g2_buf_1
       rebuffers strung by the repair's buffering pass (-0.606 ns after
       its sizing pass, on the stage's estimates)
   * - hold
     - +0.056 ns
     - -0.015 ns at the fast corner (8 endpoints, u_lms lane_delta to
       u_lane2.word4 scan data)
   * - electrical
     - passes
     - u_lane3.u_taps.u_sram A_WEN 0.619 ns and A_MEN 0.599 ns at the
       slow corner, limit 0.595 ns
   * - clocks
     - clk_cfg port skew 0.631 ns at slow (limit 0.6 ns), 4 of 76 port
       registers over, latest u_cfg_port.cfg_rdata[23]
     - passes
   * - IR drop, power
     - 0.094%; 103.15 mW
     - 0.090% (1.08 mV); 106.92 mW
   * - frozen comparison
     - -
     - outline, pins, macros and grid: 0 differences

Own checks of the base (10 pass, 2 fail): skew 0.619 ns slow (fails,
limit 0.6 ns; earliest 2.109 ns at u_lane1's tap SRAM, latest 2.728 ns at
u_regs.adapt_enable[5]) and 0.264 ns fast; insertion delay 2.109 to 2.728
ns slow and 0.956 to 1.220 ns fast, within the budgets; clock-tree slew
fails, clk_core 182.0 ps slow at clkbuf_4_14_0_clock_gated_net14495/A (10
pins over, the level-4 inputs of one gated tree) and 121.2 ps fast, clk_cfg
216.3 ps slow and 156.7 ps fast at clock_branch14548/A; every SRAM leads
its drivers. The scan shift passes.

Own checks of the final revision (10 pass, 2 fail): skew 0.835 ns slow
(fails, limit 0.6 ns; earliest 2.027 ns at u_lane1's tap SRAM, latest
2.861 ns at u_lms.g_lane[5].lane_delta[22]) and 0.366 ns fast; insertion
delay 2.027 to 2.861 ns slow and 0.920 to 1.286 ns fast, within the 3.0
and 1.3 ns budgets; clock-tree slew fails at the slow corner, clk_core
204.1 ps at clock_right_upper_gate14764/A with 14 pins over 150 ps (two
gate buffers of the right upper arm and the level-4 inputs of the gated
tree clock_gated_net14768), clk_cfg 165.1 ps at clock_slew14841/A; at the
fast corner 147.8 and 108.6 ps. No drawn trunk net's load is among the
pins over 150 ps (234.3 ps at the centre buffer's input on a353cb7). The
trunk route check passes on the layout and on its 4 bad-input cases. The
scan shift passes on 8 chains.

Clock tree probe
----------------

On the base's clock tree of a run stopped at the global route, a scratch
session moved 89 tree buffers that drive only buffers to the middle of
their loads' box and routed globally with sign-off's 20 ohm vias in the
estimates. The level-4 inputs of one gated tree fell from 146 to 133 ps,
others rose by up to 15 ps, and the count of tree pins over 120 ps rose
from 63 to 80. The move was not adopted.

Next
----

The repair after routing now repairs setup by sizing and pin swaps only
(b294b84), since its buffering pass strung the chains of both final
revisions. The base's remaining path from the tap write capture to the
tap SRAM data has about 35 levels of logic, and the gated trees' level-4
inputs and the right upper arm's gate buffers need a stage or a shorter
net for the 150 ps slew limit.
