Third full pass
===============

The third pass took the RTL of d84a7d7 (with the testbench of a50cdd2)
through the flow with the parasitic estimates scaled to the routed
extraction (run record Parasitic estimates), a 1.0 ns slew limit for the
repairs, the clock balance repeated on global routes, and SRAMs held
0.15 ns ahead of their drivers. It ran the files of fac5fff with the
global-route stage of 029df16, which differ from the current checkout in
the RTL and the placement regions. All runs used 8 threads.

Stage figures
-------------

Slack is in ns at the slow corner unless marked, from each stage's own
report, on the scaled estimates up to global routing and on the flow's
extraction at sign-off's capacitance scale after it. Skew is over every
clk_core sink, SRAM clock pins included.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS (slow / fast)
     - clk_core skew (slow / fast)
     - time
   * - placement (ideal clocks)
     - -0.223 / -23.03
     - -0.691 / -0.294
     - -
     - 3,474 s
   * - clock tree, before balance
     - -
     - -
     - 1.417 / 0.759
     - -
   * - clock tree, after repair
     - -0.044 / -0.32
     - +0.178 / -0.011
     - 0.340 / 0.263
     - 787 s
   * - global route, first attempt, before balance
     - -
     - -
     - 0.875 / 0.387
     - -
   * - global route, first attempt, after balance
     - -4.538 / -1157.21 (before repair)
     - -0.118 / -0.106
     - 0.555 / 0.291
     - stopped
   * - global route, second attempt, after repair
     - -0.835 / -230.92
     - +0.233 / +0.083
     - 0.560 / 0.290
     - 3,833 s
   * - detailed route, extraction at sign-off's scale
     - -1.051 / -22.95
     - -0.191 / -0.106
     - -
     - 4,378 s
   * - repair after routing, extraction at sign-off's scale
     - -0.134 / -0.67
     - +0.393 / +0.135
     - -
     - 6,000 s

Placement
---------

The slew limit and the scaled estimates made placement's repair work much
harder than in the second pass: ``repair_design`` found 2,358 slew, 1,461
fanout and 200 capacitance violations and inserted 11,804 buffers (9,845 in
the second pass), and the setup repair started from 2,323 failing
endpoints. The stage took 3,474 s against 1,269 s, and the design area
rose to 56% of the core. The worst slack of -0.223 ns is on the scaled
estimates, which read about 0.3 ns more pessimistic than the second pass's
estimates on the same paths.

The pattern that was to hold each lane's LMS increment register to its
lane's tile matched no register, because the database keeps a generate
block's brackets escaped, so this pass placed them with the LMS unit as
before. The pattern is corrected in d86e71a, after this placement.

Global routing, first attempt
-----------------------------

Global routing left no overflow, and the balance on global routes took the
skew from 0.875 to 0.555 ns at the slow corner with 54 delay buffers, at
the cost of 0.19 ns of insertion delay on the latest branch. On the scaled
estimates setup read -4.538 ns before repair, led by the wire from
``u_lms.g_lane[2].lane_delta`` (a ``sg13g2_sdfrbpq_1`` on 0.36 pF, 2.28 ns
slew) into lane 2's tap update. The setup repair reached -0.436 ns with
1,006 failing endpoints. The rebuffer chain removal that followed took it
to -1.826 ns, and the next repair stopped with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (497, 35) usage=65535 limit=3400

Removing buffers inside an incremental global route left an edge count
that wrapped below zero. The chain removal is taken out of global routing
(029df16), and the stage was run again from the clock tree database.

When global routing was started again with ``make views``, the checkout
already held the RTL change of dde83ba (each lane's copy of the update
word), so the synthesis stage began again and removed the synthesized
netlist before it was stopped. The rest of this pass was therefore run stage by stage with the
stage commands of flow.mk on the databases already built, and the netlist
of d84a7d7 was synthesized again from fac5fff for sign-off.

Global routing, second attempt
------------------------------

