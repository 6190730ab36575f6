First clock tree and route
==========================

These runs took the placement of measured outline 3 (commit a7322b0, scan
data tied low, chains not stitched) through the clock tree, global routing
and detailed routing. Slack is in ns at the slow and fast corners. The tree
figures are the spread of the rising-edge late arrival over all 8,249
clk_core sinks (flip-flops, latches and the 12 SRAM clock pins), which is
the skew that the specification limits to 0.6 ns.

Stock tree
----------

TritonCTS on the whole clock, with clusters of 8 and a buffer every
100 um, gave:

::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 18 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2675 sinks.
    [INFO CTS-0036]  inserted 87 delay buffers
    clk_core slow: 8249 sinks, insertion delay 3.389 to 4.061 ns, skew 0.672 ns
    clk_core fast: 8249 sinks, insertion delay 1.729 to 2.084 ns, skew 0.356 ns

The tool puts the six alignment SRAMs and the twelve clock gates on one
macro tree from the pin and delays that tree to match the gated branches,
so the alignment SRAMs were clocked 0.13 to 0.46 ns after the registers
that drive them. Its H-tree is rooted at the centroid of the register
sinks, and its first two levels fall on the spine, where no buffer can
stand. The stock tree was therefore dropped.

Own top levels
--------------

The clock stage now builds the top of the tree itself (flow/cts.tcl). A
buffer beside the pin drives the trunk along the bottom row of the upper
band through two more buffers to a centre buffer at the die centre x,
just above the spine keep-out, because the die centre itself lies on the
middle tap SRAM pair. Two equal arms of 608.4 um reach the two channels
between the SRAM pairs, and in each channel two equal arms reach a tap in
the upper and the lower band. Each of the four taps drives a register root
for its half band and, at most seven to a buffer, the clock gates and
SRAMs of that half band. TritonCTS builds only the subtrees below the
register roots and the gates (clock_tree_synthesis -clk_nets). Every top
buffer is a sg13g2_buf_16, which TritonCTS does not take as its own, since
it skips a net that already has one of its buffers (CTS-0105).

The subtrees came out unbalanced, because TritonCTS balances no branch
against another when it is given the nets:

::

    clk_core slow: 8249 sinks, insertion delay 1.672 to 3.655 ns, skew 1.983 ns

The stage then balances the branches itself. The delay points are the
register roots, the clock gates and the SRAM clock pins, and buffers are
added ahead of each point until its registers reach the latest branch at
the slow corner, with each SRAM kept 0.1 ns ahead of its earliest driving
register. A buffer distance of 200 um and clusters up to 100 um across
took about 0.45 ns off the insertion delay against 100 um and 60 um.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - own top, 100 um
     - own top, 200 um
   * - slow skew / insertion (ns)
     - 0.672 / 4.06
     - 0.514 / 4.09
     - 0.443 / 3.63
   * - fast skew / insertion (ns)
     - 0.356 / 2.08
     - 0.283 / 2.11
     - 0.291 / 1.95
   * - SRAMs clocked after a driver, slow / fast
     - 10 / 11, up to 0.46 ns
     - 2 / 4, up to 0.11 ns
     - 0 / 1, 0.08 ns
   * - delay buffers / hold buffers
     - 87 / not repaired
     - 190 / 1,312
     - 136 / 1,176
   * - slow setup / hold after repair
     - not repaired
     - -0.001 / +0.070
     - +0.009 / +0.019
   * - fast hold after repair
     - not repaired
     - +0.023
     - +0.033

The 200 um tree took 418 s and 1.5 GB. Its database is 4_cts.odb.

Global route
------------

Global routing of that tree, with the capacity of Metal2 cut by 0.65, of
Metal3 by 0.5 and of Metal4 and Metal5 by 0.15, left no overflow:

::

    Metal2          250327        149827           59.85%             0 /  0 /  0
    Metal3          439204        252376           57.46%             0 /  0 /  0
    Total          1942540        785019           40.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 7390072 um

Timing on the routes was much worse than after the tree, at -3.504 ns and
-804.7 ns TNS at the slow corner. The worst nets run between the bands
over the middle tap SRAM pair. Net _132710_ (from a22oi_1 _216817_ at
(1833, 314) to loads at (1717, 559)) is 0.064 pF in the placement estimate
and about 0.3 pF routed, because no layer crosses the spine over an SRAM
and the route goes round through a channel. Global placement puts large
parts of some lanes on the far side of the spine (of the 749 datapath
registers of lane 0, 326 are in the lower band, and of lane 5, 714 are in
the upper band). Repair at global route (397 buffers, 609 resized cells,
49 hold buffers, 252 antenna diodes) brought the slow corner to -0.331 ns
(TNS -6.60) with hold met at both corners, in 28 minutes of which 14 were
repair.

The same detours spoil the clock. With the routed wires the skew reads
1.207 ns at the slow corner and 0.855 ns at the fast corner, because the
trees of the gates whose registers straddle the spine cross it over the
SRAMs (lane 2 datapath: 2.934 to 3.961 ns). The clock stage now splits
such a gate's sinks by band and feeds the far side through a buffer pair
in the nearest channel, so that the estimate follows the route. On the
same placement that tree gave 0.569 ns of skew at the slow corner and
0.382 ns at the fast corner, but a higher insertion delay (4.26 to
4.83 ns), and it has not been routed yet. The better cure is in
placement, which should keep each lane in its own band.

Detailed route
--------------

Detailed routing started from the global route above (the tree without the
split), with filler in place, on seven threads. The first pass took
43 minutes and converged:

::

    [INFO DRT-0199]   Number of violations = 25917.
    [INFO DRT-0199]   Number of violations = 5414.
    [INFO DRT-0199]   Number of violations = 68.
    [INFO DRT-0199]   Number of violations = 0.

Three rounds of antenna repair followed, on 26, 7 and 1 nets, with 39 and
8 diodes and a routing pass of about 10 to 18 minutes each. The stage took
6,448 s and 7.1 GB and ended with no marker and no net over the antenna
ratio. After extraction with the platform's rules (one model for both
corners) the final database gave:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, repaired
     - extracted
   * - slow setup WNS / TNS (ns)
     - +0.009 / 0
     - -0.331 / -6.60
     - -1.776 / -127.12
   * - slow / fast hold WNS (ns)
     - +0.019 / +0.033
     - +0.073 / +0.004
     - +0.054 / +0.030
   * - slow / fast skew (ns)
     - 0.443 / 0.291
     - 1.207 / 0.855
     - 1.092 / 0.686
   * - slow insertion delay (ns)
     - 3.19 to 3.63
     - 2.75 to 3.96
     - 1.94 to 3.03

The GDS holds every cell and all 715,098 vias of the DEF, and nothing on
TopMetal2. The extracted setup miss and the skew both come from the
cross-spine wires, so this database is not a candidate for sign-off.

Frozen outline run
------------------

The first full pass then ran from the frozen RTL (commit 00cc6be) on the
outline of the frozen netlist (245 rows by 7,716 sites), with the eight
scan chains stitched and the split tree of the clock stage, through every
stage to GDS (``make views``, eight threads, build/flow).

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree
     - global route, repaired
     - extracted
   * - slow setup WNS / TNS (ns)
     - -0.896 / -19.63
     - -0.385 / -0.39
     - -0.063 / -1.07
     - -2.911 / -26.93
   * - slow / fast hold WNS (ns)
     - -0.703 / unrepaired
     - -0.034 / -0.018
     - +0.046 / +0.042
     - -0.091 / -0.061
   * - slow / fast skew (ns)
     - ideal
     - 0.564 / 0.387
     - 0.679 / 0.339
     - 0.791 / 0.282
   * - SRAMs clocked after a driver
     - -
     - 7
     - 2
     - 0
   * - utilization
     - 54%
     - -
     - 56%
     - 56%

Global routing left no overflow (Metal2 52.0%, Metal3 59.4%, 7,688,908 um
of wire). Detailed routing converged from 29,199 markers to none in four
passes, three antenna rounds followed (24, 3 and 1 nets), and the stage took
5,437 s and 7.2 GB. The final database has no net over the antenna ratio,
and the GDS holds all 739,169 vias of the DEF and nothing on TopMetal2.

The worst extracted paths are the register port's tap read data, from a
lane's half select to ``u_regs.core_rdata`` across the die:

::

    -2.91 u_lane3.access_upper$_DFF_PN0_ u_regs.core_rdata[5]$_DFFE_PP_
    -1.35 u_lane3.capture[49]$_DFF_PN0_  u_regs.core_rdata[17]$_DFFE_PP_
    -1.28 u_lane0.access_upper$_DFF_PN0_ u_regs.core_rdata[30]$_DFFE_PP_
    -0.25 scan_in[6]                     u_cfg_reset_sync.first_stage$_DFF_PN0_
    -0.09 u_lane2.access_data[25]$_DFF_PN0_ u_lane2.d0_slots[24]$_DFFE_PN0P_

The lane selected the half of its SRAM capture register with a bit that
fans out to 32 multiplexers and sent the result straight across the die in
the same cycle. The next revision holds the selected half in a register of
the lane (``read_held``) one cycle before the register block takes it. All
other misses are within 0.1 ns and are left to repair after routing.
The scan_in miss is a functional-mode bound on a scan data path that
scan_en holds unused.

Sign-off
--------

``signoff run signoff/xic.toml`` on this database passed lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, corners, clocks,
constrained, exceptions, drc, lvs and goals. It failed:

::

    FAIL  slack   setup/func/slow_1p08V_125C: -3.8715 ns, u_lane3.access_upper to u_regs.core_rdata[5]; 384 of 18070 endpoints miss
                  hold/func/slow_1p08V_125C: -0.20012 ns, u_lane2.access_data[25] to u_lane2.d0_slots[24]/SCD; 79 endpoints miss
    FAIL  electrical  137 slew, 81 capacitance and 1 fanout pins over (clkbuf_0_clk_cfg/X drives 16)
    FAIL  parasitics  1 of 94919 loaded nets have no or partial parasitics: _102484_
    FAIL  sdc     scan_in and scan_out have no [[timing.port]] budget

The hold misses are scan data paths, which got hold repair only at global
route. The scan port budgets were added afterwards, and the early sign-off
of the placed database then passed sdc. DRC passed after 8,977 s (the SRAMs
are the kit's black boxes and density was not checked), and LVS passed.
The faults check had not finished when this record was written.

The project's own checks on the same database: the scan shift passed on
all eight chains (1,061 or 1,062 flip-flops, 150 s), TopMetal2, outline,
utilization (56.3%) and the floorplan check passed, and the four-state
simulation passed on the RTL and the netlist. The skew, SRAM clock order
and slot cycle scripts stopped, because sign-off's SPEF leaves net
_102484_ without parasitics.

Not checked
-----------

The SRAM lead is balanced at the slow corner only, and the lane placement
across the spine (see Global route above) is not yet cured.
