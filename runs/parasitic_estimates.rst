Parasitic estimates against extraction
======================================

The second full pass lost timing at every step after placement. Setup went
from -0.163 ns after the tree to -0.499 ns on global routes and -0.946 ns
on the extracted routes, and sign-off read -3.03 ns after the repair after
routing. This record compares the flow's parasitic estimates with the
extraction of that pass (RTL 67be7dc, flow 38a3361), on the same routed
database, and gives the scales that the flow has used since.

Capacitance and resistance by net
---------------------------------

The estimates were written as SPEF (``estimate_parasitics -placement`` and
``-global_routing`` with ``-spef_file``) on 5_3_repair.odb and compared net
by net with the flow's extraction of the same database. The ratios are
extracted over estimated, summed over each bin of estimated capacitance.

.. list-table::
   :header-rows: 1

   * - estimated capacitance
     - nets
     - placement C
     - placement R
     - global route C
     - global route R
   * - 2 to 5 fF
     - 18,043 / 42,105
     - 0.98
     - 2.64
     - 0.47
     - 1.57
   * - 10 to 20 fF
     - 6,973 / 6,676
     - 1.02
     - 1.67
     - 0.91
     - 1.35
   * - 20 to 50 fF
     - 6,963 / 9,643
     - 1.08
     - 1.14
     - 1.02
     - 1.27
   * - 50 to 100 fF
     - 1,936 / 1,785
     - 1.13
     - 0.65
     - 1.34
     - 1.09
   * - 100 to 200 fF
     - 948 / 844
     - 1.21
     - 0.51
     - 1.51
     - 0.98
   * - over 200 fF
     - 598 / 374
     - 1.31
     - 0.49
     - 1.49
     - 0.95

The long nets, which carry the critical paths across the outline, hold
1.3 to 1.5 times the estimated capacitance. The platform's values were
fitted on small designs, and the coupling of a dense routed block is not in
them. Sign-off extracts the same wires and writes the slow corner's SPEF
with a capacitance unit of 1.12 pF and the fast corner's with 0.88 pF, so
the slow corner carries 12% more again. The flow read one unscaled SPEF at
both corners.

Worst slack by estimate
-----------------------

The scales were chosen on the routed database 5_2_route.odb of that pass,
so that the slow-corner setup of the estimate meets that of the extraction
at sign-off's scale. Slack is in ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - parasitics
     - slow-corner scale
     - setup WNS
     - recovery WNS
   * - extraction, as the flow read it
     - 1.00
     - -0.95
     - -0.26
   * - extraction, at sign-off's scale
     - C x 1.12
     - -1.51
     - -0.77
   * - global-route estimate, platform values
     - 1.00
     - -0.50
     - +0.98
   * - global-route estimate
     - C x 1.68
     - -2.55
     - -0.98
   * - global-route estimate, as the flow now sets it
     - C x 1.35
     - -1.54
     - -0.03
   * - placement estimate
     - C x 1.46, R x 0.5
     - -1.85
     - -1.15
   * - placement estimate, as the flow now sets it
     - C x 1.30, R x 0.5
     - -1.19
     - -0.56

The full calibration of 1.68 on global routes overshoots, because it also
scales the short nets, which the global router already overestimates. At
1.35 the setup of the two agrees within 0.03 ns. The placement estimate
knows no detours, so it stays 0.3 ns more hopeful than the routes. The
recovery path runs on the core reset net, whose routed detours neither
estimate sees. The fast corner takes only sign-off's 0.88, so that short
hold paths are not made slower than they are (global route -0.18 ns against
-0.08 ns extracted at the fast corner).

Repair after routing
--------------------

The second pass's repair after routing read the SPEF without any estimate,
so each net that it made had no parasitics (``[WARNING EST-0027] no
estimated parasitics. Using wire load models``), and it left a
``sg13g2_buf_1`` on 0.53 pF. In a trial on 5_2_route.odb, the nets were
first estimated on their global routes, the SPEF was read over them, and
``repair_design`` ran with a 0.8 ns slew limit and unscaled estimates. It
fixed 2,260 slew violations with 1,054 buffers and 1,526 resized cells, and
the resizer's own view went from -0.95 to -0.34 ns of setup and from -0.26
to +1.47 ns of recovery. Only the 67 dummy clock loads were left without
parasitics.

Changes to the flow
-------------------

* ``flow/common.tcl`` scales the platform's values per corner (slow: layers
  C x 1.35, placement C x 1.3 and R x 0.5, clock C x 1.12; fast: C x 0.88)
  and reads every extracted SPEF per corner at sign-off's scale.
* Placement, global routing and the repair after routing repair slew to
  1.0 ns. The kit's limit of 2.5 ns stays the one that sign-off and the
  final reports use.
* The repair after routing estimates every net on its global route before
  it reads the extraction, so that the nets it makes have parasitics.
* The hand-off SPEF of each corner carries the same capacitance scale.

These settings run first in the third full pass. Whether they hold at
sign-off is recorded with that pass.
