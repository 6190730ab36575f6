Layout run on a353cb7
=====================

Both revisions of the current RTL were laid out from an empty build folder
on a353cb7, side by side at 7 threads each (``make views`` and ``make
final-views``). This is the first layout of the RTL since e256f3f and
98ccc83 to pass its detailed route. The base then went through the
sign-off command without its DRC check, in one run, with the DRC check in
a run of its own, and through the own checks and the scan shift. It is not
a ``make signoff`` run, and nothing in it is signed off.

Stages
------

Every figure up to the global route repeats the repairs run on d761d86
with the scripts of a353cb7, to the last digit.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final revision
   * - synthesis, floorplan stages
     - 123 s, 19 s
     - 137 s, 20 s
   * - placement
     - 756 s; setup -0.360 ns (TNS -30.92 ns), 56%
     - 833 s; setup -0.898 ns (TNS -47.18 ns), 58%
   * - clock tree
     - 549 s; skew 0.456 / 0.188 ns; worst tree pin 134.2 ps slow
     - 1,058 s; skew 0.557 / 0.238 ns; worst tree pin 133.1 ps slow
   * - global route
     - 886 s; 0 overflow; -1.064 ns (TNS -94.63 ns) after the stage's
       repair; skew 0.414 ns
     - 1,060 s; 0 overflow; -1.405 ns (TNS -111.47 ns); skew 0.595 ns;
       clk_core tree pin 151.0 ps slow
   * - detailed route
     - 5,114 s; antenna rounds of 66 and 5 nets; 0 violations
     - 6,332 s; antenna rounds of 83, 13 and 5 nets; 0 violations
   * - flow's extraction before the repair after routing
     - -0.164 ns (TNS -0.27 ns); hold +0.164 / +0.024 ns
     - -1.220 ns (TNS -9.99 ns); hold +0.208 / -0.001 ns
   * - repair after routing
     - 2,765 s; 192 cells added, 217 resized; antenna rounds of 5 and 1
       nets; -0.053 ns (TNS -0.13 ns), hold +0.221 / +0.017 ns
     - 2,671 s; 488 cells added, 328 resized; antenna rounds of 19 and 2
       nets; -0.975 ns (TNS -7.03 ns), hold +0.229 / +0.041 ns
   * - final database, GDS, views
     - 160 s, 16 s, 99 + 66 + 62 s
     - 213 s, then as below

The base took 2 hours 58 minutes from synthesis to its views, against 4
hours 41 minutes on f05f408. The final revision's repair stage wrote its
database and SPEF and then stopped in its closing report (``invalid
command name "aired"``), because flow/repair.tcl was edited on disk while
the stage ran. The stage's stamp was written by hand for that database,
and the final database, GDS and views were made from it.

Sign-off of the base
--------------------

``signoff run signoff/xic.toml -j 6`` with every check but drc and record
ended SIGNOFF FAIL, 25 checks passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - **fails**: setup -0.053 ns at the slow corner, 3 of 18,598 endpoints,
       from u_lane2.capture[19] to u_lane2.sram_data[21]; hold +0.017 ns;
       56 of 57 items
   * - routing, lvs
     - **fail**: the two drawn trunk nets, clock_centre_net15086 and
       clock_trunk_0_net15084, are shorted on Metal5 at x = 1,559.8 um
   * - faults
     - **error** in trunk_leg_off_row: the check's own damaged cases
       print "off its row" on the undamaged layout as well
   * - clocks, electrical, power, ir
     - pass: 24 of 24, 28 of 28, 102.52 mW, IR drop 0.093% on VSS
       (1.12 mV) and 0.083% on VDD (1.00 mV) against the 2% share
   * - drc, in a run of its own at one check
     - passes: 3 of 3 items, 10,036 s (the SRAM macros are black boxes,
       density not checked)
   * - every other check run
     - pass (lock, design, bench 15 of 15, coverage, mutants 29 of 30 and
       19 of 20, gatesim, size, equiv, rtl, structure, crossings,
       placement, macros, grid, antenna, corners, parasitics, sdc,
       constrained, exceptions, goals)

The setup path starts at a tap capture register (sg13g2_sdfrbpq_1) that
drives 132 fF at 0.84 ns of slew, and ends at sram_data[21] through an
sg13g2_a21oi_2 that drives 124 fF, so both ends are weak cells on long
wires. The repair's own extraction gave the same -0.053 ns, which
routing the changed nets had left after its setup step.

The two trunk nets run along the same row, the centre net from the second
trunk stage to the centre buffer (x = 932 to 1,868 um) and the arms' net
from the left arm through the centre to the right arm (x = 1,240 to
2,486 um). Both were drawn on the row's middle track, so they overlap from
1,251 to 1,868 um. The detailed route reported 0 violations, and the flow's
trunk check, which looked at each net alone, passed. The buffers' input
pins take a via only on that track. Since this run the second net lies two
tracks up (y = 497.700 um, 0.64 um from the first), and a Metal4 jog joins
each of its via stacks to it. A scratch copy of this run's 4_cts.odb,
drawn so, passes the extended check, and this run's routed base fails it.

Own checks and scan shift of the base
-------------------------------------

