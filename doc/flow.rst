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
     - clock tree
   * - global_route, route, repair
     - flow/global_route.tcl, flow/route.tcl, flow/repair.tcl,
       flow/trunk_route.tcl
     - 5_1_grt.odb, 5_2_route.odb, 5_3_repair.odb
     - global and detailed routing, repair after routing; the clock trunk's
       row nets are drawn on Metal5 before global routing, drawn again
       after the stage's antenna repair, and checked after each of the
       three stages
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
design file and with XIC_REVISION=final. Only the global-route stage and the
repair after routing read it: for the final revision they keep no capacity
reserve on Metal4 and Metal5 (the base keeps 15%), because with the reserve
the final's global route did not converge in the middle column (run record
Final revision: global route on the frozen floorplan). Only the final's
commands name XIC_REVISION, so the base's stage stamps do not change with
it. The four floorplan stages are replaced by scripts in eco/:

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
