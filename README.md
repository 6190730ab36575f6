# Mokpo-XIC

Mokpo-XIC is the cross-link interference canceller of a six-link 256-QAM
backhaul hub modem. It takes one equalized sample per symbol from each of six
demodulators, aligns the links by their frame tags, removes the interference
that the other five links cause with two decision-directed iterations and LMS
adapted coupling taps, and hands the cancelled sample and final decision to
six LDPC decoders. It is one flat block in IHP SG13G2 with twelve SRAM macros,
clk_core at 133 MHz, in an outline four times as wide as it is tall.

![Routed base revision](runs/route.png)

The picture is the base revision's final database from `make signoff` on
f05f408, built from an empty build folder, drawn by flow/image.py from
results/6_final.def: SRAMs grey-blue, flip-flops red, buffers and inverters
orange, other logic green. It is the same picture, pixel for pixel, as that
of make signoff on e8d23be, whose stage inputs the base's equal.

## Status

The block is **not signed off** as a hand-off, and release 1.0 has not
been made.

- **Run of record:** `make signoff SIGNOFF_RECORD=1` on f05f408, from an
  empty build folder on a newly set-up machine, both levels side by side
  at 7 threads each (run record make signoff on f05f408). The base's stage
  inputs are those of e8d23be, and the base came out figure for figure as
  in that run.
- **Base revision:** every flow stage and the sign-off command ran.
  The sign-off command, run to its end on that database, passes every
  check but the record: DRC with the deck's extra rules (no marker), LVS,
  bench (15 of 15), electrical (28 of 28), slack (57 of 57), clocks (24 of
  24), IR drop, gatesim, equiv, mutants, goals and the rest; faults passed
  8 of 8 in a run of their own after two build files that the copied
  folder lacked were added; the record check fails without a recording
  run (run record make signoff on f05f408, Sign-off of the base database,
  run to its end). The own checks pass the skew (0.512 ns slow, 0.238 ns
  fast on sign-off's SPEF), the slot cycle reserve (4.225 and 3.493 ns),
  TopMetal2, the outline and routed utilization (59.0%), the floorplan and
  the four-state simulations, and fail the SRAM clock order: five SRAMs
  are clocked after a driving register at slow (lane 0 tap SRAM by
  0.144 ns) and four at fast (lane 0 by 0.055 ns). The fast clk_core
  insertion delay misses the specification's budget by 0.003 ns (1.303
  against 1.3 ns). Scan shift passes on all eight chains.
- **SRAM clock order, fix routed, skew lost:** the lane 0 SRAM's lag
  came from one of its data registers that the tree builder hung above the
  leaf level, and the other four SRAMs had leads of 0 to 11 ps before
  routing. The clock tree since f97eceb moves such drivers onto a leaf and
  feeds every SRAM short of a 0.030 / 0.015 ns lead one stage ahead.
  `make signoff` on 43c8851 routed it for the first time, starting at the
  clock tree from the build folder of f05f408: on sign-off's SPEF every
  SRAM now leads its drivers at both corners (worst +0.046 ns slow,
  +0.012 ns fast), but the clk_core skew at slow is 0.747 ns against
  0.6 ns and sign-off setup -0.027 ns (two endpoints). The skew comes from
  the centre buffer's trunk net, which the routers took 2,859 um round
  for a straight 1,236 um along its row (1,457 um on f05f408), so every
  sink is later and the right arm most (insertion 2.665 to 3.413 ns at
  slow). Its other own checks pass, and so does every sign-off check that
  had ended by 22:30 but the slack (electrical, clocks, IR drop, gatesim,
  mutants, LVS and the rest); its DRC had not ended at the stop (run
  record make signoff on 43c8851). No layout yet passes both the SRAM
  order and the skew.
