Mokpo-XIC flow
==============

Mokpo-XIC is built by make in a chain of stages. Synthesis runs through
OpenROAD-flow-scripts, and each later stage is a Tcl script of the project
that OpenROAD runs on the database of the stage before it. Each stage keeps
a stamp with the hash of its command and its input files, so a stage runs
again only when one of them has changed. You set the build folder with
XIC_FLOW_BUILD (default build/flow) and the source list with XIC_DESIGN_JSON
(default design.json).

Base revision stages
--------------------

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - writes
     - contents
   * - synth
     - OpenROAD-flow-scripts synthesis with flow/config.mk
     - results/ihp-sg13g2/xic/base/1_synth.odb
     - mapped netlist, SRAMs as black boxes
   * - floorplan
     - flow/floorplan.tcl
     - 2_floorplan.odb
     - dead logic and synthesis buffers removed, one tie cell per load, die,
       core, rows and tracks
   * - scan
     - flow/scan.tcl
     - 2_scan.odb
     - scan flip-flops with their enables on scan_en
   * - macros
     - flow/macros.tcl
     - 2_macros.odb
     - the twelve SRAMs placed and the rows cut around their keep-out
   * - pins
     - flow/pins.tcl
     - 2_pins.odb
     - block pins on the north, south and west edges
   * - pdn
     - flow/pdn.tcl
     - 2_pdn.odb
     - supply connections and the power grid
   * - blockages
     - flow/blockages.tcl
     - 2_blockages.odb
     - soft blockages over the spine channels
   * - place
     - flow/place.tcl
     - 3_place.odb
     - placement, scan chains, buffering and timing repair
   * - cts
     - flow/cts.tcl
     - 4_cts.odb
     - clock tree; from here on the clock tree stage, the global route
       and the repair type the trees' nets, and only those, as clock
       nets (the ports' nets and the outputs of tree buffers, inverters
       and clock gates), which take the clock layers Metal4 and Metal5
   * - global_route, route, repair
     - flow/global_route.tcl, flow/route.tcl, flow/repair.tcl,
       flow/repair_common.tcl, flow/eco.tcl, flow/trunk_route.tcl
     - 5_1_grt.odb, 5_2_route.odb, 5_3_repair.odb
     - global and detailed routing, repair after routing and its ECO
       rounds (see ECO rounds after the repair); the clock trunk's row
       nets are drawn on Metal5 before global routing, drawn again after
       the stage's antenna repair, and checked after each of the three
       stages and each ECO round
   * - finish, gds, views
     - flow/finish.tcl, flow/gds.py, flow/views.tcl
     - results/6_final.odb, results/6_final.gds, views/
     - final database, GDS and hand-off views

Scan replacement must run before the power grid is built, because
scan_replace crashes on a database that has one.

The global router's antenna repair writes a wire on every net from its
global route to measure the ratios. On one run it destroyed all of them,
the drawn trunk wires too, and on another it left them in 5_1_grt.odb,
where the detailed router took them as initial routing and stopped on pins
without an access point (DRT-1231). The global-route stage therefore draws
the trunk nets again after that repair, and the route stage destroys every
other signal wire before it routes (run record Trunk route run on
99ff8b7).

The trunk check fails when the two trunk nets come closer on Metal5 than
the layer's spacing. Up to a353cb7 both were drawn on the row's middle
track, where they overlap from the left arm to the centre buffer.
Sign-off's routing and LVS checks found them shorted on the base of
a353cb7, whose detailed route had reported 0 violations. The second net is
now drawn on the next clear track, and a Metal4 jog joins each of its via
stacks to it, because the buffers' input pins take a via only on the
middle track.

