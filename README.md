# Mokpo-XIC

Mokpo-XIC is the cross-link interference canceller of a six-link 256-QAM
backhaul hub modem. It takes one equalized sample per symbol from each of six
demodulators, aligns the links by their frame tags, removes the interference
that the other five links cause with two decision-directed iterations and LMS
adapted coupling taps, and hands the cancelled sample and final decision to
six LDPC decoders. It is one flat block in IHP SG13G2 with twelve SRAM macros,
clk_core at 133 MHz, in an outline four times as wide as it is tall.

![Routed base revision](runs/route.png)

The picture is the base revision's final database from the layout run on
406ad51, built from synthesis, drawn by flow/image.py from
results/6_final.def: SRAMs grey-blue, flip-flops red, buffers and inverters
orange, other logic green.

## Status

The block is **not signed off** as a hand-off, and release 1.0 has not
been made.

- **Current RTL** (since 0e708b2): a link in wait re-opens on every tag 0
  that follows 256 stored samples while no link runs, so links within 256
  symbols of each other join from the first aligned read in every order in
  which they begin to deliver, with three links as well as two; a link sent
  to lag at a start keeps a tag 0 presented one or two edges after it, and
  a disabled lane stops its slots, so its datapath clock gate closes and a
  tap access to it is made at once under traffic (specification, Alignment
  and Link enable and disable). A delivering link that never presents a
  tag 0 holds the start while it delivers. The function checks of both
  revisions pass on b204c9a: base 15 of 15 bench items, 98.73% of lines
  and 98.12% of branches, mutants 28 of 30 and 19 of 20; final revision
  16 of 16, 99.31% and 98.82%, mutants 28 of 30 and 19 of 20; `make
  gate-probe` passes on both (`make function` and `make final-function`).
- **Layout of the current RTL:** both revisions were laid out from
  synthesis on 406ad51 and pass sign-off's routing, LVS and DRC checks
  (the kit's main rules; its extra rules are left out, as a release leaves
  them out for a block of over 10,000 cells). The base fails slack by
  0.382 ns on a tap write path of lane 2 (about 35 levels of logic), the
  clk_cfg port skew (0.631 ns), its skew (0.619 ns) and the clock-tree
  slew, and passes the insertion budgets and the SRAM clock order. The final revision fails slack by 3.088 ns
  on a chain of 36 rebuffers that the repair after routing strung (that
  pass is now left out of the flow), hold by 0.015 ns at the fast corner,
  the tap SRAM input slew of lane 3 by 0.024 ns, its skew at 0.835 ns and
  the clock-tree slew at 204.1 ps, and passes the frozen comparison, IR
  drop (0.090%) and the insertion budgets (run record Layout run on
  406ad51).
- **Checks:** the clock-tree slew of both trees at both corners and in each
  mode on sign-off's SPEF (`make check-clock-slew`), the slot-cycle reserve
  by revision (1.5 ns base, 0 ns final), the trunk nets' Metal5 spacing,
  and CI of the final revision's sources, function checks, placement and
  early sign-off.