- **Trunk route (in progress):** the trunk's row lay under one of the
  power grid's horizontal Metal5 straps (2 um wide, every 15.12 um), so no
  Metal5 track above the trunk buffers was free. Since 98a50e8 the
  trunk's buffers stand on the first row whose middle is clear of the
  straps, and since 4abe4b5 the two nets along that row are drawn as
  straight Metal5 wires before global routing and kept fixed (939 and
  1,242 um of wire, against 2,859 um routed for the centre net on
  43c8851). Both revisions ran again from the clock tree (run record
  Trunk route run on 99ff8b7). The base's global route gave insertion
  delays of 1.837 to 2.283 ns at slow (skew 0.445 ns) on its estimates,
  against 2.665 to 3.413 ns extracted on 43c8851, with no SRAM behind a
  driver, and setup -0.818 ns after the stage's repair (-0.581 ns on
  43c8851), worst on the alignment units' stored counts from the
  alignment control's read frame. Its detailed route ended with 0
  violations after four antenna rounds, the drawn wires unchanged. On the
  flow's own extraction of that route (unscaled, before the repair after
  routing) the own checks pass the skew at 0.514 ns slow (insertion 2.196
  to 2.710 ns) and 0.275 ns fast (1.099 to 1.375 ns), and the SRAM clock
  order for all twelve SRAMs at both corners (worst +0.070 ns slow,
  +0.009 ns fast); setup there is -0.299 ns (TNS -0.59 ns) and hold
  +0.113 / +0.028 ns. The repair after routing first stopped on the drawn
  nets' missing guides (EST-0005, fixed in 8397d7b) and was running again
  at the stop, so no layout of this tree has a final database, views or
  sign-off run yet. The final revision's global route ended at -1.096 ns
  (lane 2's and lane 5's slot flag paths, one through a chain of 23
  rebuffers) and its detailed route was running at the stop.
- **Final revision:** its function checks pass on f05f408 (16 of 16
  bench runs, 99.13% and 98.60% coverage, 29 of 30 and 19 of 20 mutants). In this run its global route cleared after 26 iterations and
  its detailed route to 0 violations, and its repair after routing reached
  -0.306 ns of setup on the flow's estimate (from -0.691 ns) and was in its
  antenna rounds when the run was stopped. On 43c8851 its global route
  ended at -1.670 ns, from a repair buffer on lane 2's slot flag that
  drives loads 845 um apart, and it routed to 0 violations; its repair
  after routing ended at -0.865 ns of setup. No final layout of the current
  scripts has its views, frozen comparison or sign-off run yet.
- **Open** (signoff/pending): the SRAM clock order, the fast insertion
  delay, the run time of `make signoff` and its unfinished final level, the
  final layout's sign-off, the late join of a link enabled while the others
  run, which holds a lead of 256 symbols only in some phases
  (specification, Alignment, late join), and two mutant survivors that no
  port shows.

## RTL freeze and outline

The base RTL is frozen at commit 00cc6be. From then on an RTL change needs a
reason from a report, a design review row or a failing test, and its commit
message records it. Since the freeze the lane holds its tap read half in a
register (67be7dc, after a sign-off setup miss), a link in lag joins the
read on its tag 0 (d84a7d7, design review R3), and each lane keeps its own
copy of the LMS update word (dde83ba and a9acc5b, design review I1, after
the sign-off setup miss of the second pass), a lead of exactly 256 starts in
all 13 phases of the trailing tag 0 with a one-cycle hold of the leader's
next sample (9bd0941 and e2aaec8, design review R3), each alignment unit
registers its own copy of the read spacing (ed59fe7, I3), and each lane has
four copies of its LMS source select (5422765, I4). The second full pass is
of 67be7dc, the third of d84a7d7 and the fourth of the current RTL.
The outline was fixed at that freeze from the
scan-replaced netlist (1,149,324 um2 of cells and 599,866 um2 of SRAM at 51%
and 4:1): a core of 3,703.68 by 926.10 um (245 rows by 7,716 sites) and a die
of 3,726.72 by 948.78 um. The derivation is in the specification (Floorplan)
and is repeated by `scripts/outline.tcl`.

## Targets and results

