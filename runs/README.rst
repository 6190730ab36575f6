Mokpo-XIC runs
==============

Each row is one run of the flow or of synthesis, on the base revision unless
the row names the final revision. Slack
and hold are at the slow corner (1.08 V, 125 C) with ideal clocks and
estimated wire parasitics after placement, in ns. Overflow is the total
global-route overflow of a separate global-route estimate on that placement.
A dash means the figure was not measured in that run.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - trial synthesis
     - before 8ad46a4
     - Yosys synthesis, ABC speed script
     - -
     - -
     - -
     - -
     - -
     - 129,238 cells, 68,000 of them buffers
   * - MACS = 3 trial synthesis
     - b7b67a5, with a MACS = 3 lane for the count only
     - flow synthesis of both settings
     - -
     - -
     - -
     - -
     - -
     - 77,199 logic cells (MACS = 2), 90,321 (MACS = 3)
   * - first placement, non-timing-driven
     - before 8ad46a4
     - placement on the estimated outline
     - -11.2
     - -
     - -
     - -
     - -
     - 66% utilization
   * - first placement, timing-driven
     - 8ad46a4 with the first lane fixes
     - placement on the estimated outline
     - -1.375
     - -474.9
     - -0.639
     - 109
     - -
     - 70.6% utilization
   * - measured outline 1
     - 2ef519d
     - placement on the measured outline
     - -1.929
     - -481.2
     - -0.680
     - -
     - -
     - 58.0% utilization
   * - measured outline 2
     - 2ef519d with Booth recoding in progress
     - placement
     - -1.955
     - -171.6
     - -0.703
     - 0
     - -
     - 56.2% utilization
   * - measured outline 3
     - 7d56364
     - placement
     - -0.941
     - -32.73
     - -0.701
     - 0
     - -
     - 57.4% utilization, 1.83 mm2 of cells and SRAM
   * - LMS timing 1
     - rtl-timing run 1 (order and carried register)
     - placement
     - -1.146
     - -91.81
     - -0.745
     - -
     - -
     - 57.2% utilization
   * - LMS timing 2
     - rtl-timing run 2
     - placement
     - -0.543
     - -8.16
     - -0.746
     - -
     - -
     - 57.2% utilization
   * - LMS timing 3
     - 9c431ab
     - placement
     - -0.542
     - -0.90
     - -0.740
     - -
     - -
     - 57.2% utilization, 76,633 logic cells
   * - frozen outline
     - 00cc6be (RTL freeze), stitched scan
     - placement on the outline of the frozen netlist
     - -0.896
     - -19.63
     - -0.703
     - -
     - -
     - 54% utilization, 245 rows by 7,716 sites
   * - first route
     - a7322b0 (measured outline 3, chains not stitched)
     - detailed route, GDS
     - -1.776
     - -127.12
     - +0.054
     - 0
     - 0
     - skew 1.092 ns slow, 715,098 vias
   * - first full pass
     - 00cc6be (RTL freeze), b74daea flow
     - detailed route, GDS, views, sign-off
     - -2.911 (sign-off -3.87)
     - -26.93
     - -0.091 (sign-off -0.20)
     - 0
     - 0
     - 56% utilization, skew 0.791 ns slow, 739,169 vias
   * - band regions
     - 00cc6be, regions in global placement (trial, not in the flow)
     - placement, wirelength-driven
     - -8.607
     - -3449.10
     - -0.705
     - -
     - -
     - no register outside its band
   * - band regions and repair
     - 00cc6be, regions, repair_timing, chains removed (trial, not in the flow)
     - placement, separate scripts
     - -0.007
     - -0.01
     - -0.705
     - -
     - -
     - 54% utilization, every register in its band before the last two steps

   * - band placement
     - 67be7dc, regions, repair and chain removal in the placement stage
     - placement
     - -0.192
     - -14.21
     - -0.705
     - -
     - -
     - 54% utilization, no register outside its band
   * - lead 256 placement
     - d84a7d7 (join from lag, design review R3), flow of 38a3361
     - placement
     - -0.317
     - -13.66
     - -0.703
     - -
     - -
     - 54% utilization, no register outside its band
   * - second full pass
     - 67be7dc, flow 38a3361
     - detailed route, repair after routing, GDS, views, sign-off
     - -2.319 (sign-off -3.03)
     - -242.16
     - +0.230 (sign-off passes)
     - 0
     - 0
     - 57% utilization, skew 0.858 ns slow on sign-off's SPEF
   * - third full pass
     - d84a7d7, flow fac5fff with the global-route stage of 029df16, scaled estimates
     - repair after routing, GDS, views, own checks (global route run
       twice, the first stopped); sign-off not run
     - -0.223 (placement), -0.044 (tree), -0.835 (global route), -1.051
       (detailed route), -0.134 (after repair), the last two on the
       extraction at sign-off's scale
     - -23.03, -0.32, -230.92, -22.95, -0.67
     - -0.691, +0.178, +0.233, -0.191, +0.365
     - 0
     - 0
     - 59% utilization, skew 0.340 ns after the tree, 0.560 ns on global
       routes and 0.897 ns extracted (slow), 1 net over the antenna ratio
   * - CI placement
     - a9acc5b (lane copies of the update word), regions of d86e71a, CI
       dry run on ef0240f
     - placement, scaled estimates
     - -0.357
     - -37.77
     - -0.685
     - -
     - -
     - 56% utilization, each lane's LMS increment register in its lane's
       tile
   * - clock tree rework
     - d84a7d7, placement of the third full pass, flow 30698a7
     - clock tree, global routing before its repair
     - -0.193 (tree), -5.655 (global route before repair)
     - -0.99, -1186.59
     - +0.149, +0.187
     - 0
     - -
     - clk_core skew 0.365 ns after the tree, 0.417 ns on global routes
       (slow), every clock pin under 150 ps
   * - fourth full pass
     - current RTL (f12dfa1 bench), flow 34c261b to c846a6e, 14 threads
     - detailed route; repair after routing started again after a stop
     - -0.529 (placement), -0.406 (tree), -0.811 (global route), -0.152
       (detailed route, extraction at sign-off's scale, before repair)
     - -28.35, -1.20, -47.72, -0.41
     - -0.688, +0.149, +0.287, +0.101 (fast -0.139)
     - 0
     - 0
     - 60% utilization at global route, skew 0.398 ns after the tree,
       0.422 ns on global routes and 0.494 ns extracted (slow)
   * - CI dry runs
     - 7288b5d and 5534a19
     - placement, function checks beside it
     - -0.529
     - -28.35
     - -0.688
     - -
     - -
     - ci: 4 passed, 0 failed in both, the same placed figures as the
       fourth pass
   * - CI dry run at 7 threads
     - 5ec7cbc
     - placement, function checks beside it
     - -0.522
     - -28.49
     - -0.688
     - -
     - -
     - ci: 4 passed, 0 failed in about 28 minutes; 56.1% placed
       utilization with the wide nets' leaves as sg13g2_buf_2
   * - final revision on the frozen floorplan
     - final drop on 5b84e7e, floorplan copied by 19bffbc, 4 threads
     - clock tree; global route stopped after 114 minutes with overflow left
     - -0.427 (placement), -0.377 (tree)
     - -41.56, -6.91
     - -0.686, +0.145
     - -
     - -
     - 58.9% utilization after placement, 60.8% after the tree, skew
       0.396 ns (slow)

   * - repair rework
     - fourth pass's route, repair of 73f03c2
     - repair after routing, final database, GDS, views, sign-off and
       DRC
     - +0.040
     - 0.00
     - +0.319 (fast +0.123)
     - 0
     - 0 router markers, 0 DRC deck markers
     - 60.5% utilization
   * - fifth full pass
     - make signoff on 7f40b8d (flow files of 174ca87), 7 threads
     - detailed route; the repair after routing stopped on congestion
       (GRT-0116, then DRT-0352 with the congestion allowed)
     - -1.980 (global route), -0.757 (detailed route extraction)
     - -103.92, -13.79
     - +0.138 (fast +0.009) on the detailed route extraction
     - 0 after 29 iterations
     - 0 router markers after detailed routing
     - 59% utilization after global routing
   * - final global route
     - final 4_cts.odb of make signoff on 7f40b8d, 7 threads, then three
       trials at 4 threads
     - global route: no convergence with the base's settings, without the
       double-width rule, or with more Metal2 capacity
     - -
     - -
     - -
     - 2,608 after 5 iterations, 5,451 after 50 without the rule, all in
       the middle third of the core
     - -
     - 59.8% utilization after the tree
   * - fifth pass, repair at 0.06 ns hold margin
     - fifth pass's route, repair of 5b9253c, 7 threads
     - repair after routing, final database, GDS, views, sign-off with
       DRC, scan shift and own checks
     - +0.020 (sign-off +0.020)
     - 0.00
     - +0.207 (fast +0.063; sign-off +0.059)
     - 0 in the incremental route
     - 0 router markers, sign-off DRC passes
     - 59.1% utilization (own check)
   * - final global route without upper reserve
     - final 4_cts.odb of make signoff on 7f40b8d, edd815e, 7 threads
       (and four scratch trials at 4 threads)
     - global route with balance and repair
     - -1.316 after the stage's repair
     - -65.21
     - +0.284 (fast +0.092)
     - 0 after 21 iterations
     - -
     - 61% utilization
   * - final route and repair
     - final revision, make final-views on 2d1fc16 (flow files of edd815e
       up to detailed routing), 7 threads
     - detailed route, repair after routing, final, GDS and views
     - -0.475 after the repair (-1.425 before)
     - -10.74
     - +0.176 (fast +0.029)
     - 0 in the repair's incremental route
     - 0 router violations, 0 antenna nets after three rounds
     - 61% utilization
   * - clock centre net trial A
     - fifth pass 3_place.odb, scripts of 0525922 with the arms on the
       trunk row, 4 threads to global route, 7 threads after
     - clock tree, global route, detailed route and repair (scratch)
     - +0.034 after the repair (-0.145 before)
     - 0.00
     - +0.201 (fast +0.062)
     - 0 after 26 iterations
     - 0 router violations, 0 antenna nets after two rounds
     - 59% utilization; insertion 2.830 ns slow, 1.320 ns fast
   * - make signoff on e8d23be, base
     - e8d23be, empty build folder, 7 threads a level
     - every flow stage, sign-off command without a verdict (DRC deck
       and LVS unfinished when the machine was shut down)
     - +0.014 in sign-off (-0.522 placed)
     - 0.00
     - +0.193 (fast +0.038) in sign-off
     - 0
     - 0 router violations, 0 antenna nets after one round
     - 59% utilization; insertion 2.803 ns slow, 1.303 ns fast
   * - make signoff on e8d23be, final revision
     - e8d23be (count clears registered), 7 threads
     - global route, stopped with GRT-0116
     - -1.082 placed, -1.135 after the tree
     - -81.27 placed
     - -
     - 726 after three rounds of 50 iterations
     - -
     - 60% after the tree
   * - counter seeding trial T1, final revision
     - e8d23be scripts with the counters and thresholds seeded to the LMS
       unit's tile, 4 threads
     - placement, clock tree, global route (scratch)
     - -0.435 placed, -0.334 after the tree
     - -2.43 after the tree
     - -
     - 0 after 26 iterations
     - -
     - 9,092,829 um of global route
   * - counter seeding trial T2, final revision
     - the same with each link's registers seeded to its lane's tile
     - placement, clock tree, global route (scratch, stopped)
     - -1.084 placed, -0.916 after the tree
     - -4.08 after the tree
     - -
     - 300 after 30 iterations
     - -
     - -
   * - make signoff on f05f408, base
     - f05f408 (stage inputs of e8d23be), empty build folder, 7 threads a
       level
     - every flow stage; the sign-off command, run again to its end on
       the base database, passes every check but the record (faults in a
       run of their own)
     - +0.014 in sign-off (-0.522 placed)
     - 0.00
     - +0.193 (fast +0.038) in sign-off
     - 0
     - 0 router violations; sign-off DRC (with the extra rules) and LVS
       pass
     - 59% utilization; insertion 2.803 ns slow, 1.303 ns fast
   * - make signoff on f05f408, final revision
     - f05f408 (counters and thresholds seeded, ddc1950), 7 threads
     - detailed route; repair after routing not ended at the stop
     - -0.435 placed, -0.980 after the global route's repair, -0.306 after the routed repair's setup step
     - -1.0 after the routed repair's setup step
     - +0.061 after the routed repair's hold step
     - 0 after 26 iterations
     - 0 router violations after two antenna rounds (50 and 3 nets)
     - 61% after the global route
   * - SRAM clock order trial, base
     - f05f408 with the tree of f97eceb, on the base placement of make
       signoff on f05f408, 1 thread
     - clock tree, global route (scratch)
     - -0.303 after the tree, -0.581 after the global route's repair
     - -39.03 after the global route's repair
     - +0.270 (fast +0.100) after the global route's repair
     - 0
     - -
     - 59%; all twelve SRAMs ahead of their drivers
   * - make signoff on 43c8851, base
     - 43c8851 (tree of f97eceb), from the clock tree on, with the build
       folder of f05f408, 7 threads a level
     - every flow stage, sign-off command not ended at the stop (DRC,
       faults, goals, record; LVS passes)
     - -0.027 in sign-off (-0.581 after the global route's repair)
     - -0.03
     - hold checks of sign-off pass
     - 0
     - 0 router violations after antenna rounds of 28 and 2 nets
     - 59.0% routed; skew 0.747 ns slow (fails), every SRAM ahead of its
       drivers at both corners
   * - make signoff on 43c8851, final revision
     - 43c8851, from the clock tree on, 7 threads
     - repair after routing
     - -1.670 after the global route, -1.352 before the routed repair,
       -0.865 after it
     - -104.19 after the global route
     - +0.253 after the global route
     - 0
     - 0 router violations after antenna rounds of 41 and 3 nets
     - -
   * - repairs run on d761d86, base
     - d761d86 from an empty build folder; clock tree and global route with
       the clock-tree slew scripts as they stood during the run, 7 threads
     - global route (detailed route not started)
     - -0.360 placed, -1.082 after the global route's repair
     - -30.92 placed, -88.08 after the global route
     - +0.299 after the global route
     - 460 with the earlier adjustments, 0 with Metal3 at 0.4 and no
       Metal4 and Metal5 reserve
     - -
     - 56% placed
   * - repairs run on d761d86, final revision
     - d761d86, as the base
     - global route (detailed route not started)
     - -0.898 placed, -1.209 after the global route's repair
     - -47.18 placed, -115.93 after the global route
     - +0.297 after the global route
     - 155 with the earlier adjustments, 0 with the new ones
     - -
     - 58% placed
   * - layout run on a353cb7, base
     - a353cb7 from an empty build folder, 7 threads
     - every flow stage; sign-off command without DRC and record, own
       checks, scan shift
     - -0.360 placed, -1.064 after the global route's repair, -0.053 in
       sign-off
     - -30.92 placed, -94.63 after the global route, -0.13 after the
       routed repair
     - +0.017 in sign-off
     - 0
     - 0 router violations; sign-off's routing and LVS checks fail on a
       short between the two drawn trunk nets
     - 58.7% routed; skew 0.463 ns slow; clock-tree slew 234.3 ps
   * - layout run on a353cb7, final revision
     - a353cb7, as the base
     - final database; sign-off command without mutants, DRC, faults and
       record, frozen comparison, own checks
     - -0.898 placed, -1.405 after the global route's repair, -0.975 in
       sign-off
     - -47.18 placed, -111.47 after the global route, -7.03 after the
       routed repair
     - +0.052 in sign-off
     - 0
     - 0 router violations after antenna rounds of 83, 13 and 5 nets;
       sign-off's routing and LVS checks fail on the trunk short
     - 60.7% routed; skew 0.778 ns slow (fails)

   * - layout run on 406ad51, base
     - 406ad51 from synthesis, 7 threads
     - every flow stage; sign-off command with every check (extra DRC
       rules left out), scan shift, own checks
     - -0.369 placed, -0.998 after the global route's repair, -0.382 in
       sign-off
     - -26.84 placed, -87.58 after the global route, -4.30 after the
       routed repair
     - passes in sign-off
     - -
     - sign-off's routing, LVS and DRC (main rules) pass
     - skew 0.476 ns slow on the global route
   * - layout run on 406ad51, final revision
     - 406ad51, as the base
     - every flow stage; sign-off command with every check (extra DRC
       rules left out), frozen comparison, scan shift, own checks
     - -0.625 placed, -1.321 after the global route's repair, -3.088 in
       sign-off (rebuffer chain)
     - -36.12 placed, -108.46 after the global route, -13.51 in sign-off
     - -0.015 in sign-off (fast corner)
     - -
     - sign-off's routing, LVS and DRC (main rules) pass
     - 60.9% routed; skew 0.835 ns slow (fails)
   * - make signoff on 0897594, base
     - 0897594 (RTL of 0e708b2) from synthesis, 7 threads
     - every flow stage; sign-off command with every check (extra DRC
       rules left out), scan shift, own checks
     - -0.622 placed, -1.349 after the global route's repair, -0.344 in
       sign-off
     - -32.34 placed, -104.65 after the global route, -2.553 in sign-off
     - +0.006 in sign-off (fast corner)
     - 0
     - sign-off's routing, LVS and DRC (main rules) pass
     - 58.8% routed; skew 0.438 ns slow (passes); fails only slack
   * - make signoff on 0897594, final revision
     - 0897594, as the base
     - stopped in the repair after routing
     - -0.523 placed, -1.204 after the global route's repair, -0.398 on
       the flow's extraction before the repair after routing
     - -38.36 placed, -82.90 after the global route
     - -0.016 before the repair after routing (fast corner)
     - -
     - 0 router violations after the detailed route
     - skew 0.611 ns slow on the global route
   * - make signoff on 38bf2e2, both revisions
     - 38bf2e2 (started on 3204579, whose stages before the repair are
       the same) from an empty build folder, 7 threads
     - the base stopped in its first ECO round, the final revision in its
       repair after routing
     - as make signoff on 0897594 through the detailed route (-0.331 and
       -0.398 on the flow's extraction before the repair)
     - as make signoff on 0897594
     - as make signoff on 0897594
     - 0
     - 0 router violations after the detailed routes (9,636 s and
       13,447 s)
     - -
   * - make signoff on 99d9842, both revisions
     - 99d9842 (clock-net typing mended), from the floorplan, 7 threads
     - the base stopped in its final database stage after its repair
       and ECO rounds, the final revision in its repair after routing
     - base -0.622 placed, -1.246 after the global route's repair,
       -0.357 after the repair after routing, -0.224 after the ECO
       rounds; final -0.523, -1.045 and -0.510 on the flow's extraction
       before its repair
     - base -32.34, -90.65, -2.28, -1.23; final -38.36, -80.02, -2.36
     - base +0.030 after the ECO rounds, final -0.024 before its
       repair (fast corner)
     - 0
     - 0 router violations after the detailed routes (8,279 s and
       8,844 s)
     - -

Records
-------

* trial_synthesis.rst: cell count and the choice of MACS, with the
  measured MACS = 3 count
* first_placement.rst: the first placements on the estimated outline
* measured_outline.rst: the outline from the measured netlist and the last
  two RTL timing fixes
* lms_timing.rst: the LMS increment and tap port paths, runs LMS timing 1
  to 3
* first_route.rst: the clock tree, routing and GDS, runs first route and
  first full pass, with the sign-off misses
* band_regions.rst: holding each unit to its band in global placement, run
  band regions
* own_checks.rst: the project's own checks, each seen to fail on a damaged
  input
* band_placement.rst: the placement stage with band regions, timing repair
  and rebuffer chain removal, runs band placement and lead 256 placement
* second_full_pass.rst: the second pass to GDS with the repair after
  routing, and its sign-off
* mutant_survivors.rst: the start that catches the frame_behind survivor,
  and why the two lost resets that survive reach no port
* parasitic_estimates.rst: the flow's estimates against the routed
  extraction, and the scales that the flow uses since
* third_full_pass.rst: the third pass with the scaled estimates and the
  clock balance on global routes
* final_threshold_write.rst: the final revision's mutant baseline, and the
  per-link threshold registers that made it pass
* clock_tree_rework.rst: the clock tree on Metal4 and Metal5 with its own
  SRAM clock buffers, on the third pass's placement, runs clock tree rework
* fourth_full_pass.rst: the RTL meant for sign-off with the rebuilt clock
  tree, the SRAM output registers and the stops met on the way
* repair_rework.rst: the open double-width clock nets that the repair's
  router left, the clk_cfg port skew and the SRAM lift trial, run repair
  rework
* final_frozen_floorplan.rst: the final revision through the clock tree on
  the base's outline, pins, macros and grid, with the comparison that shows
  them equal, and its unfinished global route
* fifth_full_pass.rst: make signoff on 7f40b8d up to detailed routing, the
  two stops of its repair after routing on global-route congestion, and
  the repair at a 0.06 ns hold margin with the base's sign-off
* final_global_route.rst: the final revision's global route on the frozen
  floorplan, the trials without the double-width rule, with more Metal2
  capacity, with a lighter middle column and without the Metal4 and Metal5
  reserve, and where the overflow lies; the stop on e8d23be and the
  seeding of the drop's counters and thresholds (trials T1 and T2)
* clock_centre_trial.rst: the latest sink's clock path stage by stage, the
  arms on the trunk row (trial A) through routing and repair, and halving
  trees everywhere (trial B)
* final_routed.rst: the final revision's detailed route, the repair after
  routing and its EST-0104 stop, and the views
* make_signoff_e8d23be.rst: the first make signoff from an empty build
  folder, with the base's stage times and figures and the final level's
  stop in global routing
* make_signoff_f05f408.rst: make signoff from an empty build folder on a
  newly set-up machine, both levels side by side, with the stage times,
  the base's sign-off and own checks and the final level's figures
* sram_clock_order_trial.rst: why five SRAMs are clocked after a driver,
  and the tree's driver move and lift through the global route (trial)
* make_signoff_43c8851.rst: make signoff from the clock tree on (the
  build folder of f05f408), the first routing of the tree that lifts
  SRAMs: SRAM order passes, skew fails from the trunk net's detour; the
  final level's global route and its lane 2 slot flag net
* trunk_route_99ff8b7.rst: the trunk's row under a gap of the Metal5
  power straps, the trunk nets drawn on Metal5 before the global route,
  and both revisions from the clock tree on
* repairs_d761d86.rst: the function checks after the alignment and lane
  repairs, both revisions from an empty build folder through the global
  route, and the overflow in the alignment units' columns that the
  capacity adjustments cleared
* layout_a353cb7.rst: both revisions of the current RTL routed from an
  empty build folder, the base's sign-off without DRC, its own checks, the
  trunk nets' short and the second track that replaces it, the ECO stage
  that stopped on RSZ-0074, and the accumulator select trial
* layout_406ad51.rst: both revisions from synthesis with the two-part
  symbol count, the trunk's Metal5 blockages and the repair's congestion
  option, through the sign-off command with every check; the clock tree
  probe that moved tree buffers to their loads' middle
* make_signoff_0897594.rst: the first layout of the current RTL, both
  revisions from synthesis; the base through every check (SIGNOFF FAIL on
  slack alone), the final revision stopped in its repair after routing;
  scratch trials of ABC's scripts and of accumulator select copies
* make_signoff_38bf2e2.rst: both revisions of the current RTL from
  synthesis with the ECO rounds after the repair, stopped in the base's
  first ECO round and the final revision's repair; scratch tests of the
  ECO script; the register output nets that the flow marks as clock nets
* make_signoff_99d9842.rst: both revisions of the current RTL from the
  floorplan with the clock trees' nets alone typed as clock nets, stopped
  after the base's repair and ECO rounds and in the final revision's
  repair; the six
  endpoints of lane 5's B adder that the ECO rounds do not reach
* signoff.csv: the main sign-off figures, written by ``signoff run
  --record``: the base's from make signoff on 0897594, the final
  revision's from the layout run on 406ad51
