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

The next attempt keeps the regions for a wirelength-driven first pass and
then removes them for a timing-driven incremental placement and
``repair_timing``, so that the bands come from the regions and the sizing
from the timing mode. The clock tree and global route were not run on this
trial.
