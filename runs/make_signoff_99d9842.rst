make signoff on 99d9842
=======================

``make signoff SIGNOFF_RECORD=1`` was started at 14:06 on 99d9842, whose
flow types only the clock trees' nets as clock nets (xic_mark_clock_nets:
the ports' nets and the outputs of tree buffers, inverters and clock
gates). The build folder came back from make signoff on 38bf2e2, so
synthesis of both revisions was found unchanged. The mended procedure is
in flow/common.tcl, an input of every later stage, so both revisions ran
again from the floorplan, side by side at 7 threads each (XIC_THREADS =
7). The RTL is that of 0e708b2, as in make signoff on 0897594 and on
38bf2e2. The commits after 99d9842 add the own check check-clock-nets
and change no stage's input. Figures are from the stage logs and
reports in the build folder.

The run was stopped by the end of the working session, with the base in
its final database stage, after its repair stage ended with its ECO
rounds at 19:54, and the final revision in its repair after routing. No views were written, the
sign-off command did not run, ``make signoff`` gave no verdict, and
runs/signoff.csv was not written. The stages through the detailed route
of both revisions and the base's repair stage, with its ECO rounds,
ended and are stamped in the build folder; the final revision's repair
is not.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final revision
   * - synthesis
     - inputs unchanged
     - inputs unchanged
   * - floorplan, scan, macros, pins, grid, blockages
     - 30 s
     - 34 s (the frozen floorplan read from the base's)
   * - placement
     - 1,116 s
     - 1,408 s
   * - clock tree
     - 891 s
     - 1,188 s
   * - global route with balance, repair and antenna diodes
     - 1,822 s
     - 1,872 s
   * - detailed route with its antenna rounds
     - 8,279 s (first route 15:20 to 16:42 after 10 minutes of pin
       access; rounds of 63 and 6 nets)
     - 8,844 s (first route 15:35 to 16:40; rounds of 79 and 6 nets)
   * - repair after routing with its antenna round
     - from 17:28 to 18:59 (one round, 16 nets)
     - from 17:52; in its antenna round (22 nets) when the run was stopped
   * - ECO rounds
     - first round 1,876 s (19:00 to 19:27), second round to 19:52, check
       round 124 s; repair stage 8,763 s in all
     - not reached

In make signoff on 38bf2e2, with every register's and SRAM's output net
typed CLOCK, the detailed routes took 9,636 s (base) and 13,447 s (final
revision). The global route of the mended typing gives those nets all
four signal layers: the base's usage was 53.7% on Metal2, 58.4% on
Metal3, 17.2% on Metal4 and 36.6% on Metal5, with no overflow, and the
final revision's 55.6%, 60.5% and 18.7% on Metal2 to Metal4.

Flow figures
------------

Setup and hold at the slow corner unless named, on the stage's own
parasitics (placement and tree on placement estimates, global route on
its routes, repair on the flow's extraction).

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final revision
   * - placement
     - -0.622 ns (TNS -32.34 ns), as in make signoff on 0897594; 493
       rebuffer chain buffers removed
     - -0.523 ns (TNS -38.36 ns), as in make signoff on 0897594; 401
       removed
   * - clock tree, after its repair
     - -0.657 ns (TNS -5.99 ns), hold +0.163 ns slow and +0.049 ns
       fast; skew 0.403 ns slow and 0.171 ns fast; worst tree pin
       132.2 ps
     - -0.262 ns (TNS -1.72 ns), hold +0.171 and +0.031 ns; skew
       0.543 ns slow and 0.235 ns fast; worst tree pin 134.8 ps
   * - global route, before its repair
     - -1.716 ns (TNS -883.32 ns)
     - -1.226 ns (TNS -766.24 ns), fast hold -0.046 ns
   * - global route, after its repair
     - -1.246 ns (TNS -90.65 ns); hold +0.310 ns slow and +0.100 ns
       fast; skew 0.408 ns slow and 0.158 ns fast; worst tree pin
       146.4 ps, none over 150 ps
     - -1.045 ns (TNS -80.02 ns); hold +0.288 and +0.097 ns; skew
       0.489 ns slow and 0.208 ns fast; clk_core 158.5 ps at
       clock_gated14773/A (1 pin over 150 ps) on the estimates
   * - detailed route
     - 0 violations; the flow's extraction before the repair read
       -0.336 ns (TNS -2.57 ns), u_lane2.use_stored[0] to
       u_lane2.sram_data[1], whose last gate (_173015_, sg13g2_a21oi_2)
       drives 0.13 pF with a 0.84 ns edge; hold +0.212 ns slow and
       +0.031 ns fast; 1, 0 and 13 pins over the slew, capacitance and
       fanout limits; clk_core 158.6 ps (4 tree pins over 150 ps) and
       clk_cfg 183.1 ps at wire14378/A (1 over) at slow
     - 0 violations; the flow's extraction before the repair read
       -0.510 ns (TNS -2.36 ns), u_regs.address[6] to
       u_regs.core_rdata[22]; hold +0.181 ns slow and -0.024 ns fast; 0,
       0 and 23 pins over the slew, capacitance and fanout limits (the
       A_WEN pin of u_lane4's tap SRAM is no longer over); clk_core
       185.5 ps (11 tree pins over) and clk_cfg 293.5 ps at
       clock_branch14815/A (8 over) at slow
   * - repair after routing
     - 149 cells added, 192 resized, 893 nets changed, 7 double-width
       clock nets routed afresh; 0 violations after an antenna round of
       16 nets; -0.357 ns (TNS -2.28 ns); hold +0.212 ns slow and
       +0.053 ns fast; 1, 0 and 3 pins over the slew, capacitance and
       fanout limits; clk_core 163.3 ps at clock_left_upper_gate14084/A
       (2 tree pins over)
     - 163 cells added, 263 resized, 1,120 nets changed; not ended
   * - first ECO round, its list and edits
     - the fresh check found 2 markers and no short; 20 setup endpoints
       under +0.02 ns and no hold endpoint; 18 drivers strengthened (17
       get a buffer beside them, among them _173015_ at -0.357 ns, and
       the register u_lane3.sram_write becomes a sg13g2_sdfrbpq_2 for
       its SRAM's A_WEN pin at 0.656 ns); 40 nets changed; 0 violations
       and 0 nets over the antenna ratio after its route; on its
       extraction -0.224 ns (TNS -1.27 ns), hold +0.191 ns slow and
       +0.030 ns fast, 0 pins over the slew and capacitance limits (3 over
       the fanout limit), clk_core 164.9 ps at clock_left_upper_gate14084/A
       (2 tree pins over) and clk_cfg 183.1 ps at wire14378/A (1 over) at
       slow
     - not reached
   * - second ECO round, its list and edits
     - the fresh check found 1 marker and no short; 17 setup endpoints
       under +0.02 ns, 6 of them failing, all in lane 5's B adder:
       u_lane5.sum_b_q[25] -0.224 ns, sum_b_i[23] -0.222 ns, sum_b_i[24]
       -0.182 ns, sum_b_i[25] -0.165 ns, sum_b_i[21] -0.162 ns and
       sum_b_q[19] -0.120 ns, each left with no driver that the rules
       strengthen; 2 drivers strengthened on lane 2's sram_data[2] path
       (+0.020 ns); 3 nets changed
     - not reached
   * - check round, the figures that stand
     - -0.224 ns (TNS -1.23 ns) on 11 endpoints: the six of lane 5's B
       adder and u_lane2.sram_data[12], [8], [7], [13] and [10] (-0.054
       to -0.003 ns), none with a driver that the rules strengthen; hold
       +0.191 ns slow and +0.030 ns fast; 0 pins over the slew and
       capacitance limits; clk_core 164.7 ps (2 tree pins over) and
       clk_cfg 183.1 ps (1 over) at slow
     - not reached

The first ECO round cleared lane 2's tap write path, the base's worst
path before it (u_lane2.sram_data[1] from -0.357 ns to above +0.02
ns). It left the setup endpoints of lane 5's B adder, which its rules
do not reach: u_lane5.sum_b_q[25] at -0.225 ns and u_lane5.sum_b_q[19]
at -0.120 ns in its list, and six endpoints from -0.224 to -0.120 ns in
the second round's, whose worst paths have no driver with an edge over
0.30 ns, or over 0.18 ns with a larger size. The repair's report of the first
runs 46 cells from u_lane5.in_cycle[5], a slot-cycle register whose net
passes through six buffers of the fanout trees (0.71 ns to the first
gate), and the capture register is clocked 0.24 ns before the launching
one (2.06 against 2.30 ns). The second round repeats the first one's rules and
left them as they were, so the base's setup is not met on this layout
by the flow as it stands.

The own check check-clock-nets passes on both revisions' clock tree
databases of this run (1,642 and 1,631 tree nets, each of type CLOCK,
and no other net of that type).

Next
----

* The final revision's repair after routing with its ECO rounds, and
  both revisions' views, sign-off command, scan shift and own checks,
  with SIGNOFF_RECORD=1. Where a later session has the build folder back,
  make signoff starts at the base's final database and the final
  revision's repair after routing.
* The six endpoints of lane 5's B adder that the ECO rounds cannot reach
  need another repair. in_cycle[5] (cycle5 in rtl/xic_lane.v) selects
  the eight 26-bit B operands of the lane's adder (b_first to b_fourth,
  I and Q), so its net is a buffer tree of about 210 loads. A register
  of its own for those selects, loaded with next_cycle[5] as
  history_pick is for cycle 1, would keep the function and shorten the
  tree, but reruns every stage of both revisions; an ECO edit that
  moves the critical load nearer the register, or upsizes the path's
  gates, keeps the routes.
