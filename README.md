# Mokpo-XIC

Mokpo-XIC is the cross-link interference canceller of a six-link 256-QAM
backhaul hub modem. It takes one equalized sample per symbol from each of six
demodulators, aligns the links by their frame tags, removes the interference
that the other five links cause with two decision-directed iterations and LMS
adapted coupling taps, and hands the cancelled sample and final decision to
six LDPC decoders. It is one flat block in IHP SG13G2 with twelve SRAM macros,
clk_core at 133 MHz, in an outline four times as wide as it is tall.

![Routed base revision](runs/route.png)

The picture is the base revision's final database from make signoff on
0897594, built from synthesis, drawn by flow/image.py from
results/6_final.def: SRAMs grey-blue, flip-flops red, buffers and inverters
orange, other logic green.

## Status

The block is **not signed off** as a hand-off, and release 1.0 has not
been made.

- **RTL** (0e708b2): links within 256 symbols of each other join from the
  first aligned read in every order in which they begin to deliver, two or
  three of them, because a link in wait re-opens on every tag 0 that
  follows 256 stored samples while no link runs; a link sent to lag at a
  start keeps a tag 0 presented one or two edges after it; a disabled lane
  stops its slots, so its datapath clock gate closes and a tap access to it
  is made at once under traffic (specification, Alignment and Link enable
  and disable). A delivering link that never presents a tag 0 holds the
  start while it delivers. The function checks of both revisions pass
  (figures in the tables below).
- **Layout:** the flow types only the clock trees' nets as clock nets
  (the ports' nets and the outputs of tree buffers, inverters and clock
  gates), so register and SRAM outputs are signals that the resizer, the
  repair after routing and its ECO rounds (flow/eco.tcl) repair and that
  the global route gives all four signal layers; `make check-clock-nets`
  holds the databases to it. The repair after routing ends in up to two
  ECO rounds that mend what still misses on its extraction: drivers on
  failing setup paths and of pins over the kit's slew or capacitance
  limits are sized up or get a buffer beside them, hold misses get a
  delay cell, and nets that the router's report or a fresh check shows
  shorted are routed again (doc/flow.rst, ECO rounds after the repair).
  No layout of the current RTL with these has reached sign-off. In the
  latest, of make signoff on 99d9842, both revisions are routed with 0
  violations, the base's repair after routing has ended and the final
  revision's has not; its base reads
  -0.224 ns (TNS -1.23 ns) after its repair and ECO rounds, on six
  endpoints of lane 5's B adder (u_lane5.sum_b_i and sum_b_q, behind the
  slot-cycle register u_lane5.in_cycle[5]) and five of lane 2's sram_data
  (-0.054 to -0.003 ns) that the rounds' rules do not reach, with
  0 pins over the slew and capacitance limits, and its final revision
  -0.510 ns before the repair (run record make signoff on 99d9842).
- **Last sign-off figures:** the base of make signoff on 0897594 fails only
  sign-off's slack check, by 0.344 ns on 24 endpoints of lane 2's tap
  write path (u_lane2.capture[4] to u_lane2.sram_data[1]), and the own
  clock-tree slew check (clk_core 166.1 ps at the slow corner, 4 pins);
  every other sign-off check and own check passes, the clk_core skew
  (0.438 ns) and the clk_cfg port skew (0.444 ns) among them. No final
  revision of the current RTL has reached sign-off in this project's runs.
  A make signoff on 3204579 from a clean checkout on another machine
  finished it and failed setup by 0.141 ns (10 of 19,476 endpoints,
  u_lane1.in_cycle[1] to u_lane1.sum_x_q[24]), u_lane4's tap SRAM A_WEN
  slew (0.6805 ns, limit 0.5952 ns) and fanout17611's load (311.4 fF,
  limit 300 fF) in the function and shift modes, a Metal5 short of
  net17545 to VSS (routing and LVS), and the record, since runs/signoff.csv
  still holds the final revision's figures of the layout run on 406ad51.
- **Open** (signoff/pending): the base's setup, with lane 5's B adder
  endpoints out of the ECO rounds' reach; the final
  revision's setup, electrical, routing, LVS and record items; the final
  revision's layout and sign-off in this project's runs; the clock-tree
  slew; the late join of a link enabled while the others run, which holds
  a lead of 256 symbols only in some phases (specification, Alignment,
  late join); and three mutant survivors that no port shows in two-state
  simulation. The current RTL has no signed-off layout.

## RTL freeze and outline

The base RTL is frozen at commit 00cc6be. From then on an RTL change needs a
reason from a report, a design review row or a failing test, and its commit
message records it; `git log 00cc6be.. -- rtl/` lists those commits. make
signoff on 0897594 laid out the current RTL (0e708b2): the base through
sign-off, the final revision up to its repair after routing; make signoff
on 99d9842, with the clock-net typing mended, laid it out again up to the
repairs after routing (see Status).
The outline was fixed at that freeze from the
scan-replaced netlist (1,149,324 um2 of cells and 599,866 um2 of SRAM at 51%
and 4:1): a core of 3,703.68 by 926.10 um (245 rows by 7,716 sites) and a die
of 3,726.72 by 948.78 um. The derivation is in the specification (Floorplan)
and is repeated by `scripts/outline.tcl`.

