Trunk route run on 99ff8b7
==========================

The flow stages of both revisions ran from the clock tree on with the
clock trunk's row moved under a gap of the Metal5 power straps and the
nets along that row drawn on Metal5 by script before the global route
(98a50e8 to 99ff8b7). The base ran ``make views`` and the final revision
``make final-views``, side by side at 7 threads each (XIC_THREADS = 7).
The build folder held the stages of make signoff on 43c8851, so synthesis
to placement found their inputs unchanged; this is not a run from an empty
build folder, and not a ``make signoff`` run.

The trunk's row
---------------

A listing of the power net shapes of the base's 4_cts.odb of make signoff
on 43c8851 (scratch script) shows the grid's horizontal Metal5 straps:
2 um wide, along the whole core, VDD and VSS alternating every 15.12 um.
One of them, VDD at y = 492.29 to 494.29 um, lay over the middle of the
trunk's row of that run (491.40 to 495.18 um), so no Metal5 track above
the trunk buffers' pins was free, and with the double-width rule the
global router took the centre net out of its way (run record make signoff
on 43c8851, The trunk net, with its correction). The Metal5 via pads of
the grid (1.9 by 0.6 um) sit on the rails, 1.89 um from a row's middle.

Changes:

- 98a50e8 and its two predecessors (flow/cts.tcl): the trunk's row is the
  first row above the spine keep-out whose middle lies at least 2 um from
  every Metal5 strap longer than 100 um: row 128, middle at 497.07 um,
  2.78 um from the nearest strap. The repeater, the centre buffer and the
  two arm buffers are set on that row's nearest sites and made FIRM, since
  the legalizer had moved the repeater and the centre buffer one row down
  and one row up. The repeater's net to the centre buffer and the centre
  buffer's net to the arms no longer carry the double-width rule.
- 0336b5d, 4abe4b5 (flow/trunk_route.tcl, flow/global_route.tcl): before
  the global route, each of those two nets is drawn as one Metal5 wire at
  default width on the row's Metal5 track nearest its middle
  (y = 496.86 um), with a via stack (Via1_XY, Via2_YX, Via3_XY, Via4_YX)
  on each buffer pin's Metal1 bar and 0.76 um long pads on Metal2 to
  Metal4 for the minimum area rule. Each shape is a path of its own,
  marked FIXED, so that neither router moves it. The script picks the
  track by checking every shape against the power grid's shapes on the
  same layer, with 0.30 um of clearance, and stops if no track is clear.
  On a scratch copy of the base's 4_cts.odb of 43c8851 with the four
  buffers held on that run's row (middle 493.29 um, under the strap) it
  stopped with "no clear Metal5 track" before drawing anything; on the
  same database as it stood, it stopped earlier, because the repeater and
  the centre buffer lay on two different rows.
- 4abe4b5: in the first run of the new global-route stage on the base,
  the stage's antenna repair left the centre net without its wire (the
  stage's own check stopped it after 2,781 s). The stage now draws the two
  nets again after the antenna repair, dropping any guides and antenna
  diodes that the stage hung on them.
- 99ff8b7 (flow/route.tcl): on the final revision the same antenna repair
  left a wire from the global route on 86,036 nets in 5_1_grt.odb, and the
  detailed router took them as initial routing and stopped on 102 pins
  without an access point (DRT-1231, 17 minutes in). The route stage now
  destroys every signal wire but the two drawn ones before it routes. A
  scratch detailed route of that final 5_1_grt.odb with the wires so
  destroyed ran its first iteration past 10% with no DRT-1231 and was then
  stopped.
- ec0cd08 (flow/repair.tcl): the repair after routing aims its setup
  repair 0.05 ns above zero, the margin that routing the changed nets again
  took on 43c8851 (setup step +0.004 ns, final database -0.027 ns).
- 8397d7b (flow/repair.tcl): the repair after routing gives the drawn
  trunk nets guides along their wires before its incremental global route
  (below).
- The flow checks each drawn net after the global route, the detailed
  route and the repair after routing (xic_check_trunk_nets: every shape on
  the buffers' row, wire length no more than the pins' span plus 10 um).
  `make check-trunk-route` runs that check on the final database and on
  two damaged copies; on a scratch copy of the base's 4_cts.odb with the
  nets drawn it passed the copy and failed both damages (a 20 um Metal4
  leg off the row; the wire removed), 3 of 3 cases as expected.

