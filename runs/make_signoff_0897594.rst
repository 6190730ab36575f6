make signoff on 0897594
=======================

``make signoff SIGNOFF_RECORD=1`` ran on 0897594 from an empty build folder
on a newly set-up machine, both revisions side by side at 7 threads each
(XIC_THREADS = 7, SIGNOFF_CORES = 8), starting at 06:28. It is the first
layout of the current RTL: the alignment of 0e708b2, in which a link in
wait re-opens on every tag 0 that follows 256 stored samples while no link
runs, and the bench, model and final-revision patches of b204c9a. The flow
is that of b294b84, whose repair after routing repairs setup by sizing and
pin swaps only, and c02d996's slot-cycle reserves (1.5 ns base, 0 ns final
revision). The commits after 0897594 change only documents. Figures are
from the stage logs, the sign-off command's report and the own checks that
``make signoff`` runs after it. Scratch trials at one thread ran beside it
(below).

The base went through every flow stage, the sign-off command, the scan
shift and the own checks: SIGNOFF FAIL on slack alone (-0.344 ns, 24
endpoints), and the own clock-tree slew check fails; every other check
passes. The final revision went through its detailed route and was in its
repair after routing, at 125 router violations in that stage's detailed
route at 12:25, when the run was stopped at the end of the working
session, so it has no finished layout, no views and no verdict, and
``make signoff`` gave no summary line.

Stage times
-----------

Both levels at 7 threads, side by side.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final revision
   * - synthesis
     - 202 s
     - 227 s
   * - floorplan, scan, macros, pins, grid, blockages
     - 27 s
     - 41 s
   * - placement
     - 1,072 s
     - 1,374 s
   * - clock tree
     - 785 s
     - 1,133 s
   * - global route with balance, repair and antenna diodes
     - 1,940 s
     - 1,816 s
   * - detailed route with its antenna rounds
     - 8,157 s (rounds of 72 and 2 nets)
     - 11,119 s (rounds of 82 and 1 nets)
   * - repair after routing with its antenna rounds
     - 4,964 s (one round, 9 nets)
     - not ended (from 10:56; 270 cells added, 269 resized, 1,407 nets changed)
   * - final database, GDS, views
     - 257 s, 26 s; 166, 100 and 111 s
     - not reached
   * - sign-off command
     - 28 minutes (11:24 to 11:53), DRC on the main rules 1,446 s; scan shift and own checks 11 minutes more
     - not reached

Flow figures
------------

Setup and hold at the slow corner unless named, on the stage's own
parasitics (placement and tree on placement estimates, global route on
its routes, repair after routing on its own extraction).

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final revision
   * - placement
     - -0.622 ns (TNS -32.34 ns), worst u_lane5.in_cycle[5] to
       u_lane5.sum_b_i[23], 40 levels; 493 rebuffer chain buffers removed
     - -0.523 ns (TNS -38.36 ns); 401 removed
   * - clock tree, after its repair
     - -0.653 ns (TNS -5.89 ns), hold +0.143 ns; skew 0.403 ns slow and
       0.171 ns fast on estimates; worst tree pin 132.2 ps
     - -0.199 ns (TNS -1.67 ns), hold +0.154 ns; skew 0.543 ns slow and
       0.235 ns fast; worst tree pin 134.8 ps
   * - global route, before its repair
     - -1.435 ns (TNS -960.89 ns), worst u_align_ctrl.read_frame[2] to
       u_align1.stored[8]
     - -1.150 ns (TNS -819.82 ns), fast hold -0.013 ns
   * - global route, after its repair
     - -1.349 ns (TNS -104.65 ns), u_lane5.in_cycle[5] to
       u_lane5.sum_b_i[23]; hold +0.291 ns slow, +0.091 ns fast; skew
       0.408 ns slow and 0.157 ns fast; worst tree pin 146.4 ps at
       clock_gated14109/A, none over 150 ps
     - -1.204 ns (TNS -82.90 ns); hold +0.297 and +0.098 ns; skew 0.611 ns
       slow and 0.255 ns fast; clk_core 158.5 ps at clock_gated14773/A and
       clk_cfg 157.8 ps at clock_slew14835/A on the estimates
   * - detailed route
     - 0 violations after antenna rounds of 72 and 2 nets; the flow's extraction before the repair read -0.331 ns (TNS -3.48 ns), u_lane2.capture[3] to u_lane2.sram_data[1], hold +0.199 ns slow and +0.046 ns fast
     - 0 violations after antenna rounds of 82 and 1 nets; the flow's extraction before the repair read -0.398 ns (TNS -2.45 ns), u_regs.address[2] to u_regs.core_rdata[25], hold +0.116 ns slow and -0.016 ns fast, 1 pin over the kit's slew limit (u_lane4.u_taps.u_sram/A_WEN, 0.67 ns against 0.60 ns), clk_core 171.4 ps at clkbuf_4_6_0_clock_left_lower_registers_net14750/A with 17 tree pins over 150 ps and clk_cfg 266.8 ps at clock_branch14815/A with 5
   * - repair after routing
     - 137 cells added and 256 resized; antenna round of 9 nets; 0 violations; -0.344 ns (TNS -2.55 ns), u_lane2.capture[4] to u_lane2.sram_data[1]; hold +0.228 and +0.052 ns; 0 pins over the kit's slew, capacitance and fanout limits
     - not ended