## Targets and results

The base's figures below are the last that reached sign-off, from make
signoff on 0897594 (run record of that name), before the ECO rounds after
the repair were added. Every figure is from that run: the sign-off command with every check (the kit's extra DRC rules
left out, as a release leaves them out for a block of over 10,000 cells),
the scan shift and the own checks on sign-off's SPEF, unless the run
column names another. The function checks of that run are of the current
RTL; `make function` and `make final-function` on b204c9a gave the same
bench, coverage and mutant figures, and `make gate-probe` passed there.

Base revision:

| target | specification | measured | run |
|---|---|---|---|
| throughput | 13 cycles per symbol per link | 13.00 | sign-off bench, test=workload |
| bench runs, coverage | all pass, 90% lines and branches | 15 of 15 items (11 runs), 98.73% of lines (1,092 of 1,106) and 98.12% of branches (470 of 479) | sign-off bench and coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (two of the draw set aside by the command's rule) and 19 of 20; survivors 2, 23 and 103, in the pending row mutant_survivors | sign-off mutants |
| clk_core setup, slow corner | 0 ns after extraction | **-0.344 ns**, 24 of 18,588 endpoints (TNS -2.553 ns), u_lane2.capture[4] to u_lane2.sram_data[1] (lane 2's tap write path); 56 of 57 slack items pass | sign-off slack check |
| hold, all modes and corners | 0 ns | +0.006 ns worst, fast corner, scan_in[3] to u_lane1.tap_rdata[2] | sign-off slack check |
| clk_core skew, every sink | 0.6 ns | 0.438 ns slow, 0.246 ns fast, SRAM clock pins and gated sinks included | `make check-skew-slow`, `check-skew-fast` |
| clk_core insertion delay | 3.0 ns slow, 1.3 ns fast (specification, Clocking) | 2.108 to 2.546 ns slow, 0.955 to 1.201 ns fast | the skew check's report |
| clk_cfg port skew | 0.6 ns (sign-off's clocks check) | 0.444 ns at slow, 0 of 76 port registers over (24 of 24 clocks items pass) | sign-off clocks check |
| SRAM clock order | each SRAM clocked no later than its drivers (design review B4) | passes on every SRAM; worst margin +0.162 ns slow, +0.061 ns fast (u_align0) | `make check-sram-order-slow`, `-fast` |
| slot cycle 6 and 7 reserve | 1.5 ns | 4.401 and 3.725 ns | `make check-slot-cycles` |
| clock-tree slew, every tree pin | 150 ps at slow and fast (specification, Clocking) | **fails**: clk_core 166.1 ps slow at clkbuf_4_0_0_clock_gated_net14098/A (4 of 12,091 pins over), 110.6 ps fast; clk_cfg 145.1 ps slow and 91.2 ps fast at clock_slew14406/A | `make check-clock-slew` |
| placed setup, slow corner | trial target -0.38 ns | **-0.622 ns**, TNS -32.34 ns, u_lane5.in_cycle[5] to u_lane5.sum_b_i[23] | 3_place |
| utilization | 51% at the outline | 51.9% for the scan netlist (the check allows 2 points); 58.8% routed, under the own check's bound of 60% | `make check-outline` |
| synthesized logic cells | about 31,000 (estimate) | 77,907 logic cells, so the planned size was corrected from the measured netlist and the outline derived from it | sign-off size check |
| global-route overflow | 0 | 0 | 5_1_grt |
| routing DRC, antennas | 0 | 0 router violations after the detailed route's antenna rounds of 72 and 2 nets and the repair's round of 9; sign-off's antenna and routing checks pass | 5_2_route, 5_3_repair, sign-off |
| TopMetal2 shapes | none | none | `make check-top-metal2` |
| slew, capacitance, fanout | kit limits | sign-off's electrical check passes (28 of 28 items) | sign-off electrical check |
| IR drop | 2% per rail, the block's share of 3% (integration notes) | 0.083% worst rail (VDD, 1.0 mV); static, each rail fed at its 49 TopMetal1 pin shapes | sign-off ir check |
| DRC, LVS | clean, no waiver | DRC passes on the main rules (3 of 3 items, 1,446 s); LVS passes (11 of 11) | sign-off drc and lvs checks |
| scan chains | 8 balanced, shift through each | 8 chains of 1,094 or 1,095, shift passes | `make scan-shift` |
| four-state simulation | no control output unknown after reset | passes on the RTL and the netlist | `make xcheck-rtl`, `make xcheck-netlist` |

Final revision:

No final revision of the current RTL has reached sign-off in this
project's runs: make signoff on 0897594 stopped it in its repair after
routing, and make signoff on 99d9842 was in it when its working session
ended (its flow figures are in the run record make signoff on 99d9842).
Its function figures
and the flow figures of make signoff on 0897594 up to its repair are
below; the failures of a make signoff on 3204579 on another machine are
under Status. The last finished final layout of this project's runs, of
earlier RTL, is that of the layout run on 406ad51 (run record of that
name).

| target | specification | measured | run |
|---|---|---|---|
| bench runs, coverage | all pass, 90% lines and branches | 16 of 16 items (12 runs), 99.31% of lines and 98.82% of branches; `make gate-probe` on the final's sources passes | `make final-function` on b204c9a |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 (survivors 2, 23 and 104, pending row mutant_survivors) | `make final-function` on b204c9a |
| placed setup, slow corner | trial target -0.38 ns | **-0.523 ns**, TNS -38.36 ns | 3_place |
| global route | no overflow | 0 overflow; setup -1.204 ns (TNS -82.90 ns) after the stage's repair; skew 0.611 ns slow and 0.255 ns fast on its estimates | 5_1_grt |
| detailed route, antennas | 0 | 0 violations after antenna rounds of 82 and 1 nets | 5_2_route |
| clk_core setup, slow corner | 0 ns after extraction | not measured on a finished layout; -0.398 ns (TNS -2.45 ns) on the flow's extraction before the repair after routing, worst u_regs.address[2] to u_regs.core_rdata[25] | 5_3_repair, before its repair |
| hold | 0 ns | not measured on a finished layout; -0.016 ns fast on the same extraction | 5_3_repair, before its repair |
| slew, capacitance, fanout | kit limits | not measured on a finished layout; u_lane4.u_taps.u_sram A_WEN 0.67 ns at slow (limit 0.60 ns) on the same extraction | 5_3_repair, before its repair |
| clk_core skew, insertion delay, SRAM clock order, clock-tree slew, IR drop, DRC, LVS, frozen comparison, scan chains | as for the base, and no difference in outline, pins, macros and grid | not measured on a layout of the current RTL | - |

The design is about twice the estimated 31,000 cells, so the outline was
derived from the measured netlist.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both revisions, synthesis through placement of both, early sign-off of both and the floorplan check |
| `make function` | `signoff run` with lock, design, bench, coverage and mutants |
| `make gate-probe` | builds the bench inside a probe that reads lane 5's datapath and tap clock gate enables and runs test=enable (GATE_PROBE_DESIGN=build/final/design.json for the final revision) |
| `make place` | synthesis and the project's floorplan, scan, macro, pin, grid, blockage and placement stages |
| `make views` | the clock tree, global and detailed routing, the repair after routing with its ECO rounds, the final database, GDS and the hand-off views |
| `make signoff` | rebuilds both revisions to their views side by side, then runs the sign-off command on xic and xic_final, the scan shift simulation and the own checks of each, and the frozen comparison; with SIGNOFF_RECORD=1 both sign-off runs write their figures to runs/signoff.csv |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make own-checks` | skew, SRAM clock order, clock-tree slew, slot cycle reserve, TopMetal2, outline, floorplan, trunk route, clock-net typing and four-state checks; XIC_REVISION=final holds the outline and floorplan checks to the final drop's utilization target and the slot cycles to a reserve of 0 ns |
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

make signoff on 0897594 ran from an empty build folder on a newly set-up
machine, both levels side by side at 7 threads each and the sign-off
command at eight parallel checks, with scratch trials at one thread beside
them (run record make signoff on 0897594):

| stage | base | final revision |
|---|---|---|
| synthesis | 202 s | 227 s |
| floorplan, scan, macros, pins, grid, blockages | 27 s | 41 s (the frozen floorplan read from the base's) |
| placement | 1,072 s | 1,374 s |
| clock tree | 785 s | 1,133 s |
| global route with balance, repair and antenna diodes | 1,940 s | 1,816 s |
| detailed route with its antenna rounds | 8,157 s (rounds of 72 and 2 nets) | 11,119 s (rounds of 82 and 1 nets) |
| repair after routing with its antenna round | 4,964 s (one round, 9 nets) | not ended (from 10:56; its detailed route at 125 violations at 12:25) |
| final database, GDS | 257 s, 26 s | not reached |
| views at slow, typical and fast, each in a session of its own | 166 s, 100 s, 111 s | not reached |
| sign-off command | 28 minutes (DRC on the main rules 1,446 s) | not reached |
| scan shift, own checks | 11 minutes | not reached |

The base took 4 hours 56 minutes from synthesis to its views (06:28 to
11:24) and 5 hours 36 minutes to the end of its own checks; the final revision's
detailed route alone took 3 hours 5 minutes.
The detailed routes and their antenna rounds (each round reruns the
router's pin access) and the repairs after routing are the largest items.
make signoff on 99d9842, with only the clock trees' nets typed as clock
nets, took 8,279 s for the base's detailed route and 8,844 s for the
final revision's, against 9,636 s and 13,447 s with every register's
output net typed CLOCK (make signoff on 38bf2e2); its final revision
reached its repair after routing 3 hours 43 minutes after its floorplan
stage began (14:09 to 17:52)
(run record make signoff on 99d9842). Its repairs and ECO rounds had not
ended when its working session ended, so the time of a full rebuild to
the verdict is not measured.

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
