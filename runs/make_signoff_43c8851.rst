make signoff on 43c8851
=======================

``make signoff`` (without SIGNOFF_RECORD) ran on 43c8851, both revisions
side by side at 7 threads each (XIC_THREADS = 7, SIGNOFF_CORES = 8),
starting at 17:31. The build folder held the stages of make signoff on
f05f408, and every stage up to placement found its inputs unchanged, so
both levels started at the clock tree, whose script (the SRAM lifts of
f97eceb and 1764f44) had changed. It is therefore not a run from an empty
build folder. The sign-off command on the base database of f05f408 ran to
its end beside it (run record make signoff on f05f408, Sign-off of the
base database, run to its end), and scratch timing reports at one thread
read the stage databases.

This is the first routing of the clock tree that lifts SRAMs short of
their lead. The run was stopped at the end of the working session, with
the base in its sign-off command and the final revision in its final
database stage, so ``make signoff`` gave no summary line.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final revision
   * - synthesis to placement
     - inputs unchanged
     - inputs unchanged
   * - clock tree
     - 676 s
     - 821 s
   * - global route with balance, repair and antenna diodes
     - 2,957 s
     - 2,963 s
   * - detailed route with its antenna rounds
     - 7,621 s (78 minutes to the first complete route, then rounds of
       28 and 2 nets, 25 and 23 minutes)
     - 9,614 s (106 minutes, then rounds of 41 and 3 nets, 30 and 23
       minutes)
   * - repair after routing with its antenna round
     - 3,501 s (one round, 14 nets)
     - 7,280 s (three rounds, 34, 2 and 1 nets)
   * - final database, GDS
     - 294 s, 30 s
     - not reached
   * - views
     - 190 s, 126 s, 118 s (slow, typical, fast)
     - not reached
   * - sign-off command
     - from 21:50; not ended at the stop (its DRC check took 2 hours 44
       minutes on the base of f05f408)
     - not reached

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - clock tree, after its balance
     - skew 0.446 ns at slow and 0.180 ns at fast on the placement
       estimates; no SRAM clocked after a driving register (13 before the
       lifts)
     - 4_cts
   * - after the tree's repair
     - setup -0.303 ns (TNS -0.86 ns), hold +0.151 / +0.050 ns; insertion
       delay 1.738 to 2.189 ns at slow and 0.741 to 0.925 ns at fast
     - 4_cts
   * - global route
     - 0 overflow; setup -1.958 ns before the stage's repair and -0.581 ns
       (TNS -39.03 ns) after it, against -0.914 ns on f05f408; hold
       +0.270 / +0.100 ns; skew 0.487 / 0.243 ns; no SRAM behind a driver;
       worst clk_core tree pin slew 449.9 ps at slow, at the right arm
       buffer's input (clock_right14687/A), 9 of 10,525 tree pins over
       150 ps; longest series buffer chain 30
     - 5_1_grt
   * - detailed route
     - 0 violations after two antenna rounds (28 and 2 nets)
     - 5_2_route
   * - repair after routing
     - before it, on the flow's extraction: setup -0.193 ns (TNS
       -0.77 ns), hold +0.068 / -0.097 ns, worst clk_core tree pin slew
       754.8 ps at slow at clock_right14687/A, 91 tree pins over 150 ps;
       the repair added 298 cells and resized 170, its setup step ended at
       +0.004 ns and its hold step at +0.060 ns; one antenna round (14
       nets); 0 router violations
     - 5_3_repair
   * - final database
     - setup -0.027 ns (TNS -0.03 ns), hold +0.197 / +0.014 ns; clk_core
       insertion delay 2.665 to 3.413 ns at slow (skew 0.747 ns) and 1.304
       to 1.723 ns at fast (skew 0.419 ns); no SRAM clocked after a
       driving register
     - 6_final, flow extraction

The trunk net
~~~~~~~~~~~~~

The skew and insertion delay of the final database come from one net. The
centre buffer's output net, clock_trunk_0_net14675, runs from
clock_centre14685 at x = 1,857.6 um to the two arm buffers at 1,237.4 and
2,473.9 um, all three on the trunk's row (y = 491.4 um), so its straight
length is 1,236 um. In the routed database of this run it has 2,859 um of
wire: 1,584.7 um on Metal5, 995.2 um on Metal4, 249.4 um on Metal3 and
29.7 um on Metal2, so that 995 um of it runs across the row. In the base
database of make signoff on f05f408 the same net has 1,457 um (895.7 um on
Metal3, 344.1 on Metal5, 215.8 on Metal4). Both figures are from the
routed wires of each 6_final.odb, read by a scratch script. The right arm
buffer's input slew (755 ps at slow before the repair) and the spread of
the arrivals follow from that detour; the repair after routing routes the
nine double-width clock nets afresh, and the final database still has it.