``make own-checks`` on the sign-off SPEF above: 10 passed, 2 failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - skew
     - 0.463 ns slow, 0.271 ns fast (limit 0.6 ns)
   * - insertion delay (skew check's report)
     - 2.268 to 2.731 ns slow, **1.060 to 1.331 ns fast**, over the fast
       budget of 1.3 ns
   * - SRAM clock order
     - passes, worst margin +0.161 ns slow and +0.061 ns fast
   * - clock-tree slew
     - **fails**: clk_core 234.3 ps at clock_centre15094/A at slow (13
       pins over 150 ps, in every mode) and 168.3 ps at
       clkbuf_4_12_0_clock_gated_net15113/A at fast (5 pins); clk_cfg
       122.6 ps slow, 74.2 ps fast
   * - slot cycles 6 and 7
     - 4.216 and 3.621 ns (reserve 1.5 ns)
   * - trunk route
     - **fails** on the short above (3 of 4 cases as expected)
   * - outline, utilization, floorplan, TopMetal2, four-state RTL and
       netlist
     - pass; 58.7% utilization routed

``make scan-shift`` passes: 8 chains of 1,094 to 1,095 flip-flops, two
seeds. The worst clock-tree pin is the centre buffer's input at the far end
of the drawn centre net, 934 um of default-width Metal5; the repair's
rule leaves it, because the trunk is never resized.

Final revision
--------------

The final revision's GDS was written by flow/gds.py from its final
database by hand, because its make had started the global route again
after the trunk route changed, and it was stopped. ``signoff run
signoff/xic_final.toml -j 6`` with every check but mutants, drc, faults
and record ended SIGNOFF FAIL, 24 checks passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - **fails**: setup -0.975 ns at the slow corner, 20 of 19,486
       endpoints (TNS -7.03 ns), from u_align_ctrl.read_start to
       u_regs.symbol_count[19]; hold +0.052 ns
   * - electrical
     - **fails**: u_lane3.u_taps.u_sram/A_MEN reads 0.77 ns of slew at
       slow (limit 0.595 ns), in every mode
   * - routing, lvs
     - **fail** on the same trunk net short as the base, at x = 1,559.8 um
   * - frozen, power, ir
     - pass: 5 of 5; 106.33 mW; 0.094% on VDD (1.13 mV) and 0.087% on
       VSS (1.05 mV)
   * - every other check run
     - pass (lock, design, bench 16 of 16, coverage, gatesim, size, equiv,
       rtl, structure, crossings, placement, macros, grid, antenna,
       corners, parasitics, clocks, sdc, constrained, exceptions, goals)

The worst path runs through a series chain of 24 sg13g2_buf_1 rebuffers
(rebuffer18786 to rebuffer18809, 2.9 ns) that the repair's buffering pass
strung after its sizing pass had stopped at -0.908 ns on the same counter.

``make check-frozen`` passes in all four classes (547 outline, 1,182 pin,
12 macro and 64,836 grid lines). ``make own-checks`` with
XIC_REVISION=final: 9 passed, 3 failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - skew
     - **0.778 ns slow** (limit 0.6 ns), 0.353 ns fast; insertion delay
       2.222 to 3.000 ns slow and 1.027 to 1.380 ns fast, the latest sink
       u_lms.g_lane[5].lane_delta[58]
   * - SRAM clock order
     - passes, worst margin +0.087 ns slow and +0.019 ns fast
   * - clock-tree slew
     - **fails**: clk_core 226.8 ps slow at clock_centre14307/A (22 pins
       over) and 151.4 ps fast at the same pin; clk_cfg 140.1 ps slow,
       87.4 ps fast
   * - slot cycles 6 and 7
     - 0.698 and 1.640 ns (reserve 0 ns in the final revision)
   * - trunk route
     - **fails** on the short (3 of 4 cases as expected)
   * - outline, utilization, floorplan, TopMetal2, four-state RTL and
       netlist
     - pass; 60.7% utilization routed

ECO stage attempt
-----------------

A second run of the repair on 5_3_repair.odb, as an ECO stage, stopped in
both revisions at repair_design with RSZ-0074 (``found route to 5 pins,
expected 6``): the repaired database keeps the global-route guides of the
nets that the repair changed, and the resizer builds its trees from them.
The stage was not committed.

Trial: copies of the accumulator selects
----------------------------------------

In a scratch copy at 3 threads, each half of a lane's X and B
accumulators took its cycle 1 or cycle 5 select from a kept register copy
of its own (four of each, about 52 loads apiece, against 160 and 210 on
in_cycle). Bench 15 of 15 passed. Placement read -0.285 ns and the global
route -0.787 ns (TNS -42.78 ns) after its repair, against -0.360 and
-1.064 ns (TNS -94.63 ns) here, though at another thread count. The routed
base's worst path is not on these selects, so the change was not made.

The new trunk route
-------------------

The base's global-route stage ran again with the new trunk route on the
same clock-tree database (958 s): the arms' net was drawn at y =
497.700 um, 0.84 um above the centre net, both nets passed the extended
trunk check after the stage's antenna repair, the overflow cleared, and
setup read -1.097 ns (TNS -94.16 ns) after the stage's repair, skew
0.413 ns, worst clock-tree pin 150.0 ps. Its detailed route (4,789 s)
reached 0 violations after antenna rounds of 70 and 5 nets, and both trunk
nets passed the extended check on the routed database. Its repair after
routing was not started.

Not run
-------

The base's ``faults`` check needs the corrected fault text, and
the ``record`` check was not run. The final revision's mutants, faults,
DRC, views and scan shift were not run. No figure here comes from ``make
signoff``.