Drawn wires (base and final alike): the repeater's net 934.3 um between
its two pins, the centre net 1,234.6 um between the arm buffers' pins;
15 and 22 shapes, 939.1 um and 1,241.6 um of wire.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - source
   * - clock tree, 828 s
     - trunk row 128, four buffers held; after its repair setup -0.303 ns
       (TNS -0.86 ns), hold +0.151 / +0.049 ns; insertion delay 1.768 to
       2.219 ns at slow (skew 0.450 ns) and 0.768 to 0.952 ns at fast
       (skew 0.184 ns) on the placement estimates; no SRAM clocked after a
       driving register
     - 4_cts
   * - global route, 2,781 s (second run)
     - 0 overflow; after the balance insertion delay 1.837 to 2.283 ns at
       slow (skew 0.445 ns) and 0.753 to 0.939 ns at fast (skew
       0.185 ns), against 2.665 to 3.413 ns and 1.304 to 1.723 ns routed
       on 43c8851; setup -1.983 ns before the stage's repair, -0.818 ns
       (TNS -55.28 ns) after it (-0.581 ns on 43c8851), worst endpoints
       u_align0.stored[6] to [8] from u_align_ctrl.read_frame[1]; hold
       +0.261 / +0.100 ns; longest series buffer chain 36
     - 5_1_grt
   * - detailed route, 11,107 s
     - 0 router violations; four antenna rounds (39, 4, 1 and 1 nets, the
       last two the same signal net, net12578), then 0 nets over the
       ratio; the stage's trunk check passed (939.1 and 1,241.6 um of
       wire, every shape on the row); neither trunk net was in any antenna
       report
     - 5_2_route
   * - before the repair after routing, on the flow's extraction
     - setup -0.299 ns (TNS -0.59 ns), hold +0.113 / +0.028 ns; 0 slew and
       0 capacitance violations, 4 fanout
     - 5_3_repair (its first lines)
   * - own checks on 5_2_route.odb with the flow's extraction
       (5_2_route.spef, read at both corners without sign-off's 12%
       scale)
     - skew 0.514 ns at slow (insertion 2.196 to 2.710 ns) and 0.275 ns at
       fast (1.099 to 1.375 ns), both passing the 0.6 ns limit, against
       0.747 / 0.419 ns on sign-off's SPEF of 43c8851; SRAM clock order
       passes for all twelve SRAMs at both corners (worst margin +0.070 ns
       at slow, +0.009 ns at fast, both u_align3.buffer.memory); the fast
       insertion delay reads 1.375 ns against the 1.3 ns budget on this
       unscaled extraction
     - scripts/clock_skew.tcl, scripts/sram_clock_order.tcl, run by hand
       on that database
   * - repair after routing, first run (8397d7b's predecessor)
     - stopped 6 minutes in with EST-0005: the global router loads no
       guides from a database in which one routed net has none, and the
       drawn trunk nets had none, so the incremental route had nothing to
       estimate from. 8397d7b gives those nets guides along their wires
       at the start of the stage; a scratch session on this 5_2_route.odb
       with that step then ran the incremental start and the estimate
       (with EST-0026 warnings for the trunk nets' pins, whose extracted
       values the stage reads over the estimates)
     - 5_3_repair
   * - repair after routing, second run (8397d7b)
     - started at 05:16; gave the trunk nets 22 guides and ran the
       incremental estimate (EST-0026 warnings for the trunk nets' pins);
       worst clk_core tree pin slew 250.5 ps at slow, at a branch buffer
       (754.8 ps at the right arm's input on 43c8851); repair_design
       resized 157 cells and inserted 56 buffers; the setup step found 5
       endpoints and took them from -0.028 ns to +0.029 ns, short of its
       0.05 ns aim (RSZ-0062, worst u_lane5.sram_data[1]); the hold step
       put 14 buffers on 21 endpoints; the stage was in its routing when
       the session stopped, so it wrote no database
     - 5_3_repair

Final revision
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - source
   * - clock tree
     - trunk row 128, four buffers held; no SRAM clocked after a driving
       register
     - final 4_cts
   * - global route (first version of the stage)
     - 0 overflow; after the balance insertion delay 2.018 to 2.515 ns at
       slow (skew 0.497 ns) and 0.812 to 1.074 ns at fast; setup -2.201 ns
       before the stage's repair, whose setup step ended at -1.012 ns on
       u_lane2.sum_b_i[24] (-1.670 ns on 43c8851, -0.980 ns on f05f408);
       -1.096 ns (TNS -101.36 ns) at the end of the stage, worst path
       u_lane5.in_cycle[5] to u_lane5.sum_b_i[8] through a series chain of
       23 sg13g2_buf_1 rebuffers (about 3 ns); longest series buffer chain
       30
     - final 5_1_grt
   * - detailed route (first version)
     - stopped with DRT-1231 on 102 pins, from the global route's wires
       (above)
     - final 5_2_route
   * - global route and detailed route again (4abe4b5, 99ff8b7)
     - global route as before (-1.096 ns at the end of the stage, the
       trunk nets drawn again and checked); the route stage destroyed the
       global route's wires on 86,036 nets, and the detailed route ran
       without DRT-1231 (68 violations after its 7th iteration at 04:31)
       and had not ended at the stop
     - final 5_1_grt, 5_2_route

The global-route stamp
----------------------

The base's global route ran at 01:11 with the scripts of 4abe4b5.
99ff8b7 then added a procedure to flow/trunk_route.tcl (the wire clearing
that only the route stage calls), so the stamp of the global-route stage
no longer matched its inputs, and the second start of the repair at
05:14 began the global route again; it was stopped within a minute, before
it wrote anything. The global-route stamp was then written again by hand
for the current inputs, since the only change to them since the run is
that procedure, which the stage does not call. The route stage's own
stamp matched (it had started after 99ff8b7), and the repair after
routing started from 5_2_route.odb at 05:16.

Not run in this session: the repair after routing to its end, the final
database, GDS, views, the sign-off command, scan shift and the own checks
on sign-off's SPEF for either revision; the final revision's repair after
routing.
