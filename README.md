# Mokpo-XIC

Mokpo-XIC is the cross-link interference canceller of a six-link 256-QAM
backhaul hub modem. It takes one equalized sample per symbol from each of six
demodulators, aligns the links by their frame tags, removes the interference
that the other five links cause with two decision-directed iterations and LMS
adapted coupling taps, and hands the cancelled sample and final decision to
six LDPC decoders. It is one flat block in IHP SG13G2 with twelve SRAM macros,
clk_core at 133 MHz, in an outline four times as wide as it is tall.

![Routed base revision](runs/route.png)

The block is **not signed off**. The base revision has been taken twice from
RTL through scan, clock tree, routing and GDS, and the sign-off command has
been run on the second full pass (RTL 67be7dc) in every mode and corner, DRC
aside. That pass misses setup, skew and part of the electrical limits. The
flow's parasitic estimates were then found to read long nets 1.3 to 1.5 times
too light. The third full pass (RTL d84a7d7), with estimates scaled to the
routed extraction, a 1.0 ns slew limit for the repairs and the clock balance
repeated on global routes, ends at -0.134 ns of setup with hold and recovery
met in sign-off, which was run on it without DRC. It misses setup by that
figure, five SRAM output loads, one antenna net, the clock-pin slew of ten
sinks at the typical corner (worst u_cfg_port.cfg_rdata[13]), and 0.897 ns of
skew at the slow corner in the own check. Every miss stands in
signoff/pending with its figure, and the causes and next fixes are in the run
records.

## RTL freeze and outline

The base RTL is frozen at commit 00cc6be. From then on an RTL change needs a
reason from a report, a design review row or a failing test, and its commit
message records it. Since the freeze the lane holds its tap read half in a
register (67be7dc, after a sign-off setup miss), a link in lag joins the
read on its tag 0 (d84a7d7, design review R3), and each lane keeps its own
copy of the LMS update word (dde83ba and a9acc5b, design review I1, after
the sign-off setup miss of the second pass). The second full pass is of
67be7dc and the third of d84a7d7. The current RTL is placed in CI (run CI
placement) but not yet routed.
The outline was fixed at that freeze from the
scan-replaced netlist (1,149,324 um2 of cells and 599,866 um2 of SRAM at 51%
and 4:1): a core of 3,703.68 by 926.10 um (245 rows by 7,716 sites) and a die
of 3,726.72 by 948.78 um. The derivation is in the specification (Floorplan)
and is repeated by `scripts/outline.tcl`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 13 cycles per symbol per link | 13.00 | bench, test=workload |
| bench runs, coverage | all pass, 90% lines and branches | 11 of 11, 98.7% and 98.1% | function checks on a50cdd2 (run record Mutant survivors) and on a9acc5b |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | function checks on a50cdd2 (run record Mutant survivors) and on a9acc5b |
| clk_core setup, slow corner | 0 ns after extraction | -0.134 ns, 16 of 18,466 endpoints, 0.666 ns in all; recovery passes (second pass: -3.03 ns, recovery -1.42 ns) | third full pass, sign-off without DRC |
| hold, all modes and corners | 0 ns | passes | second and third full pass, sign-off |
| clk_core skew, every sink | 0.6 ns | 0.858 ns slow, 0.442 ns fast (sign-off's SPEF); 0.897 ns slow, 0.351 ns fast (flow SPEF at sign-off's scale) | second full pass and third full pass, own skew checks |
| slot cycle 6 and 7 reserve | 1.5 ns | 3.735 and 2.021 ns routed (second pass, sign-off's SPEF), 4.340 and 3.613 ns (third pass, flow SPEF) | second and third full pass, `make check-slot-cycles` |
| placed setup, slow corner | trial target -0.38 ns | -0.192 ns (67be7dc), -0.317 ns (d84a7d7), then on scaled estimates -0.223 ns (d84a7d7) and -0.357 ns (current RTL), no register outside its band | band placement, lead 256 placement, third full pass, CI placement |
| utilization | 51% at the outline | 51.0% at the outline, 57.0% routed | frozen outline, second full pass |
| synthesized logic cells | about 31,000 (estimate) | 77,592 cells after buffer removal, so the planned size was corrected from the measured netlist and the outline derived from it | sign-off size check on the second full pass |
| global-route overflow | 0 | 0 | second full pass |
| routing DRC, antennas | 0 | 0 router markers and sign-off routing passes; 1 net over the antenna ratio (net2052, 254 against 200) | third full pass, sign-off |
| TopMetal2 shapes | none | none | second full pass, `make check-top-metal2` |
| slew, capacitance, fanout | kit limits | 5 tap SRAM data outputs over the capacitance limit (73.82 fF against 64), slew and fanout pass (second pass: 63 slew and 40 capacitance pins) | third full pass, sign-off |
| IR drop | 3% per rail | passes | second and third full pass, sign-off |
| DRC, LVS | clean, no waiver | LVS passes on all three passes; DRC passes on the first (SRAMs as the kit's black boxes, density not checked) and was not run on the second or third | first, second and third full pass, sign-off |
| scan chains | 8 balanced, shift through each | 8 chains of 1,086 or 1,087, shift passes | second full pass, `make scan-shift` |
| four-state simulation | no control output unknown after reset | passes on the RTL and the netlist | second full pass, `make xcheck-rtl`, `make xcheck-netlist` |

The run names refer to runs/README.rst. The design is about twice the
estimated 31,000 cells, so the outline was derived from the measured netlist.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, synthesis through placement, early sign-off and the floorplan check |
| `make function` | `signoff run` with lock, design, bench, coverage and mutants |
| `make place` | synthesis and the project's floorplan, scan, macro, pin, grid, blockage and placement stages |
| `make views` | the clock tree, global and detailed routing, the repair after routing, the final database, GDS and the hand-off views |
| `make signoff` | rebuilds everything, then runs the sign-off command, the scan shift simulation and the own checks |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make own-checks` | skew, SRAM clock order, slot cycle reserve, TopMetal2, outline, floorplan and four-state checks |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make cases` | regenerates tests/cases from the reference model |
| `make final-sources` | copies the base sources to build/final/src, applies the final drop's patches in eco/ and regenerates the copy's cases |
| `make final-function` | `signoff run` of signoff/xic_final.toml with lock, design, bench, coverage and mutants on that copy |

The final revision leaves rtl/, model/, tb/ and tests/ as the base has them,
so make rebuilds the base unchanged. Its RTL, model and testbench changes are
patches in eco/ (rtl.patch, model.patch and bench.patch), and
build/final/design.json names the patched copy. The patched testbench runs
from the checkout's root like the base one, so it reads its cases from
build/final/src/tests/cases, where `make final-sources` writes them.

CI runs `.ci/run`, which checks the tools and calls `make ci`. Build output goes
to build/, which may be a link to a cache folder. `make signoff` takes about
three hours on eight threads.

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