The base revision's figures are from make signoff on f05f408, built from an empty build
folder, unless the run column names another run. Its stage inputs are
those of e8d23be, and every figure of it that both runs measured came out
the same.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 13 cycles per symbol per link | 13.00 | make signoff on f05f408, sign-off bench, test=workload |
| bench runs, coverage | all pass, 90% lines and branches | 15 of 15; the coverage check passes (3 of 3 items) | make signoff on f05f408, sign-off bench and coverage checks |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 (two of the draw set aside by the command's rule); the two survivors are in the pending row mutant_survivors | make signoff on f05f408, sign-off mutants check |
| clk_core setup, slow corner | 0 ns after extraction | +0.014 ns; every mode and corner passes in sign-off's slack check (57 of 57 items) | make signoff on f05f408, sign-off slack check |
| hold, all modes and corners | 0 ns | +0.038 ns fast, +0.102 ns typical, +0.193 ns slow in sign-off's slack check | make signoff on f05f408, sign-off slack check |
| clk_core skew, every sink | 0.6 ns | 0.512 ns slow, 0.238 ns fast on sign-off's SPEF, SRAM clock pins and gated sinks included; **0.747 ns slow** (0.419 ns fast) with the tree of f97eceb, whose trunk net was routed round; 0.514 ns slow and 0.275 ns fast with the trunk drawn on Metal5, on the flow's unscaled extraction of the detailed route, before the repair after routing (not a sign-off figure) | make signoff on f05f408 and on 43c8851, `make check-skew-slow`, `check-skew-fast`; trunk route run on 99ff8b7, scripts/clock_skew.tcl on 5_2_route |
| clk_core insertion delay | 3.0 ns slow, 1.3 ns fast (specification, Clocking) | 2.291 to 2.803 ns slow, 1.065 to 1.303 ns fast, **0.003 ns over the fast budget**; 2.665 to 3.413 ns slow and 1.304 to 1.723 ns fast on 43c8851 (trunk net routed round), over both budgets; 2.196 to 2.710 ns slow and 1.099 to 1.375 ns fast with the trunk drawn on Metal5, on the flow's unscaled extraction before the repair after routing | make signoff on f05f408, final report on the flow's extraction; make signoff on 43c8851, own skew check on sign-off's SPEF; trunk route run on 99ff8b7, 5_2_route |
| clk_cfg port skew | 0.6 ns (sign-off's clocks check) | passes (clocks check, 24 of 24 items) | make signoff on f05f408, sign-off |
| SRAM clock order | each SRAM clocked no later than its drivers (design review B4) | **fails** on f05f408: 5 SRAMs trail a driver at slow (lane 0 tap SRAM by 0.144 ns), 4 at fast (lane 0 by 0.055 ns); **passes** with the tree of f97eceb at both corners (worst +0.046 ns slow, +0.012 ns fast), on a layout whose skew fails; with the trunk drawn on Metal5, all twelve lead at both corners (worst +0.070 ns slow, +0.009 ns fast) on the flow's unscaled extraction before the repair after routing | make signoff on f05f408 and on 43c8851, `make check-sram-order-slow`, `check-sram-order-fast` on sign-off's SPEF; trunk route run on 99ff8b7, scripts/sram_clock_order.tcl on 5_2_route |
| slot cycle 6 and 7 reserve | 1.5 ns | 4.225 and 3.493 ns on sign-off's SPEF | make signoff on f05f408, `make check-slot-cycles` |
| placed setup, slow corner | trial target -0.38 ns | -0.522 ns, TNS -28.49 ns, no register outside its band | make signoff on f05f408, 3_place |
| utilization | 51% at the outline | 51.0% at RTL freeze, 51.9% for the current scan netlist (the check allows 2 points); 59.0% routed, under the own check's bound of 60% | make signoff on f05f408, `make check-outline` |
| synthesized logic cells | about 31,000 (estimate) | 77,592 cells after buffer removal, so the planned size was corrected from the measured netlist and the outline derived from it | sign-off size check on the second full pass |
| global-route overflow | 0 | 0, and 0 in the repair's incremental route | make signoff on f05f408 |
| routing DRC, antennas | 0 | 0 router violations after one antenna round in the detailed route (26 nets) and one in the repair (14 nets); sign-off's routing and antenna checks pass | make signoff on f05f408 |
| TopMetal2 shapes | none | none | make signoff on f05f408, `make check-top-metal2` |
| slew, capacitance, fanout | kit limits | sign-off's electrical check passes (28 of 28 items) | make signoff on f05f408, sign-off |
| IR drop | 3% per rail | passes (2 of 2 items; static, each rail fed at its 49 TopMetal1 pin shapes) | sign-off command run to its end on the base database of make signoff on f05f408 |
| DRC, LVS | clean, no waiver | DRC passes with the deck's extra rules (3 of 3 items, no marker), LVS passes (11 of 11 items) | sign-off command run to its end on the base database of make signoff on f05f408 |
| scan chains | 8 balanced, shift through each | 8 chains of 1,093 or 1,094, shift passes | make signoff on f05f408, `make scan-shift` |
| four-state simulation | no control output unknown after reset | passes on the RTL and the netlist | make signoff on f05f408, `make xcheck-rtl`, `make xcheck-netlist` |

The final revision's targets, as far as its layout has gone. Its layout
figures are from make signoff on f05f408 unless the run column names another run; its
sign-off command was not reached.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 13 cycles per symbol per link | 13.00 | `make final-function` on f05f408, test=workload |
| bench runs, coverage | all pass, 90% lines and branches | 16 of 16, 99.13% of lines and 98.60% of branches | `make final-function` on f05f408 (`signoff run signoff/xic_final.toml --only lock,design,bench,coverage,mutants`, -j 4) |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 (survivors 22 and 104, pending row mutant_survivors) | `make final-function` on f05f408 |
| synthesized logic cells | 33,500 (estimate), 83,850 at the base's measured ratio of 2.50 | 82,103 | final synthesis, run Final revision on the frozen floorplan |
| utilization at the outline | about 55% | 58% placed, 60% after the tree, 61% after the global route; the earlier routed layout (2d1fc16) 53.5% for the scan netlist and 61.1% routed (own check: 53 to 57% for the netlist, at most 64% placed or routed) | make signoff on f05f408, final stage logs; `make check-outline XIC_REVISION=final` on 2d1fc16 |
| outline, pins, macros and grid frozen | no difference | 0 differences in every class (547 outline, 1,182 pin, 12 macro and 64,836 grid lines) on the earlier routed layout; not yet run on this run's layout, which has no final database | `make check-frozen` on the final's 6_final.odb of 2d1fc16 |
| placed setup, slow corner | trial target -0.38 ns | -0.435 ns, TNS -32.76 ns, 58% utilization | make signoff on f05f408, final 3_place |
| slot cycles 6 and 7 | the base's 1.5 ns reserve may be spent | 0.409 and 1.931 ns of slack after placement; not yet measured routed | run Final revision on the frozen floorplan |
| global route | no overflow | 0 after 26 iterations, with the drop's counters and thresholds seeded to the LMS unit's tile (ddc1950); setup -3.797 ns before the stage's repair, -0.980 ns after it | make signoff on f05f408, final 5_1_grt |
| detailed route, antennas | 0 | 0 violations; two antenna rounds (50 and 3 nets) to 0 nets over the ratio | make signoff on f05f408, final 5_2_route |
| clk_core setup, slow corner | 0 ns after extraction | -0.691 ns (TNS -12.35 ns) on the flow's extraction before the repair after routing; -0.306 ns (TNS -1.0 ns) after the repair's setup step (RSZ-0062), whose routing had not ended; **not met** | make signoff on f05f408, final 5_3_repair |
| hold | 0 ns | +0.061 ns after the repair's hold step; -0.067 ns at fast before it | make signoff on f05f408, final 5_3_repair |
| scan chains | 8 balanced, shift through each | 8 chains of 1,148 or 1,149, shift passes (earlier layout) | `make scan-shift` on the final netlist of 2d1fc16 |
| TopMetal2 shapes | none | none (earlier layout) | `make check-top-metal2` on the final GDS of 2d1fc16 |

The run names refer to runs/README.rst. The design is about twice the
estimated 31,000 cells, so the outline was derived from the measured netlist.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, synthesis through placement, early sign-off and the floorplan check |
| `make function` | `signoff run` with lock, design, bench, coverage and mutants |
| `make place` | synthesis and the project's floorplan, scan, macro, pin, grid, blockage and placement stages |
| `make views` | the clock tree, global and detailed routing, the repair after routing, the final database, GDS and the hand-off views |
| `make signoff` | rebuilds both revisions to their views side by side, then runs the sign-off command on xic and xic_final, the scan shift simulation and the own checks of each, and the frozen comparison; with SIGNOFF_RECORD=1 both sign-off runs write their figures to runs/signoff.csv |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make own-checks` | skew, SRAM clock order, slot cycle reserve, TopMetal2, outline, floorplan, trunk route and four-state checks; XIC_REVISION=final holds the outline and floorplan checks to the final drop's utilization target |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make cases` | regenerates tests/cases from the reference model |
| `make final-sources` | copies the base sources to build/final/src, applies the final drop's patches in eco/ and regenerates the copy's cases |
| `make final-function` | `signoff run` of signoff/xic_final.toml with lock, design, bench, coverage and mutants on that copy |
| `make check-frozen` | compares the outline, pins, macros and power grid of the final revision's routed database with the base's |
| `make check-frozen-selftest` | runs that comparison on the base against itself and against three damaged copies of it |
| `make final-flow` | the final revision through placement in build/final/flow, on the base's frozen floorplan, pins and grid |
| `make final-views` | the final revision's clock tree, routing, repair, final database, GDS and views (final-cts to final-gds stop earlier) |

The final revision leaves rtl/, model/, tb/ and tests/ as the base has them,
so make rebuilds the base unchanged. Its RTL, model and testbench changes are
patches in eco/ (rtl.patch, model.patch and bench.patch), and
build/final/design.json names the patched copy. The patched testbench runs
from the checkout's root like the base one, so it reads its cases from
build/final/src/tests/cases, where `make final-sources` writes them.
The final revision's layout starts from the base's database after its
blockage stage and copies outline, rows, tracks, macros, pins and power grid
from it, as the flow guide (Mokpo-XIC flow, Final revision layout) describes.

`make check-frozen` holds the final revision to the floorplan frozen at
base sign-off. It reads two databases, XIC_FROZEN_BASE (by default
build/flow/results/6_final.odb) and XIC_FROZEN_FINAL (by default
build/final/flow/results/6_final.odb), and compares four classes:

| class | compared |
|---|---|
| outline | database units, die and core area, the number of rows and each row's site, origin, orientation, direction and site count |
| pins | every terminal's name, direction, signal type and pin count, and each pin shape's layer, rectangle and placement status |
| macros | every instance of a block master (the SRAMs): name, master, location, orientation and placement status |
| grid | every special wire of VDD and VSS (layer, rectangle, shape and wire type) and every via (name, layers, location), Metal1 rails to TopMetal1 straps, with each via's definition |

Each class is compared as a sorted list of lines, so the order in the
database does not matter, and a shape that moved counts as one line only in
the base and one only in the final. The check prints one PASS or FAIL line
per class with its line counts and the first differences, then the grid
layer by layer. It fails on any difference, on a missing database and on a
class that is empty in the base. The regular wiring of the supply nets,
blockages and routing tracks are not compared. It is not among the own
checks, because only the final revision has a database to compare.

`make check-frozen-selftest` writes three damaged copies of XIC_FROZEN_BASE
to XIC_CHECKS_BUILD/frozen_bad (the first SRAM moved east by one site of
0.48 um, the first signal pin moved by one track and a Metal5 VDD strap over
the SRAMs removed). It passes only when the base passes against itself and
each copy fails in its own class alone. To run it on the floorplan, which
loads faster, set XIC_FROZEN_BASE=build/flow/2_blockages.odb. The fourth
pass's routed base compared with its own 2_blockages.odb passes in every
class (1,182 pin lines, 12 macros, 64,827 grid shapes), so the stages after
the blockages change none of them.

CI runs `.ci/run`, which checks the tools and calls `make ci`. Build output goes
to build/, which may be a link to a cache folder. Every stage runs at a
fixed thread count (XIC_THREADS), so that the results repeat: the CI dry run
on 7288b5d placed the fourth pass's database to the last figure. The count
is 7, so that `make signoff` can run the base and the final revision side
by side on the 15 cores. The fourth pass and the repair rework ran at 14,
so a rebuild at 7 gives figures of its own.

## Runtime

`make signoff` on f05f408 ran from an empty build folder, both levels side
by side at 7 threads each and the sign-off command at eight parallel
checks, with one scratch trial at one thread beside them. Stage times
(run record make signoff on f05f408):

| stage | base | final revision |
|---|---|---|
| synthesis | 237 s | 260 s |
| floorplan, scan, macros, pins, grid, blockages | 42 s | 47 s (the frozen floorplan read from the base's) |
| placement | 1,290 s | 1,470 s |
| clock tree | 812 s | 866 s |
| global route with balance, repair and antenna diodes | 3,272 s | 3,428 s |
| detailed route with its antenna rounds | 6,738 s (one round) | 9,969 s (two rounds) |
| repair after routing with its antenna round | 3,842 s | not ended (from 14:50) |
| final database, GDS | 256 s, 23 s | not reached |
| views at slow, typical and fast, each in a session of its own | 144 s, 91 s, 111 s | not reached |
| sign-off command | more than 2 hours 13 minutes (not ended); 2 hours 52 minutes at three parallel checks when run again to its end on the same database, its DRC check 2 hours 44 minutes | not reached |
| scan shift, own checks | 103 s, 9 minutes at 2 threads | not reached |

The base's flow stages took 4 hours 41 minutes to the views (10:16 to
14:57), against 3 hours 57 minutes on e8d23be, whose final level stopped
in its global route and left the machine to the base: the detailed route
took 6,738 s against 5,574 s and the repair 3,842 s against 3,269 s with
the final level's routing beside them. With the sign-off command's
more than 2 hours 13 minutes, the base alone comes to more than 6 hours 54 minutes, over the 6-hour
target, and the two levels side by side to more than the 7-hour target:
the final level's detailed route alone took 2.8 hours. Run again to its
end on the same base database, the sign-off command took 2 hours 52
minutes, so the base alone comes to about 7 hours 33 minutes from an empty
build folder at these thread counts. The largest items are the detailed
routes with their antenna rounds (each round reruns the router's pin
access, about 10 minutes at 7 threads), the repairs after routing and the
DRC deck's extra rules, which run single-threaded for about 1.8 hours;
none of them is left out.

`make signoff` on 43c8851 started at the clock tree from the build folder
of f05f408 and reached the base's views in 4 hours 19 minutes (clock tree
676 s, global route 2,957 s, detailed route 7,621 s with two antenna
rounds, repair 3,501 s, final database and GDS 324 s, views 434 s); the
final level's detailed route took 9,614 s with two antenna rounds (run
record make signoff on 43c8851).

In the trunk route run on 99ff8b7 (both levels from the clock tree, side
by side at 7 threads), the base's clock tree took 828 s, its global route
2,781 s (a first run of 2,821 s stopped on its own trunk check) and its
detailed route 11,107 s: 89 minutes to the first complete route and four
antenna rounds of 39, 4, 1 and 1 nets (the last two the same net), each
rerunning the router's pin access (run record Trunk route run on
99ff8b7).

Earlier runs: at 14 threads with the machine to itself (fourth pass and
repair rework) the base's stages took about 3.2 hours to the views. The
frozen comparison of the routed base against itself takes 15 s on one
thread, and its self-test 72 s on the routed base (406c96e). CI took
1,703 s on afdee63 (against the 20 minutes aimed at); about
12.5 of the 21 minutes of placement go to its setup repair, which sets the
placement that every later stage starts from.

## Tools

The machine's `signoff` command is the project's sign-off. The flow needs
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. The model
and case generator need Python 3 with NumPy.

## Documents

The specification (doc/spec.rst), the interface with ports, registers and
meeting requests (doc/interface.rst), the design review table
(doc/design_review.rst) and the integration notes (doc/integration.rst).
Run records are in runs/.
