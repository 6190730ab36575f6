Band placement
==============

The placement stage now holds every unit to its band during global
placement and repairs timing after the regions are removed. It is the
form that the band regions trials pointed to (see Band regions), built into
``flow/place.tcl`` and ``flow/regions.tcl`` and run through ``make place``
on the RTL of 67be7dc, which holds the lane's tap read half in a register.

The stage runs in this order:

#. The regions of ``flow/regions.tcl`` are made (lane 2p above and lane
   2p+1 below the spine in tile p, the alignment units above and the LMS
   unit below the centre), and the channel blockages are lifted.
#. Global placement runs wirelength-driven, and every register is checked
   against its band.
#. The blockages go back, the regions are removed, the scan chains are
   stitched and ``check_setup`` must be clean.
#. ``repair_design``, then ``repair_timing -setup``.
#. Every ``sg13g2_buf_1`` rebuffer that drives or is driven by another one
   is removed (134 here), and ``repair_timing -setup -skip_buffering``
   resizes what that costs.
#. Detailed placement, the band report again, the supply check and the
   reports.

Result
------

From the stage log and ``reports/3_place_slow.rpt``::

   global placement: 0 registers outside their own band
   rebuffer chains: 134 buffers removed
   detailed placement: 0 registers outside their own band
   slow: setup WNS -0.192 ns TNS -14.21 ns, hold WNS -0.705 ns TNS -297.45 ns
   fast: setup WNS 3.242 ns TNS 0.00 ns, hold WNS -0.293 ns TNS -127.14 ns
   Design area 1859174 um^2 54% utilization.
   slot cycle 6 slack 3.756 ns, slot cycle 7 slack 2.633 ns at the slow corner

.. list-table::
   :header-rows: 1

   * - figure
     - frozen outline
     - band placement
   * - slow setup WNS / TNS (ns)
     - -0.896 / -19.63
     - -0.192 / -14.21
   * - slow hold WNS (ns), ideal clocks
     - -0.703
     - -0.705
   * - registers outside their band
     - 10 to 25% of some lanes
     - none
   * - slot cycle 6 / 7 slack (ns)
     - 4.14 / 2.96
     - 3.756 / 2.633
   * - utilization
     - 54%
     - 54%
   * - stage time, 8 threads
     - 473 s
     - 1,265 s

The placed slow-corner slack is inside the trial target of -0.38 ns (5% of
the 7.52 ns period). The worst paths are now inside a unit: the
alignment control's read start into the symbol counter of the register
block, the alignment frame compare into its stored word, and each lane's
``use_stored`` select into ``sram_data`` (22 to 50 levels of logic). The
resizer's own view after the sizing pass was 0.000 ns, and legalization
took the last 0.19 ns.

The hold figure is with ideal clocks and is repaired after the clock tree.
The regions follow the cell area that each unit's labelled cells take, so
the lower band's tiles are 46.4% full and the upper band's 52.4%.

Lead 256 placement
------------------

The same stage on the RTL of d84a7d7, which joins a link from lag on its
tag 0 (design review R3), gave -0.317 ns (TNS -13.66 ns, 54%, no register
outside its band, slot cycles 6 and 7 at 3.956 and 2.804 ns). The CI dry run
of that commit gave the same figures. Its worst path runs from the LMS
unit's update word register to lane 5's ``flag_old`` (15 levels across the
lower band), and the alignment paths that the change touches are at
-0.158 ns.

Not checked here
----------------

The band report counts registers only. Combinational cells have no unit
name in the flat netlist, so their tile is not checked after the regions
are removed.
