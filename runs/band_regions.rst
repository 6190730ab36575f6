Band regions
============

The first full pass lost its timing and skew to lanes placed across the tap
SRAM spine. Global placement of the frozen outline put 142 of lane 0's 940
registers, 107 of lane 2's and 99 of lane 4's below the spine, and 230 of
the LMS unit's 960 above it. Only Metal5 crosses an SRAM, so their wires and
clock branches run round through a spine channel.

This trial held every unit to its band with odb regions and groups during
global placement. Registers were given their unit by name, and every other
cell by a majority vote over the loads it drives and then over all its
neighbours, because the flat netlist names combinational cells only by
number. Each band was split into three tiles in proportion to cell area,
with lane 2p above and lane 2p+1 below the spine in tile p, the alignment
units above and the LMS unit below the centre. The script was not added to
the flow, because of the result below.

The regions held. No register was left on the wrong side of the spine after
global or detailed placement, the tiles were filled to 45 to 52%, and
legalization moved no cell more than 75.1 um. Timing did not:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen outline (no regions)
     - band regions
   * - slow setup WNS / TNS (ns)
     - -0.896 / -19.63
     - -8.607 / -3449.10
   * - slow hold WNS (ns)
     - -0.703
     - -0.705
   * - fast setup WNS (ns)
     - +3.278
     - +0.070

The placer of this OpenROAD version places a region as its own rectangle,
subtracts every blockage of the core from every region, and puts the
buffers of its timing-driven mode into no region. Timing-driven placement
therefore could not run with regions (with the buffers dropped after each
pass it stopped with ``[CRITICAL RSZ-2008] buffering pin _162685_/X: wire
step options empty``), and the run above is wirelength-driven, with only
``repair_design`` after it. Its worst paths run from the LMS unit to lanes 4
and 5 at -8.6 ns, long and unsized.

Regions, then timing repair
---------------------------

A second trial kept the regions for the wirelength-driven pass and then
removed them. A timing-driven incremental pass did nothing (``[INFO
GPL-0156] Identified all instances as placed. Skipping incremental mode``),
and a timing-driven pass without initial placement stopped at once, because
the overflow was already under its target, after one buffering step that
added 11.7% of area. ``repair_timing -setup`` after ``repair_design`` took the
worst path from -8.516 to -0.139 ns, but left strings of up to 35
``rebuffer`` buffers in a row, as the tool notes warn, and the stage ended at
-1.629 ns. Removing every chained ``rebuffer`` buffer (526) and a second
repair by resizing alone (``repair_timing -setup -skip_buffering``) brought
the placement to -0.007 ns:

.. list-table::
   :header-rows: 1

   * - run
     - registers off their band
     - slow setup WNS / TNS (ns)
     - slow hold WNS (ns)
     - area
   * - frozen outline, timing-driven, no regions
     - 10 to 25% of some lanes
     - -0.896 / -19.63
     - -0.703
     - 1,850,505 um2 (54%)
   * - regions, wirelength only
     - none
     - -8.607 / -3449.10
     - -0.705
     - 1,835,242 um2 (54%)
   * - regions, then timing-driven buffering
     - none
     - -1.192 / -13.67
     - -0.708
     - 1,912,080 um2 (56%)
   * - regions, then repair_timing
     - none
     - -1.629 / -23.38
     - -0.705
     - 1,847,997 um2 (54%)
   * - the same, chains removed, resized
     - not measured
     - -0.007 / -0.01
     - -0.705
     - 1,844,443 um2 (54%)

The last two steps ran as separate scripts on the saved placement, so that
result was never written through the placement stage, and its band report,
constraint check and reports were not run. Neither trial went on to the
clock tree or global routing. Regions with repair, chain removal and a
resizing pass are the next form of the placement stage.
