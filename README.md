# Mokpo-XIC

Mokpo-XIC is the cross-link interference canceller of a six-link 256-QAM
backhaul hub modem. It takes one equalized sample per symbol from each of six
demodulators, aligns the links by their frame tags, removes the interference
that the other five links cause with two decision-directed iterations and LMS
adapted coupling taps, and hands the cancelled sample and final decision to
six LDPC decoders. It is one flat block in IHP SG13G2 with twelve SRAM macros,
clk_core at 133 MHz, in an outline four times as wide as it is tall.

![Placed base revision](runs/place.png)

The block is **not signed off**. This is the trial netlist of the base
revision: full-size RTL, reference model, bench and placement on the designed
floorplan. The clock tree, routing, GDS and the sign-off command's full run
are not done yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 13 cycles per symbol per link | 13.00 | bench, test=workload |
| bench runs | all pass | 11 of 11 | `signoff run --only bench` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (one draw) | `signoff run --only mutants` |
| clk_core setup, slow corner, placed | trial target -0.38 ns, sign-off 0 | -0.941 ns, not met | measured outline 3 |
| slot cycle 6 and 7 reserve | 1.5 ns | 3.98 and 3.13 ns | measured outline 3 |
| utilization | 51% at the outline | 51.0% at the outline, 57.4% placed | measured outline 3 |
| synthesized logic cells | at most 93,000 (1.5 x 62,000) | 76,225 plus 83,187 buffers | trial synthesis |
| global-route overflow | 0 | 0 (estimate) | measured outline 3 |
| hold, skew, IR drop, DRC, LVS, antennas | specification limits | not run | |

The run names refer to runs/README.rst. The design is about twice the
estimated 31,000 cells, so the outline was derived from the measured
netlist (3,649.44 by 910.98 um of core). Scan flip-flops are in, but the
chains are not stitched yet.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, synthesis through placement, early sign-off and the floorplan check |
| `make function` | `signoff run` with lock, design, bench and mutants |
| `make place` | synthesis and the project's floorplan, scan, macro, pin, grid, blockage and placement stages |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make cases` | regenerates tests/cases from the reference model |

CI runs `.ci/run`, which checks the tools and calls `make ci`. Build output goes
to build/, which may be a link to a cache folder.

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