Each drawn wire has a Metal5 routing blockage along both long edges, 0.42
um wide and 0.21 um from the wire, so that no other Metal5 wire comes
within 0.84 um of it. The kit's extraction rules give a Metal5 wire 0.135
fF/um towards a neighbour at the minimum spacing and 0.063 fF/um towards
one at 0.84 um. Signal wires on the next tracks gave the centre net about
150 fF of its 219 fF, which the extraction lumps at the far end, and that
end read 234 ps of slew at the slow corner against the specification's 150
ps (run record Layout run on a353cb7). A wider wire would not help, since
the rules give Metal5 one resistance per um at any width. The second net
keeps clear of the first net's blockages, so it lies on the next track
clear of them. The trunk check also fails when the blockages are missing.

Final revision layout
---------------------

The final revision must keep the base's outline, pins, macro placement and
power grid (specification, Final drop). Its flow therefore builds no
floorplan of its own. It reads the base's database after the blockage stage,
which holds all four, and copies them onto the final's own synthesized
netlist. Run it after ``make final-sources``:

.. code-block:: sh

   make final-sources
   make final-flow

final-flow runs through placement. final-cts, final-global-route,
final-route, final-repair, final-finish, final-gds and final-views continue
from there, and each first runs the earlier stages whose inputs have changed. The
stages write to XIC_FINAL_BUILD/flow (default build/final/flow) and read the
design file XIC_FINAL_BUILD/design.json. XIC_FROZEN_FLOORPLAN names the base
database to copy from (default build/flow/2_blockages.odb). The base must
therefore have been run through its blockage stage first.

Synthesis, scan, blockages and all stages from placement on are the base's
make targets and scripts, called again with the final's build folder and
design file and with XIC_REVISION=final, which only the own checks read.
Both revisions route with the same capacity adjustments (Metal2 0.65,
Metal3 0.4, none on Metal4 and Metal5): with Metal3 at 0.5 and 15% of
Metal4 and Metal5 in reserve, the global route of the current RTL did not
converge in the columns of the middle alignment units (run record Repairs
run on d761d86). The four floorplan stages are replaced by scripts in eco/:

.. list-table::
   :header-rows: 1

   * - stage
     - base script
     - final script
     - copied from the frozen database
   * - floorplan
     - flow/floorplan.tcl
     - eco/final_floorplan.tcl
     - die and core area, the rows as cut around the macros, tracks
   * - macros
     - flow/macros.tcl
     - eco/final_macros.tcl
     - location, orientation and placement status of each SRAM, found by
       instance name
   * - pins
     - flow/pins.tcl
     - eco/final_pins.tcl
     - the shapes, layers and placement status of each signal pin
   * - pdn
     - flow/pdn.tcl
     - eco/final_grid.tcl
     - the block vias made by pdngen, all special wires and vias of VDD and
       VSS, and the supply pins

The floorplan stage cleans the netlist as flow/floorplan.tcl does before it
copies the outline. The rows are already cut in the frozen database, so the
macro stage cuts none. The grid stage makes the same global connections as
flow/pdn.tcl and runs the same supply checks. Each script stops with an
error when the frozen database lacks what it copies, for example a macro or
port of the design that it does not place.

Note that the frozen database is opened as a database of its own beside the
design. Layers, sites and vias are looked up again by name in the design's
technology, because an object of one database must not be handed to the
other.

The final revision's cells differ from the base's, but its SRAM instances
keep the base's names (u_align0.buffer.memory to u_align5.buffer.memory and
u_lane0.u_taps.u_sram to u_lane5.u_taps.u_sram), which is how the macro
stage finds them.

ECO rounds after the repair
---------------------------

The repair after routing sizes, buffers for slew and capacitance and
repairs hold with the resizer, on the extraction of the detailed route
and estimates for the nets it changes, then routes the changed nets again
and extracts the result. What still misses on that extraction goes to up
to two ECO rounds (flow/eco.tcl), each in a session of its own, and a
third session prints the figures that stand. A round reads the database
and its extraction and lists:

.. list-table::
   :header-rows: 1

   * - miss
     - edit
   * - setup endpoint under +0.02 ns at the slow corner
     - each driver on the endpoint's worst path whose output edge is
       slower than 0.30 ns is strengthened; where the path has none, each
       driver slower than 0.18 ns that has a larger size is sized up
   * - pin over the kit's slew or capacitance limit at either corner, or
       SRAM input slower than 0.55 ns at the slow corner (limit 0.5952 ns)
     - the pin's driver is strengthened
   * - hold endpoint under +0.02 ns at the fast corner, test pins free
     - a sg13g2_dlygate4sd1_1 beside the endpoint, where its setup slack
       at the slow corner is 0.8 ns or more
   * - net in a violation of the router's last report, or in a short
       that a fresh check of the whole database (drt::check_drc) finds
     - its wires are routed again

A driver is strengthened by the next size of its cell's family where the
kit has one and its edge is under 0.60 ns, and otherwise by a
sg13g2_buf_8 beside it that takes all its loads. Clock tree cells,
clock gates, macros, ports and sg13g2_buf_16 or sg13g2_inv_16 drivers are
left, and the round prints each miss that it leaves. The edits are made
in the database, not by the resizer, whose second run on a repaired
database stopped on RSZ-0074 (run record Layout run on a353cb7). The
changed cells are legalized with every other cell locked, and their nets
and the double-width clock nets are routed again inside an incremental
global route, with the detailed route's antenna rounds, as in the repair.
A round that stops keeps the database and extraction of the round before
it. The rounds' figures are in reports/5_3_ecoN_* and in the stage's log.

Clock tree slew
---------------

The slew at every pin of both clock trees must stay within 150 ps at the
slow and the fast corner (specification, Clocking). Long tree nets lose
the most, because the global routes read them at two to four times their
placement estimates, while short nets change little. The tree is
therefore built to a target of 100 ps at the slow corner on the placement
estimates, with its long nets cut short whatever they read there, and
the repair after routing holds it to 120 ps on the extraction. The
difference to 150 ps is left for sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - rule at the slow corner
   * - cts, before the balance
     - placement estimates
     - a buffer smaller than a sg13g2_buf_16 becomes one where its net
       reads over 100 ps or spans 300 um or more (width plus height), and
       a net of 700 um or more that a sg13g2_buf_16 drives is split in
       two halves, each behind a sg13g2_buf_16 of its own
   * - repair
     - the flow's extraction of the detailed route
     - the driver of every pin over 120 ps becomes a sg13g2_buf_16, and a
       slow clk_cfg sink also gets a buffer beside it

A split gives every load of the net the same extra stage, so the net's
own skew is kept and the balance that follows takes in the rest. Each
half's buffer stands at the centroid of its loads, or halfway to the load
where a half has only one, so a long net with two loads is halved once a
round. The repair runs up to eight rounds and ends at the first round
that finds nothing to change. Nets under 700 um are not split, because every
split adds two buffer inputs to the net above. Splitting every net over
100 ps in a trial added 519 buffers and took the skew to 0.63 ns. The
global-route stage changes no driver, because insert_buffer stopped there
with EST-0104 after replace_cell inside the incremental route. On the
same placed base, the global routes of the tree built this way read at
most 143 ps on clk_core and 127 ps on clk_cfg at the slow corner, against
241 and 518 ps for the tree built without these rules.

The trunk, the arms and the band taps are placed, drawn and ruled by the
stages and are never changed for slew, and neither is the output net of a
clock gate. That net carries about 125 ps at the slow corner, over the
target but under the limit, because the kit's only scan clock gate
(sg13g2_slgcp_1) drives the input of the sg13g2_buf_16 beside it. A
sg13g2_buf_8 there would halve it, but the tree builder skips a net that a
buffer of its own list drives, and left the gated trees unbuilt.

Each stage writes the worst slew of each tree and corner to
reports/STAGE_clock_slew.rpt in the build folder, for 4_cts_unbalanced,
4_cts, 5_1_grt_unbalanced, 5_1_grt, 5_3_repair_before, 5_3_repair and
6_final. These are the flow's own figures and fail nothing. The limit is
judged by ``make check-clock-slew`` (see Own checks).