The second attempt repeated the first exactly up to the setup repair
(skew 0.875 to 0.555 ns, setup -4.538 ns before repair, -0.436 ns at the
end of the repair), which shows that the stage repeats at a fixed thread
count. Hold repair left +0.100 ns, and the stage ended with no overflow
(8,312,076 um of wire), 58% utilization, and -0.835 ns of setup on the
scaled estimates after legalization and antenna repair.

Its worst path is the rebuffer chain that the removal was there for: from
``u_lane1.use_stored`` through 27 ``sg13g2_buf_1`` rebuffers, all but a few
of them in one row (``rebuffer18364`` to ``rebuffer18390``), into
``u_lane1.sram_data[6]``, 3.92 ns of buffers on a path of 7.5 ns.

The chains were then tried outside an incremental route on the database
of this stage: the 182 chained rebuffers were removed, the design was
routed again in full and estimated, and ``repair_timing -skip_buffering``
ran inside a new incremental route. Removal alone took setup from -0.869
to -1.000 ns on the new routes, and the sizing repair stopped with
``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (419,
94) usage=65535 limit=2800``, so the fault is not in ``remove_buffers``
alone. The chains stay in this pass, and the stage keeps them until a
repair that does not string them is found.

Detailed routing
----------------

Detailed routing went from 31,072 markers after the first pass of the
router to 0, with 22 and then 1 net over the antenna ratio, repaired in two
rounds (703,557 vias). The repair stage's extraction of this database, read
at sign-off's capacitance scale, gives -1.051 ns of setup and -22.95 ns of
TNS at the slow corner, against -1.51 ns on the second pass's routed
database at the same scale and -129.59 ns of TNS at the flow's old scale.
Recovery on the core reset tree passes (+0.30 ns, -0.77 ns in the second
pass). Before its repair, the database has 0 / 6 / 7 pins over the slew,
capacitance and fanout limits at the slow corner, against 99 / 93 / 12 in
the second pass. The worst setup path runs from ``u_lane2.capture[31]``,
a ``sg13g2_sdfrbpq_1`` on 0.27 pF with 1.38 ns of slew, into
``u_lane2.product_sum_i[17]``.

::

    slow: setup WNS -1.051 ns TNS -22.95 ns, hold WNS -0.191 ns TNS -0.68 ns
    fast: setup WNS 3.350 ns TNS 0.00 ns, hold WNS -0.106 ns TNS -1.12 ns
    5_3_repair_before slow: 0/6/7 pins over the slew / capacitance / fanout limit

Repair after routing
--------------------

With the nets estimated on their global routes before the extraction was
read over them, the repair added 996 cells and resized 269, and its own
view ended at +0.001 ns of setup with no failing endpoint and +0.122 ns of
hold. The changed nets were routed again (0 markers, antennas clean after
three rounds), and the new extraction at sign-off's capacitance scale
reads:

::

    slow: setup WNS -0.134 ns TNS -0.67 ns, hold WNS 0.393 ns TNS 0.00 ns
    fast: setup WNS 3.329 ns TNS 0.00 ns, hold WNS 0.135 ns TNS 0.00 ns
    5_3_repair slow: 0/5/6 pins over the slew / capacitance / fanout limit
    repair: 996 cells added, 269 resized, 5 removed

The second pass's repair had taken setup from -0.946 to -2.319 ns on the
flow's old scale. The worst path left runs from ``u_align_ctrl.spacing[0]``
to ``u_align3.state[5]``. The five capacitance misses are tap SRAM data
outputs (``u_lane1.u_taps.u_sram/A_DOUT[32]``, 0.07 pF against the
macro's 0.06 pF), and the six fanout misses are buffers that the repairs
inserted with up to 17 loads (``fanout3745``), which the kit's limit of 8
forbids. Utilization is 59%. The repair stage reported ``0 routed wires
removed`` for its 2,839 changed nets, where the second pass removed 1,792:
the nets that it changed had already lost their wires, so every one of
them was routed again as intended.

Final database and own checks
-----------------------------

The final stage reads -0.134 ns of setup (TNS -0.67 ns) and +0.365 / +0.104
ns of hold, and one net is still over the antenna ratio after the three
repair rounds (``net2052``, a cumulative Metal2 ratio of 254 against 200).
GDS and the views of all three corners were written. The project's own
checks ran with ``make`` on the flow's SPEF of each corner, which is
sign-off's extraction at its capacitance scale (the second pass's sign-off
SPEF equals the flow's extraction with its capacitance unit scaled by 1.12
and 0.88):

