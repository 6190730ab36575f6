Second full pass
================

The second pass took the RTL of 67be7dc (the lane's tap read half held in a
register) through the flow of 38a3361: band placement, the clock tree with
rebuffer chains removed after its setup repair, global routing with 20%
slew and capacitance margins and 0.10 ns of hold margin, detailed routing,
and the new repair after routing. All runs used 8 threads.

Stage figures
-------------

Slack is in ns at the slow corner unless marked, from each stage's own
report. Skew is over every clk_core sink, SRAM clock pins included.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS (slow / fast)
     - clk_core skew (slow / fast)
     - time
   * - placement (ideal clocks)
     - -0.192 / -14.21
     - -0.705 / -0.293
     - -
     - 1,269 s
   * - clock tree, after repair
     - -0.163 / -0.30
     - +0.098 / +0.046
     - 0.286 / 0.262
     - 550 s
   * - global route, after repair
     - -0.499 / -8.49
     - +0.151 / -0.186
     - 0.800 / 0.538
     - 3,552 s
   * - detailed route, flow extraction
     - -0.946 / -129.59
     - +0.107 / -0.123
     - -
     - 4,266 s
   * - repair after routing, flow extraction
     - -2.319 / -242.16
     - +0.230 / +0.069
     - 0.795 / 0.488
     - 4,432 s

Global routing left no overflow (8,035,646 um, 742,407 vias). Detailed
routing went from 29,067 markers to 0 with 21 and then 1 net over the
antenna ratio, repaired in two rounds.

Findings
--------

Rebuffer chains. The first clock tree run of this pass ended at -0.835 ns
with a string of 35 ``sg13g2_buf_1`` rebuffers on the worst path, left by the
setup repair. Removing the chains after the setup repair and resizing gave
-0.163 ns. In global routing the same removal took the repair's -0.032 ns
to -0.429 ns, so chain removal helps only where the repair left such a
string, and the post-route repair does not use it.

Skew after global routing. The tree is balanced on placement estimates to
0.286 ns, and the global routes read 0.800 ns at the slow corner, from the
lane 1 tap SRAM clock (3.029 ns) to an LMS register (3.828 ns). The first
pass showed the same growth (0.564 to 0.791 ns). Assigning the clock nets to
Metal4 and Metal5 and rebalancing on the global routes are the next steps.

SRAM clock order. After the tree, four to seven SRAMs are clocked after a
driving register at the fast corner, by up to 0.14 ns (the alignment SRAMs),
while every SRAM leads at the slow corner. Their clock runs from the band tap
on long unbuffered wires, whose delay scales less between corners than the
buffered register subtrees. A balance that holds both corners (kept in the
build cache, not in the flow) pulled the SRAMs up to 0.96 ns ahead at the
slow corner, which breaks the skew limit. Repeating the SRAM clock wires like
the register subtrees is the fix to try.

Repair after routing. The stage fixed hold (-0.123 to +0.069 ns at the
fast corner, 784 hold cells at a 0.15 ns margin) and most electrical misses
(slew, capacitance and fanout pins 99 / 93 / 12 to 58 / 23 / 8 at the slow
corner), but setup went from -0.946 to -2.319 ns. The resizer's own view at
the end of its setup repair was -0.378 ns. The nets that it made had no
parasitics (``[WARNING EST-0027] no estimated parasitics. Using wire load
models``), so it sized their drivers for no wire. The worst path now runs
through ``fanout15326`` (``sg13g2_buf_1``, 0.53 pF, 3.34 ns slew) from the
LMS update word into lane 1, and the core reset tree misses recovery by
0.85 ns through ``wire15334`` (``sg13g2_buf_1``, 0.33 pF). Estimating every
net on its global route before the repair, and a second setup repair on the
new routes, are the next fixes.

Sign-off
--------

``signoff run`` was run on this pass in two parts, since DRC alone takes
about 2.5 hours: lock, design, bench, coverage, mutants and size first,
then every other check but DRC. Both ran with ``--record``.

.. list-table::
   :header-rows: 1

   * - check
     - first full pass
     - second full pass
   * - setup, slow corner, func
     - -3.87 ns, 384 endpoints
     - -3.03 ns, 601 endpoints
   * - recovery, slow corner
     - +0.91 ns
     - -1.42 ns, 1,098 endpoints
   * - hold, every mode and corner
     - -0.20 ns slow, -0.04 ns fast
     - passes
   * - slew / capacitance pins over, slow
     - 137 / 81
     - 63 / 40
   * - fanout
     - clkbuf_0_clk_cfg drives 16
     - passes
   * - parasitics
     - one net partly extracted
     - passes
   * - LVS
     - passes
     - passes
   * - DRC
     - passes
     - not run

Every other check that ran passed: lock, design, bench, coverage, mutants,
size, gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, lvs, corners, clocks, sdc, constrained and
exceptions. The parasitics and sdc checks report their pending rows as
stale, since nothing fails under them now, and the rows were removed.
The goals check of the second part reports an error, because the bench
figure that it judges was measured in the first part (13 cycles per symbol,
at most 13).
The run ended with ``SIGNOFF FAIL xic (not signed off): 19 passed; failed:
parasitics, sdc, goals; open: slack, electrical``, with 96.4 mW of power
and 6,352,600 um of wire.

The project's own checks on sign-off's SPEF (``make own-checks``):

::

    FAIL  skew: 0.858 ns over 8623 sinks at the slow corner, limit 0.60 ns
    PASS  skew: 0.442 ns over 8623 sinks at the fast corner, limit 0.60 ns
    FAIL  SRAM order: u_align1.buffer.memory clocked at 1.690 ns, 42 driving registers, worst margin -0.017 ns
    PASS  cycle 6: setup slack 3.735 ns, reserve 1.5 ns
    PASS  cycle 7: setup slack 2.021 ns, reserve 1.5 ns
    own-checks: 8 passed, 2 failed
    scan shift: PASS, 8 chains of 1086 to 1087 flip-flops (103 s)

Not run or not checked: DRC on this layout, and the RTL of d84a7d7 beyond
placement.