The global route had given the same input 449.9 ps, against 390.7 ps on
f05f408. The detour is the global router's: the net's route guides in
this run's 5_1_grt.odb (and, unchanged, in its 6_final.odb) span y = 72 to
504 um, with 2,023 um of Metal5 and 1,498 um of Metal4 guide extent,
while those of f05f408's 6_final.odb stay within y = 482 to 554 um, with
1,375 um on Metal3, 626 um on Metal4 and 482 um on Metal5 (scratch script
on each database). The buffers of the trunk and arms stand where they
stood on f05f408 (the left arm one row higher), so the cause is the
router's choice for this net, not the tree's structure or its placement.
Nothing in the flow holds the trunk net to its row or to one layer.

The routed wire, listed segment by segment by a scratch script, leaves
the row for the south band: it has Metal5 segments at y = 77 to 248 um
between x = 1,263 and 2,479 um, climbs back on Metal4 at x = 2,479 um
(y = 93 to 490 um) to the right arm and at x = 1,263.8 um (y = 248 to
484 um) towards the left arm. Along the row itself the
power grid's Metal5 via pads (1.9 by 0.6 um, one column every 37.8 um in
x, a pad every 7.56 um in y, alternate columns offset by 3.78 um) sit at
y = 491.09 to 491.71 um, on the trunk's own row, in every second column.
Between the pad rows of the two column sets there are gaps of about
3.2 um (for example y = 476.6 to 479.7 um), wide enough for a
double-width Metal5 wire, but nothing steers the routers into one.
The next step is to route the trunk and arm nets by script in such a gap
before the global route, and keep them fixed.

Correction (trunk route run on 99ff8b7, The trunk's row): a later listing
of the power net shapes of this run's 4_cts.odb found a VDD Metal5 strap
2 um wide (y = 492.29 to 494.29 um) along the whole core over the middle
of the trunk's row, one of the grid's horizontal Metal5 straps, which
alternate VDD and VSS every 15.12 um. The pads listed above sit on the
rails; the strap, which the listing above missed, is what leaves the row
no Metal5 track above the buffer pins. The scratch wire below lay inside
that strap.

A scratch trial after the run took this run's base 4_cts.odb, wrote a
wire for the centre net by script (a Metal5 segment at y = 493.495 um,
the height of the pins' Metal1 bars, from the left arm's input at
x = 1,251.2 um to the right arm's at 2,484.8 um, with a via stack from
Metal1 to Metal5 at each of the three pins, at the net's double-width
rule) and ran the global route at 4 threads with the stage's layer
adjustments. The router kept the wire, gave the net no guides of its own,
and routed every other net with 0 overflow (45.3% of the resources used).
The trial left out the stage's pin access, its SDC (so no net counted as
a clock net) and its repairs, and no detailed route, extraction or DRC has
read such a wire yet; those decide whether it can go into the flow.

Sign-off command and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's flow stages took 4 hours 19 minutes to the views (17:31 to
21:50), starting at the clock tree. The sign-off command on xic started at
21:50; the checks that had ended by 22:30, in the order printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 49 s
    PASS  placement    3 of 3 items passed, 71 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  antenna      1 of 1 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  grid         7 of 7 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  macros       11 of 11 items passed, 364 s
    PASS  crossings    9 of 9 items passed, 377 s
    PASS  parasitics   3 of 3 items passed, 419 s
    PASS  electrical   28 of 28 items passed, 422 s
    FAIL  slack        56 of 57 items passed, 467 s
            fail setup/func/slow_1p08V_125C: -0.027393 ns (at least 0), u_align_ctrl.read_frame[0]$_DFFE_PN0P_/Q to u_align2.stored[7]$_DFFE_PN0P_/D; 2 of 18574 endpoints miss, by 0.02778 ns in all
    PASS  corners      15 of 15 items passed, 485 s
    PASS  exceptions   3 of 3 items passed, 778 s
    PASS  clocks       24 of 24 items passed, 780 s
    PASS  constrained  26 of 26 items passed, 782 s
    PASS  sdc          30 of 30 items passed, 793 s
    PASS  power        4 of 4 items passed, 920 s
    PASS  gatesim      22 of 22 items passed, 984 s
    PASS  routing      6 of 6 items passed, 1133 s
    PASS  ir           2 of 2 items passed, 1226 s
    PASS  mutants      2 of 2 items passed, 1229 s
    PASS  rtl          6 of 6 items passed, 1230 s
    PASS  lvs          11 of 11 items passed, 1594 s