.. list-table::
   :header-rows: 1

   * - check
     - second full pass, sign-off's SPEF
     - third full pass, flow SPEF
   * - skew, slow corner (limit 0.6 ns)
     - 0.858 ns, fails
     - 0.897 ns, fails
   * - skew, fast corner
     - 0.442 ns
     - 0.351 ns
   * - SRAM clock order, worst margin, fast / slow
     - -0.017 ns (fails) / passes
     - +0.050 / +0.146 ns, passes
   * - slot cycles 6 and 7 (reserve 1.5 ns)
     - 3.735 / 2.021 ns
     - 4.340 / 3.613 ns
   * - outline, floorplan, TopMetal2
     - pass
     - pass, 58.8% utilization

The skew on global routes was 0.560 ns after the second balance. On the
extraction the earliest sinks are the alignment SRAMs (``u_align4`` at
3.354 ns), which lead their drivers by 0.31 to 0.38 ns at the slow corner
for a lead of 0.05 to 0.16 ns at the fast corner, and the latest is
``u_lane0.access_data[22]`` at 4.251 ns. The SRAM clock wires scale less
with corner than the buffered register subtrees, so a lead that holds at
the fast corner costs skew at the slow one. Buffering the SRAM clock wires
like the register subtrees, and balancing on the extraction, are the next
steps.

Sign-off
--------

``signoff run`` was run on this pass without DRC, coverage and mutants
(the function checks of a50cdd2 cover the same RTL and testbench). Its
timing agrees with the flow's figures to the picosecond::

    PASS  bench        15 of 15 items passed, 18 s
    FAIL  antenna      0 of 1 items passed, 123 s
            fail nets: 1 nets break an antenna rule: net2052 on Metal2 at u_lane4.error_i[9]$_DFFE_PN0P_/SCD (ratio 254.29, at most 200.00)
    OPEN  electrical   22 of 28 items passed, 307 s
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_lane1.u_taps.u_sram/A_DOUT[32] 73.82 fF (at most 64)
    OPEN  slack        56 of 57 items passed, 314 s
            fail setup/func/slow_1p08V_125C: -0.13421 ns (at least 0), u_align_ctrl.spacing[0]$_DFFE_PN0P_/Q to u_align3.state[4]$_DFF_PN0_/D; 16 of 18466 endpoints miss, by 0.6659 ns in all
    FAIL  clocks       21 of 24 items passed, 551 s
            fail slew/func/typ_1p20V_25C: 263.55 ps (at most 150), u_cfg_port.cfg_rdata[13]$_DFFE_PN0P_/CLK; 10 of 8694 pins over

Lock, design, placement, size, structure, equivalence, grid, crossings,
macros, parasitics, corners, constraints, exceptions, SDC, routing, gate
simulation, RTL, power, IR drop, LVS, goals and faults passed, 23 checks
in all. The clock-pin slew at the typical corner is new in this pass. DRC
and the scan shift simulation were not run.

::

    PASS  ir           2 of 2 items passed, 947 s
    PASS  lvs          11 of 11 items passed, 1035 s
    figures: bench_cycles_per_symbol=13 synth_cells=1.6149e+05 die_area_um2=3.5358e+06 core_area_um2=3.43e+06 cell_area_um2=1.4164e+06 wire_length_um=6.5667e+06 power_mw=98.5
    SIGNOFF FAIL xic (not signed off): 23 passed; failed: antenna, clocks; open: slack, electrical; not run: coverage, mutants, frozen, drc, rebuilt, levels, record