The base's figures repeat, stage by stage, those of a run of the same
inputs on 0e708b2 that was stopped in its detailed route at the end of a
working session (placement -0.622 ns, global route -1.349 ns after its
repair), as a rebuild at the same thread count should.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final revision
   * - verdict
     - SIGNOFF FAIL on slack alone; 29 checks pass, routing, antenna,
       LVS, DRC (main rules), IR drop, electrical, clocks and faults (9 of
       9) among them; frozen, rebuilt, levels and record not applicable
     - not reached
   * - setup, slow corner
     - -0.344 ns, 24 of 18,588 endpoints (TNS -2.553 ns),
       u_lane2.capture[4] to u_lane2.sram_data[1]
     - not reached
   * - hold
     - +0.006 ns, fast corner, scan_in[3] to u_lane1.tap_rdata[2]
     - not reached
   * - clk_cfg port skew, slow
     - 0.444 ns, 0 of 76 port registers over (limit 0.6 ns)
     - not reached
   * - electrical
     - passes (28 of 28 items)
     - not reached
   * - IR drop, power
     - 0.083% (VDD, 1.0 mV); 102.8 mW on test=workload at typical
     - not reached
   * - bench, coverage, mutants
     - 15 of 15 items; 98.73% of lines and 98.12% of branches; 28 of 30
       and 19 of 20, survivors 2 (xic_regs.v:233), 23 (xic_align.v:345)
       and 103 (xic_lms.v:237)
     - not reached in this run; make final-function on b204c9a: 16 of 16 items, 99.31% and 98.82%, 28 of 30 and 19 of 20, survivors 2, 23 and 104
   * - frozen comparison
     - -
     - not reached

Own checks of the base (11 pass, 1 fails): skew 0.438 ns slow and 0.246 ns
fast; insertion delay 2.108 to 2.546 ns slow and 0.955 to 1.201 ns fast,
earliest at u_lane0's tap SRAM, latest at u_lane2.sram_data[38]; every
SRAM leads its drivers (worst margins +0.162 ns slow at u_align3 and
+0.061 ns fast at u_align0); slot cycles 6 and 7 at 4.401 and 3.725 ns
against the 1.5 ns reserve; the clock-tree slew fails at the slow corner,
clk_core 166.1 ps at clkbuf_4_0_0_clock_gated_net14098/A with 4 of 12,091
pins over 150 ps (110.6 ps fast), while clk_cfg passes at 145.1 ps slow
and 91.2 ps fast (clock_slew14406/A); outline, floorplan, TopMetal2, trunk
route (4 of 4 bad-input cases as expected) and both four-state checks
pass. The scan shift passes on 8 chains of 1,094 or 1,095.


Worst paths
-----------