- **Open** (signoff/pending): the layout of the current RTL (base setup,
  final setup, hold and skew), the clock-tree slew, the insertion delay,
  the SRAM clock order and IR-drop share until one layout passes them with
  the rest, the run time of `make signoff`, the final layout's sign-off,
  the late join of a link enabled while the others run, which holds a lead
  of 256 symbols only in some phases (specification, Alignment, late join),
  and three mutant survivors that no port shows in two-state simulation.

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
four copies of its LMS source select (5422765, I4), a waiting link re-opens
on its next tag 0 and a link sent to lag at a start keeps a tag 0 one or two
edges after it (e256f3f, after links that began to deliver after another
link's tag 0 stayed out), and a disabled lane starts a slot only for its
last joined symbol or a pending LMS write (98ccc83, after its clock gate
stayed open under traffic), and a waiting link re-opens on every tag 0
after 256 stored samples in place of once (0e708b2, after a third link
brought back the 257-word start and left a leading link out for good).
The second full pass is
of 67be7dc, the third of d84a7d7 and the fourth of the current RTL.
The outline was fixed at that freeze from the
scan-replaced netlist (1,149,324 um2 of cells and 599,866 um2 of SRAM at 51%
and 4:1): a core of 3,703.68 by 926.10 um (245 rows by 7,716 sites) and a die
of 3,726.72 by 948.78 um. The derivation is in the specification (Floorplan)
and is repeated by `scripts/outline.tcl`.

## Targets and results

The base revision's setup, routing, DRC and LVS figures are from the
layout run on 406ad51 (the sign-off command with every check, the kit's
extra DRC rules left out as a release leaves them out for a block of over
10,000 cells). Its other layout figures are from the layout run on
a353cb7 and are kept until the own checks and the rest are read on a layout
of the current RTL. The function figures are from the repairs run on
d761d86, and the base's bench, coverage and mutants pass again on 406ad51.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 13 cycles per symbol per link | 13.00 | sign-off bench, test=workload, layout run on a353cb7 |
| bench runs, coverage | all pass, 90% lines and branches | 15 of 15 items (11 runs), 98.73% of lines and 98.13% of branches; `make gate-probe` passes | `signoff run signoff/xic.toml --only lock,design,bench,coverage,mutants` on d761d86 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 (two of the draw set aside by the command's rule); the two survivors are in the pending row mutant_survivors | the same run on d761d86, and the same figures in the layout run on a353cb7 |
| clk_core setup, slow corner | 0 ns after extraction | **-0.382 ns**, u_lane2.capture[18] to u_lane2.sram_data[21], about 35 levels of logic; the other 56 of 57 slack items pass (-0.053 ns on a353cb7) | sign-off slack check, layout run on 406ad51 |
| hold, all modes and corners | 0 ns | +0.056 ns worst | sign-off slack check, layout run on 406ad51 |
| clk_core skew, every sink | 0.6 ns | **0.619 ns slow**, 0.264 ns fast on sign-off's SPEF, SRAM clock pins and gated sinks included | `make check-skew-slow`, `check-skew-fast`, layout run on 406ad51 |
| clk_core insertion delay | 3.0 ns slow, 1.3 ns fast (specification, Clocking) | 2.109 to 2.728 ns slow, 0.956 to 1.220 ns fast | the skew check's report, layout run on 406ad51 |
| clk_cfg port skew | 0.6 ns (sign-off's clocks check) | **0.631 ns** at slow, 4 of 76 port registers over (23 of 24 clocks items pass) | sign-off, layout run on 406ad51 |
| SRAM clock order | each SRAM clocked no later than its drivers (design review B4) | passes on every SRAM at both corners | `make check-sram-order-slow`, `-fast`, layout run on 406ad51 |
| slot cycle 6 and 7 reserve | 1.5 ns | 4.216 and 3.621 ns on sign-off's SPEF | `make check-slot-cycles`, layout run on a353cb7 |
| clock-tree slew, every tree pin | 150 ps at slow and fast (specification, Clocking) | **fails**: clk_core 182.0 ps slow at clkbuf_4_14_0_clock_gated_net14495/A (10 pins over), 121.2 ps fast; clk_cfg 216.3 ps slow, 156.7 ps fast at clock_branch14548/A; the drawn trunk nets are no longer over (234.3 ps on a353cb7) | `make check-clock-slew`, layout run on 406ad51 |
| placed setup, slow corner | trial target -0.38 ns | -0.360 ns, TNS -30.92 ns | 3_place, layout run on a353cb7 |
| utilization | 51% at the outline | 51.9% for the scan netlist (the check allows 2 points); 58.7% routed, under the own check's bound of 60% | `make check-outline`, layout run on a353cb7 |
| synthesized logic cells | about 31,000 (estimate) | 77,592 cells after buffer removal, so the planned size was corrected from the measured netlist and the outline derived from it | sign-off size check on the second full pass |
| global-route overflow | 0 | 0 (8 iterations) | 5_1_grt, layout run on a353cb7 |
| routing DRC, antennas | 0 | 0 router violations after the detailed route's antenna round of 75 nets, 1 left by the repair after routing; sign-off's antenna and routing checks pass | layout run on 406ad51 |
| TopMetal2 shapes | none | none | `make check-top-metal2`, layout run on a353cb7 |
| slew, capacitance, fanout | kit limits | sign-off's electrical check passes (28 of 28 items) | sign-off, layout run on a353cb7 |
| IR drop | 2% per rail, the block's share of 3% (integration notes) | 0.094% worst rail; static, each rail fed at its 49 TopMetal1 pin shapes (0.093% VSS, 0.083% VDD on a353cb7) | sign-off ir check, layout run on 406ad51 |
| DRC, LVS | clean, no waiver | DRC passes on the main rules (3 of 3 items, 962 s; the extra rules, left out, passed on a353cb7); LVS passes (11 of 11) | sign-off, layout run on 406ad51 |
| scan chains | 8 balanced, shift through each | 8 chains of 1,094 or 1,095, shift passes | `make scan-shift`, layout run on 406ad51 |
| four-state simulation | no control output unknown after reset | passes on the RTL and the netlist | `make xcheck-rtl`, `make xcheck-netlist`, layout run on a353cb7 |

The final revision's layout figures are from the layout run on 406ad51:
the sign-off command with every check (the kit's extra DRC rules left out),
the frozen comparison, the scan shift and the own checks on its SPEF. Its
bench, coverage and mutants pass on 406ad51 as well.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 13 cycles per symbol per link | 13.00 | sign-off bench, test=workload, layout run on a353cb7 |
| bench runs, coverage | all pass, 90% lines and branches | 16 of 16 items (12 runs), 99.31% of lines and 98.82% of branches; `make gate-probe` on the final's sources passes | `signoff run signoff/xic_final.toml --only lock,design,bench,coverage,mutants` on d761d86 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 (survivors 22 and 103, pending row mutant_survivors) | the same run on d761d86 |
| outline, pins, macros and grid frozen | no difference | 0 differences in every class (547 outline, 1,182 pin, 12 macro and 64,836 grid lines); sign-off's frozen check passes (5 of 5) | `make check-frozen`, layout run on 406ad51 |
| utilization at the outline | about 55% | 53.5% for the scan netlist, 58% placed, 60.7% routed (own check: 53 to 57% for the netlist, at most 64% placed or routed) | `make check-outline`, layout run on a353cb7 |
| placed setup, slow corner | trial target -0.38 ns | -0.625 ns, TNS -36.12 ns | 3_place, layout run on 406ad51 |
| clk_core setup, slow corner | 0 ns after extraction | **-3.088 ns**, 36 endpoints (TNS -13.51 ns), u_lane2.capture[17] to u_lane2.sram_data[18] through a chain of 36 rebuffers strung by the repair's buffering pass, now left out of the flow | sign-off slack check, layout run on 406ad51 |
| hold | 0 ns | **-0.015 ns** at the fast corner, 8 scan data endpoints in u_lane2 | sign-off slack check, layout run on 406ad51 |
| slot cycles 6 and 7 | 0 ns or more (specification, Final drop, Timing in the slot) | 1.070 and 1.944 ns on sign-off's SPEF | `make check-slot-cycles`, layout run on 406ad51 |
| clk_core skew, every sink | 0.6 ns | **0.835 ns slow**, 0.366 ns fast | `make check-skew-slow`, `check-skew-fast`, layout run on 406ad51 |
| clk_core insertion delay | 3.0 ns slow, 1.3 ns fast | 2.027 to 2.861 ns slow, 0.920 to 1.286 ns fast | the skew check's report, layout run on 406ad51 |
| SRAM clock order | each SRAM clocked no later than its drivers | passes: worst margin +0.003 ns fast (u_lane0's tap SRAM) | `make check-sram-order-slow`, `-fast`, layout run on 406ad51 |
| clock-tree slew, every tree pin | 150 ps at slow and fast | **fails** at slow: clk_core 204.1 ps at clock_right_upper_gate14764/A (14 pins over), clk_cfg 165.1 ps; fast 147.8 and 108.6 ps; the drawn trunk nets are no longer over | `make check-clock-slew`, layout run on 406ad51 |
| slew, capacitance, fanout | kit limits | **fails**: u_lane3.u_taps.u_sram A_WEN 0.619 ns and A_MEN 0.599 ns at slow (limit 0.595 ns); 25 of 28 items pass | sign-off electrical check, layout run on 406ad51 |
| global route | no overflow | setup -1.321 ns after the stage's repair | 5_1_grt, layout run on 406ad51 |
| detailed route, antennas | 0 | 0 violations after antenna rounds of 85 nets in the route and 24 and 2 in the repair; sign-off's antenna and routing checks pass | layout run on 406ad51 |
| IR drop | 2% per rail | 0.090% (1.08 mV) | sign-off ir check, layout run on 406ad51 |
| DRC, LVS | clean, no waiver | DRC passes on the main rules (1,182 s; extra rules left out); LVS passes | sign-off, layout run on 406ad51 |
| scan chains | 8 balanced, shift through each | 8 chains of 1,150 or 1,151, shift passes | `make scan-shift`, layout run on 406ad51 |
| TopMetal2 shapes | none | none | `make check-top-metal2`, layout run on a353cb7 |

The run names refer to runs/README.rst. The design is about twice the
estimated 31,000 cells, so the outline was derived from the measured netlist.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both revisions, synthesis through placement of both, early sign-off of both and the floorplan check |
| `make function` | `signoff run` with lock, design, bench, coverage and mutants |
| `make gate-probe` | builds the bench inside a probe that reads lane 5's datapath and tap clock gate enables and runs test=enable (GATE_PROBE_DESIGN=build/final/design.json for the final revision) |
| `make place` | synthesis and the project's floorplan, scan, macro, pin, grid, blockage and placement stages |
| `make views` | the clock tree, global and detailed routing, the repair after routing, the final database, GDS and the hand-off views |
| `make signoff` | rebuilds both revisions to their views side by side, then runs the sign-off command on xic and xic_final, the scan shift simulation and the own checks of each, and the frozen comparison; with SIGNOFF_RECORD=1 both sign-off runs write their figures to runs/signoff.csv |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make own-checks` | skew, SRAM clock order, clock-tree slew, slot cycle reserve, TopMetal2, outline, floorplan, trunk route and four-state checks; XIC_REVISION=final holds the outline and floorplan checks to the final drop's utilization target and the slot cycles to a reserve of 0 ns |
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
DRC deck's extra rules, which run single-threaded for about 1.8 hours.
Since f2c9a8b the sign-off configuration leaves those extra rules out, as
a release does for a block of over 10,000 cells; they found nothing on the
base of a353cb7, and the main rules took 962 s on the base of 406ad51.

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

In the repairs run on d761d86 (both levels from an empty build folder, side
by side at 7 threads), synthesis took 102 to 150 s, placement 759 s (base)
and 816 s (final), the clock tree 502 s and 1,080 s, and the global route
with the new capacity adjustments 993 s and 1,049 s (run record Repairs run
on d761d86).

Earlier runs: at 14 threads with the machine to itself (fourth pass and
repair rework) the base's stages took about 3.2 hours to the views. The
frozen comparison of the routed base against itself takes 15 s on one
thread, and its self-test 72 s on the routed base (406c96e). CI took
1,703 s on afdee63 with the base alone. With the final revision's sources,
function checks, placement and early sign-off, `.ci/run` on a fresh clone
of b8f074d with an empty HOME and build folder took 2,287 s and passed 8 of
8 steps (placement 837 s for the base).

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
