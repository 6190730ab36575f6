Own checks on bad inputs
========================

Each of the project's own checks was run once on a damaged copy of its
input, to see it fail, before it was run on the first full pass. The
clock-tree database of the first route (build folder of that run, estimated
parasitics) served as the clean input of the timing checks, a GDS streamed
from its DEF for the TopMetal2 check, and the synthesized netlist for the
four-state simulation. Each case is also a ``[[fault]]`` entry of
signoff/xic.toml, which the sign-off command's faults check repeats. That
check had not reported for the first full pass when this record was written.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - output
   * - clock skew
     - 12 delay cells ahead of ``u_lane2.u_taps.u_sram`` A_CLK
       (tests/faults/delay_pins.tcl)
     - ``FAIL  skew: 3.411 ns over 8249 sinks at the fast corner``
   * - SRAM clock order
     - the same database
     - ``FAIL  SRAM order: u_lane2.u_taps.u_sram ... worst margin -3.262 ns``
   * - slot cycles
     - delay cells before a first_decision and a d1_slots D pin
     - ``FAIL  cycle 6: setup slack -2.874 ns`` and ``FAIL  cycle 7: setup
       slack -2.101 ns``
   * - outline
     - die stretched by 20 um (tests/faults/stretch_die.tcl)
     - ``FAIL  die  3672.48 by 953.66 um, outline 3672.48 by 933.66 um``
   * - floorplan on the final database
     - an alignment SRAM moved down (tests/faults/move_macro.tcl)
     - ``FAIL  macro_band  u_align0.buffer.memory R0, top at 902.32`` and
       ``FAIL  keep_out``
   * - TopMetal2
     - two wide TopMetal2 lines added (tests/faults/add_top_metal2.py)
     - ``FAIL  2 shapes on TopMetal2 and TopVia2`` and ``FAIL  TM2.bR gap``
   * - four-state simulation, RTL
     - cfg_ack without its reset (tests/faults/xcheck_ack_reset.patch)
     - ``xcheck: FAIL cfg_ack unknown at 223.3 ns``
   * - four-state simulation, netlist
     - ``u_regs.step_shift`` without reset in the netlist
       (tests/faults/unreset_registers.py)
     - ``read c2 gave 00xxxxxx``, ``FAIL read data unknown``
   * - scan shift
     - scan data nets of the tenth flip-flops of chains 2 and 6 swapped
       (tests/faults/scan_swap.tcl)
     - ``scan shift: chain 2 does not trace from scan_out[2] to scan_in[2]``
       and ``scan shift: FAIL, 2 chains differ from the list``
   * - trunk route (added later, trunk route run on 99ff8b7)
     - a scratch copy of the base's 4_cts.odb with the trunk nets drawn:
       a 20 um Metal4 leg appended off the row, then the wire removed
       (scripts/trunk_bad_inputs.tcl, which damages its own copies)
     - ``trunk net clock_trunk_0_net14675 has a shape at y 476.965 to
       497.165 um, off its row`` and ``... has no wire``; the undamaged
       copy passes (3 of 3 cases as expected)
   * - trunk route, Metal5 spacing (added on a353cb7)
     - a scratch copy of the base's 4_cts.odb of a353cb7 with the trunk
       nets drawn by the new trunk_route.tcl, and a 10 um Metal5 piece
       added to the arms' net on the centre net's track
       (scripts/trunk_bad_inputs.tcl)
     - ``trunk nets clock_centre_net15086 and clock_trunk_0_net15084 meet
       on Metal5 at x 1848.450 um, y 496.760 um``; the undamaged copy
       passes (4 of 4 cases as expected). On the routed base of a353cb7,
       drawn by the earlier script, the undamaged case fails with the
       same message at x 1251.070 um (3 of 4 cases as expected)

Two checks also failed on real inputs of the first full pass. The floorplan
check first traced the chain through the lockup latch as open (``scan_in[6]
82 to open``), and now follows the latch. The four-state simulation of the
RTL failed to elaborate in Icarus on a wire used before its declaration in
xic_lms.v, which the RTL now declares first. The skew, SRAM clock order and
slot cycle scripts stop on the first full pass, because sign-off's SPEF
leaves one net without parasitics, which the scripts treat as a failure.
