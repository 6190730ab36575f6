make signoff on 38bf2e2
=======================

``make signoff SIGNOFF_RECORD=1`` was started at 07:11 on 3204579 from an
empty build folder on a newly set-up machine, both revisions side by side
at 7 threads each (XIC_THREADS = 7, SIGNOFF_CORES = 8). The ECO rounds
after the repair (flow/eco.tcl, flow/repair_common.tcl) were written
while it ran and committed up to 38bf2e2 before either revision reached
its repair after routing, which reads its scripts when it starts. The
commits in between change no input of the stages before that repair, and
those stages repeat make signoff on 0897594 to the last figure, as a
rebuild at the same thread count should. Every stage of this run
therefore ran the files of 38bf2e2. The RTL is that of 0e708b2, as in
make signoff on 0897594. Figures are from the stage logs. Scratch tests
of the ECO script ran beside it at one to four threads (below).

The base's repair after routing ended at 12:45 where make signoff on
0897594 ended, and its first ECO round began: it read the misses and
made its edits (below), and was routing them when the run was stopped at
the end of the working session. The final revision was in its repair
after routing, which it began at 12:24 after a detailed route of
13,447 s. No views were written, the sign-off command did not run,
``make signoff`` gave no summary line or verdict, and runs/signoff.csv
was not written.

Stage times
-----------

Both levels at 7 threads, side by side, with the scratch tests beside
them.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final revision
   * - synthesis
     - 217 s
     - 253 s
   * - floorplan, scan, macros, pins, grid, blockages
     - 34 s
     - 42 s (the frozen floorplan read from the base's)
   * - placement
     - 1,185 s
     - 1,483 s
   * - clock tree
     - 842 s
     - 1,214 s
   * - global route with balance, repair and antenna diodes
     - 2,034 s
     - 1,906 s
   * - detailed route with its antenna rounds
     - 9,636 s (rounds of 72 and 2 nets; 8,157 s in make signoff on
       0897594)
     - 13,447 s (rounds of 82 and 1 nets; 11,119 s in make signoff on 0897594)
   * - repair after routing with its antenna rounds
     - not ended (from 11:04; its route reached 0 violations at 12:07, and its antenna round of 9 nets was still routing at 41 violations at 12:40)
     - not ended (from 12:24)
   * - ECO rounds
     - not reached
     - not reached

Flow figures
------------

Setup and hold at the slow corner unless named, on the stage's own
parasitics. Up to the detailed route both revisions read what they read
in make signoff on 0897594, figure for figure: the base -0.622 ns placed
(TNS -32.34 ns), -0.653 ns after the tree with skew 0.403 ns slow and
0.171 ns fast, -1.349 ns after the global route's repair, and -0.331 ns
(TNS -3.48 ns) on the flow's extraction of the detailed route; the final
revision -0.523 ns placed, -0.199 ns after the tree with skew 0.543 ns
slow, and -1.204 ns after the global route's repair.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final revision
   * - detailed route
     - 0 violations after antenna rounds of 72 and 2 nets; the flow's
       extraction before the repair read -0.331 ns (TNS -3.48 ns), hold
       +0.199 ns slow and +0.046 ns fast, 0 pins over the slew and
       capacitance limits and 21 over the fanout limit
     - 0 violations after antenna rounds of 82 and 1 nets; the flow's
       extraction before the repair read -0.398 ns (TNS -2.45 ns), hold
       +0.116 ns slow and -0.016 ns fast, 1 pin over the slew limit and
       22 over the fanout limit, clk_core 171.4 ps at slow (17 tree pins
       over 150 ps) and clk_cfg 266.8 ps (5 over)
   * - repair after routing
     - 137 cells added, 256 resized, 1,136 nets changed, 7 double-width
       clock nets routed afresh; 0 violations after an antenna round of 9
       nets; on its extraction -0.344 ns (TNS -2.55 ns), hold +0.162 ns
       slow and +0.007 ns fast with the test pins free, 0 pins over the
       slew, capacitance and fanout limits, clk_core 166.1 ps at slow (4
       tree pins over 150 ps)
     - not ended
   * - first ECO round, its list and edits
     - 28 setup endpoints under +0.02 ns and 4 hold endpoints under
       +0.02 ns; 36 drivers strengthened (30 get a sg13g2_buf_8 beside
       them, 6 a larger size) and 4 delay cells; 2 setup endpoints left
       with no driver slower than the rules (u_lane5.sum_b_q[25] at
       -0.073 ns, u_lane5.sum_b_q[19] at -0.002 ns); 0 router
       violations, and the fresh check found 5 markers (Min Width and
       Metal Spacing on Metal2) and no short; 82 nets changed, routing
       when the run was stopped
     - not reached

The base's repair made the same changes as in make signoff on 0897594
(137 added, 256 resized) and ended on the same figures, so the move of
its procedures into flow/repair_common.tcl left it as it was. The worst
endpoint, u_lane2.sram_data[1], was listed by its last gate, the
sg13g2_a21oi_2 _173015_ with a 0.825 ns edge, which got a sg13g2_buf_8
beside it. The round listed no capture register. A scratch report of
the repair's database with ideal clocks starts that endpoint's worst path
at u_lane2.capture[2], which the repair had made a sg13g2_sdfrbpq_2 and
which drives 0.141 pF with a 0.462 ns edge, over the round's 0.30 ns;
the round passed it over because its output net is of type CLOCK (see
Clock-typed data nets).

Clock-typed data nets
---------------------

A read of the repair's database (5_3_repair.odb before the ECO round) at
the end of the session shows u_lane2.capture[2], [12], [20] and [21] with
their Q, D and scan data nets of signal type CLOCK. The flow's
xic_mark_clock_nets (flow/common.tcl) marks the output nets of every
instance that has a clock tree pin, and xic_clock_tree_pins returns the
sinks' clock pins as well as the tree cells', so each register's and
SRAM's output net is marked a clock net, where only the outputs of tree
buffers, inverters and clock gates were meant. The ECO rounds leave a
driver of a clock net alone, which is why no capture register was
listed. The same marking takes the clock wire values in the estimates and
the clock layers (Metal4 and Metal5) in the global routes of those nets,
and the resizer does not repair clock nets, which fits the repairs
leaving the capture registers' 0.86 ns edges on 0.14 pF (make signoff on
0897594) and the final revision's A_WEN pin behind the register
u_lane4.sram_write at 0.67 ns. This was read, not yet run: marking only
the outputs of tree cells changes every stage from the clock tree on. The summary line
of this round printed 8 hold endpoints for the 4 that it delayed, since
it counted name and slack apiece (a44d9d7 counts them once).