On the global routes the lanes' B accumulator leads: u_lane5.in_cycle[5],
the cycle-5 select, reaches the selects of the B operands through four
sg13g2_buf_16 stages and an sg13g2_inv_16 (1.04 ns from the register's
output to the output of the first operand gate), and the three carry-save
stages and the 26-bit carry-propagate adder then take 6.76 ns in about 30
levels. The alignment units' stored count follows it: read_frame of the
control crosses the die to the six units on one sg13g2_buf_4 net (0.51 pF,
0.52 ns) and an sg13g2_xnor2_1 behind it takes 1.18 ns, before the frame
compare, the join decision and the count update (-1.44 ns on
u_align1.stored[8] before the stage's repair).

Scratch trials
--------------

Three trials ran at one thread beside the run, in build folders of their
own, each judged at the same stage as its reference.

* ABC's area script ignores the delay target: synthesis with
  ABC_CLOCK_PERIOD_IN_PS = 5000 gave the same netlist area as 7520
  (2,472,978 um2 in the synthesis report).
* ABC's speed script (ABC_AREA = 0) gave 6.4% less netlist area
  (2,314,030 um2) and placed at -1.023 ns (TNS -85.09 ns) at one thread,
  worst u_lane5.in_cycle[5] to u_lane5.sum_b_i[25], against -0.622 ns for
  the area script at 7 threads. Not adopted: it is worse at placement, and
  the smaller netlist would bring the scan netlist's utilization at the
  frozen outline to about 48.6%, outside the own outline check's 2 points
  around 51%.
* Eight copies per lane of each accumulator select, the cycle-1 select of
  the X operands and the cycle-5 select of the B operands, one per axis
  and quarter of the 26 bits, each a kept register loaded from the next
  slot cycle as the LMS source selects are (design review I4), placed at
  -0.489 ns (TNS -22.93 ns) at one thread. The worst accumulator path
  fell from -0.622 ns (this run, 7 threads) to -0.215 ns
  (u_lane2's cycle-5 copy to u_lane2.sum_b_i[25]), and the alignment units' stored count
  then led (u_align_ctrl.read_frame[1] to u_align0.stored[8], -0.489 ns).
  The copy equals in_cycle[1] or in_cycle[5] in every cycle, so the change
  is one of structure, not of function. This repeats the accumulator
  select trial of the layout run on a353cb7 (four copies of each,
  -0.285 ns placed at 3 threads), and, as there, the routed base's worst
  path is not on these selects. It is not in the tree: the layout
  of this run is of the RTL as it stands, and no bench, equivalence check
  or layout has run on the copies.

Next
----

* The base's one sign-off miss is lane 2's tap write path. On the worst
  path u_lane2.capture[4], an sg13g2_sdfrbpq_1, drives 0.14 pF with a
  0.86 ns edge (0.93 ns), and the sg13g2_a21oi_2 at its end drives
  0.12 pF to u_lane2.sram_data[1] (0.66 ns, a 0.82 ns edge, 0.53 ns of
  setup time). The repair after routing, sizing only, left both: it went
  from -0.331 to -0.344 ns. A scripted ECO stage on the routed database
  that sizes the failing capture registers up and buffers the long data
  nets of the failing sram_data registers beside their drivers, limited
  to the failing endpoints so that no rebuffer chain forms, routes the
  changed nets and extracts them, is the next step; make signoff then runs
  it in both revisions. A second run of the whole repair as an ECO stage
  stopped on RSZ-0074 in the layout run on a353cb7, because the repaired
  database keeps the changed nets' global-route guides, so the stage has
  to size and buffer those endpoints itself rather than rerun the
  resizer's repairs.
* The accumulator select copies (scratch trials, above) and a copy of the
  read frame in each alignment unit, loaded from the control's next read
  frame as each lane loads its copy of the LMS update word, would take the
  two path families that lead at placement and on the global routes. Both
  change the RTL's structure only; neither has been written into the tree,
  and each needs the bench, coverage, mutants and a layout.
* The final revision needs its layout finished: its detailed routes
  took 11,119 s here and its repair's route was still converging after
  an hour and a half. Its figures before that repair show what it still
  misses: u_lane4's tap SRAM A_WEN slew (0.67 ns; on an earlier final
  revision's global routes a scratch probe found 585 SRAM input pins
  behind sg13g2_dlygate4sd3_1 hold cells and the A_BM pins behind
  sg13g2_buf_1 buffers of fanout 8), the fast hold (-0.016 ns), the skew (0.611 ns on the
  global routes, earliest a tap SRAM clock pin, which leads its drivers
  by 0.18 to 0.24 ns, latest u_lms.g_lane[5].lane_delta[24]) and the
  clock-tree slew.

runs/signoff.csv holds the base's figures of this run (``--record``); its
final-revision rows are still those of the layout run on 406ad51.