The scan shift and the own checks ran on the command's SPEF once its
parasitics check had passed, with folders of their own (``make scan-shift
SCAN_SHIFT_BUILD=build/scan_shift_43c8851``, ``make own-checks
XIC_CHECKS_BUILD=build/checks_43c8851 XIC_THREADS=2``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SRAM clock order, slow
     - passes: all twelve SRAMs ahead of every driving register, worst
       margin +0.046 ns (u_align3.buffer.memory to
       u_align3.ram_write_data[24]); the tap SRAMs by +0.247 to +0.363 ns
   * - SRAM clock order, fast
     - passes: worst margin +0.012 ns (u_align3.buffer.memory), the tap
       SRAMs by +0.103 to +0.144 ns
   * - skew, slow
     - **fails**: 0.747 ns over 8,677 sinks (limit 0.6 ns), earliest
       2.665 ns at u_lane0.u_taps.u_sram/A_CLK, latest 3.413 ns at
       u_align3.capture[11]
   * - skew, fast
     - passes: 0.419 ns, earliest 1.304 ns (u_lane0.u_taps.u_sram/A_CLK),
       latest 1.723 ns (u_lms.carried_delta[55])
   * - slot cycles 6 and 7
     - pass: 4.314 and 3.713 ns of setup slack, reserve 1.5 ns
   * - outline and utilization
     - pass: 59.0% routed
   * - TopMetal2, floorplan, four-state simulations
     - pass
   * - scan shift
     - passes: 8 chains of 1,093 or 1,094 flip-flops (101 s)

Own checks: 9 passed, 1 failed (skew at slow). The tree of f97eceb thus
puts every SRAM ahead of its drivers on the routed extraction at both
corners, which no earlier layout did, while this run's trunk route makes
the skew and the insertion delay worse than those of f05f408 (0.512 ns
and 2.803 ns at slow).

Final revision
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - clock tree
     - skew 0.467 / 0.204 ns after its balance; setup -0.334 ns (TNS
       -2.36 ns) and hold +0.148 / +0.044 ns after its repair; no SRAM
       behind a driver (12 before the lifts)
     - final 4_cts
   * - global route
     - 0 overflow; setup -2.374 ns before the stage's repair, whose setup
       step ended at -0.640 ns on its own estimate; -1.670 ns (TNS
       -104.19 ns) at the end of the stage, against -0.980 ns on f05f408;
       hold +0.253 / +0.085 ns; skew 0.572 / 0.250 ns; worst tree pin slew
       358.5 ps at slow (clock_right15148/A); longest series buffer chain
       29
     - final 5_1_grt
   * - detailed route
     - 0 violations after two antenna rounds (41 and 3 nets)
     - final 5_2_route
   * - before the repair after routing
     - setup -1.352 ns (TNS -44.43 ns), hold +0.067 / -0.079 ns; worst
       tree pin slew 687.3 ps at slow at clock_right15148/A, 164 tree pins
       over 150 ps
     - final 5_3_repair, flow extraction
   * - repair after routing
     - its setup step ended at -0.986 ns on its own estimate (RSZ-0062,
       worst endpoint u_lane2.sum_b_i[24]) and its hold step at +0.060 ns;
       329 cells added, 315 resized; its detailed route (38 minutes) left
       34 nets over the antenna ratio, and antenna rounds of 34, 2 and 1
       nets brought that to 0 with 0 router violations (7,280 s in all);
       after it, on the flow's extraction, setup -0.865 ns (TNS -9.70 ns),
       hold +0.199 / +0.011 ns
     - final 5_3_repair

The worst endpoints at the end of the global route are lane 2's sum_b
registers (u_lane2.sum_b_i[24] at -1.670 ns, then sum_b_i[20], [23], [25]
and the sum_b_q bits), all from u_lane2.in_cycle[5], the slot flag that
selects the b constant of the lane's compressors. A scratch timing report
on the stage's database, with the global routes' parasitics, shows the
setup repair's buffer rebuffer14945 (sg13g2_buf_16) beside the register
at x = 2,399.5 um driving 7 loads from x = 1,554.7 to 2,207.5 um: 0.749 pF,
1.748 ns of slew and 0.922 ns of wire delay at the farthest gate. The
setup step had estimated -0.640 ns before the hold step, the legalisation
and the incremental route; no repair of slew runs after it in that stage.
In make signoff on f05f408 the worst final endpoint after routing also
came from lane 2's slot flags (u_lane2.in_cycle[1] to sum_x_i[25]).

The placed registers of each unit (5th to 95th percentile of x, scratch
script on both 3_place.odb files) show that lane 2 is not spread wider in
the final revision than in the base (1,371 to 2,475 um against 1,378 to
2,493 um; lanes 0 and 4 span about 1,000 um in both), but that the
register unit, with the drop's thresholds and counters (457 registers
against 199), lies from x = 988 to 2,614 um and y = 185 to 612 um in the
final revision, across the centre, against x = 37 to 1,334 um in the
base. The centre, where lane 2, lane 3 and the trunk meet, thus holds more
logic in the final revision than in the base.

Open
----

* The base: the sign-off command had not ended at the stop (its DRC
  check, faults, goals and record had not ended; LVS passed), its setup
  misses by 0.027 ns, and the trunk net's detour gives 0.747 ns of skew at
  slow on sign-off's SPEF, over the 0.6 ns limit.
* The final revision: its repair after routing ended at -0.865 ns of
  setup on the flow's extraction, and its setup step had stopped at -0.986 ns on lane 2's sum_b registers, the
  endpoints of the slot flag net that is the worst path at the global
  route. A repair does not close that path: the flag's loads need a
  driver of their own nearer to them (a register copy in the final drop's
  RTL), or the centre less logic than the drop's register unit now puts
  there.
* Neither level is signed off by this run, and ``make signoff`` took more
  than the 6 and 7 hours aimed at.