Own checks
----------

``make own-checks`` runs the project's own checks on the final database,
with the SPEF that the sign-off command writes. ``make signoff`` runs them
for both revisions, with XIC_REVISION=final for the final one.

``make check-clock-slew`` measures the slew at every pin of the clk_core
and clk_cfg trees: the input and output pins of each buffer, inverter and
clock gate, and the clock pins of the flip-flops, latches and SRAMs. It
runs one session for each corner (slow, fast) and mode (func, shift,
capture), each with that corner's SPEF and that mode's constraints, and
prints one line per tree with its worst pin. A session fails when a pin
reads over 150 ps, when a tree has no buffer or no sink, when a register
clock pin lies on neither tree, when the timer gives a slew that is not a
number, or when the database or the SPEF is missing. Two variables are
meant for tests of the check alone. XIC_CHECK_SLEW_LIMIT_PS lowers the
limit (it can't raise it), and XIC_CHECK_ESTIMATE=placement lets the check
run on placement estimates when no SPEF is named. Every line then says so.
``make check-clock-slew-selftest`` runs the check at the slow corner on the
layout with limits just below and just above its worst pin, and again
with the driver of the slowest load pin swapped for a sg13g2_buf_1. It
passes only when the check fails below the worst pin, passes above it and
fails on the swapped driver's net.

``make check-clock-nets`` reads the clock tree stage's database
(4_cts.odb) and the final one. It traces both trees from the ports
clk_core and clk_cfg through buffers, inverters and clock gates on its
own, and fails on a net of type CLOCK that is not on a tree, naming its
driver, and on a tree net of another type, since the global router gives
clock nets the clock layers and the resizer leaves their drivers alone.
On the final database it then types one register output net CLOCK and
one tree net SIGNAL, in its session only, and fails unless each damage
fails the check. It fails on the clock tree database of make signoff on
38bf2e2, whose flow typed 10,334 register, latch and SRAM output nets
CLOCK beside 1,642 tree nets, and passes on the clock tree databases of
both revisions of make signoff on 99d9842 (1,642 and 1,631 tree nets).

``make check-slot-cycles`` holds cycles 6 and 7 of the symbol slot to their
reserve of setup slack at the slow corner (specification, Timing budgets
and Final drop). The reserve is 1.5 ns in the base revision and 0 ns in
the final revision, which spends the base's reserve on its reliability
gate. XIC_REVISION chooses it, as it chooses the utilization targets.

Continuous integration
----------------------

CI runs ``.ci/run``, which installs any missing Debian package that the
build needs, checks the tools and calls ``make ci``. The target builds
the final revision's sources first, because both of its later steps read
them, and then runs two chains side by side:

.. list-table::
   :header-rows: 1

   * - chain
     - steps
     - threads
   * - function checks
     - ``make function``, then ``make final-function`` (testbench,
       coverage and mutants of each revision)
     - SIGNOFF_CORES (8)
   * - layout
     - ``make place``, ``make early``, ``make check-floorplan``, then
       ``make final-place`` and ``make final-early``
     - XIC_THREADS (7), the sign-off command's early runs included

The final revision's placement copies the base's floorplan, so it follows
the base's steps. ``make final-early`` runs ``signoff run --early`` on the
final revision's placed database. CI fails when any step fails, and when
``make final-sources`` fails (a patch that does not apply without fuzz, or
a case generator that reports a miss) the final revision's other steps
are not run. The function checks' log is printed when the layout chain
ends.

From an empty build folder at 7 threads, the base's synthesis took 166 s,
its floorplan stages 27 s and its placement 1,076 s, and early sign-off
took about 150 s. The final revision's sources take about 80 s, and its
synthesis and placement have taken about 10% longer than the base's, so
the final revision adds about 28 minutes and CI takes about an hour,
within its limit of 180 minutes. The final revision's function checks
took 579 s at two parallel checks, so both revisions' function checks end
well before the layout chain.