Scratch tests of the ECO script
-------------------------------

Before either revision reached its repair, copies of flow/eco.tcl that
read an earlier database with placement estimates, and a copy of the
repair's round loop with a stub in place of the script, ran beside the
run:

* on the base's 3_place.odb, the check round listed the misses and the
  drivers of the pre-tree database (358 s at one thread);
* on the base's 5_1_grt.odb, an edit round with the detailed route
  replaced by a stub found 15 setup endpoints under +0.02 ns and 7
  drivers with an edge over 0.30 ns on their worst paths (sg13g2_nand3_1
  and sg13g2_o21ai_1 cells, which have no larger size), put a
  sg13g2_buf_8 beside each, legalized them with every other cell locked
  (at most 12.2 um), and reopened their nets in the incremental global
  route; the trunk check passed after it. drt::check_drc on that
  database took about 7 minutes at 4 threads, and its report escapes the
  brackets of bus bits, which the script now reads unescaped;
* the round loop, with a stub that stops, restored the database and the
  extraction of the round before, and ended.

On the final revision's global routes the slow A_WEN pin of u_lane4's tap
SRAM is driven by the register u_lane4.sram_write (sg13g2_sdfrbpq_1) over
a 269 um net to four loads, and the capacitance miss that a make signoff
on 3204579 from a clean checkout on another machine reported,
fanout17611 at 311.4 fF against 300 fF, is a buffer that the repair after
routing made (it is not in 5_1_grt.odb); the kit gives sg13g2_buf_1 a
limit of 0.3 pF and sg13g2_buf_2 0.6 pF. Both are drivers that the ECO
rounds strengthen.

Next
----

* Both revisions' repairs after routing with the ECO rounds, then the
  views, the sign-off command, the scan shift and the own checks, with
  SIGNOFF_RECORD=1 so that runs/signoff.csv takes the current RTL's
  figures of both revisions. The build folder of this run holds both
  revisions' stages through the detailed route, stamped; where a later
  session has it back, make signoff starts at the two repairs. From an
  empty build folder the final revision alone takes longer than a working
  session (detailed route 13,447 s here).
* Mark only the outputs of clock tree cells as clock nets
  (xic_mark_clock_nets), and lay both revisions out again from the clock
  tree on; the ECO rounds then reach register drivers too.
* Whether the ECO rounds clear the base's setup endpoints and the final
  revision's setup, slew, capacitance and short is unmeasured: the base's
  first round had not ended its route, and the final revision had not
  reached its rounds.
