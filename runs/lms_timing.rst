LMS and tap port timing
=======================

The LMS unit serves one lane per cycle in three stages: a fetch of the
decisions and step shift, the multiply of E conj(D), and the rounding by the
step shift into the lane's increment register. For words 5 to 7 the lanes are
fetched from cycle -1 and use their increments in cycle 7, so the lane served
last has no spare cycle. After run measured outline 3 the rounding cycle
missed the trial target of -0.38 ns at the slow corner, and so did one path
of the tap port:

::

    slow: setup WNS -0.941 ns TNS -32.73 ns, hold WNS -0.701 ns TNS -289.52 ns
      -0.941  u_lms.held_bias[2]$_DFF_PN0_/Q          u_lms.g_lane[4].lane_delta[36]$_DFFE_PN0P_/D   30
      -0.768  u_lms.held_bias[2]$_DFF_PN0_/Q          u_lms.g_lane[3].lane_delta[36]$_DFFE_PN0P_/D   30
      -0.435  u_lane2.final_decision[8]$_DFFE_PN0P_/Q u_lane2.sram_data[11]$_DFFE_PN0P_/D            18

Cause
-----

The rounding logic takes 5.3 ns (two carry-save levels with the bias, the
18-bit add and the shift) and ends in a single net that reaches the increment
registers of all six lanes, which the placer spreads along the die:

::

     2    0.10    1.53    1.25    6.52 ^ _278800_/Y (sg13g2_o21ai_1)
     4    0.30    0.16    0.55    7.08 ^ place37749/X (sg13g2_buf_8)
     1    0.00    0.07    0.82    7.90 ^ _280622_/X (sg13g2_mux2_1)

Lane 3, beside the engine, missed by 0.77 ns too, because every lane paid for
the whole net. The tap port path started at the joined bit of the final
decision, which drives the crossbar (0.28 pF, 1.29 ns), and went through the
lane's clock enable and slot start into the 64-bit select of ``sram_data``.
The same select also carried ``read_start`` from the alignment control
(-0.05 ns in that run).

The first run of the fix (run 1 below) moved the misses to three further
paths that the changed placement exposed. Synthesis shares the decode of
``update_word`` between the six lanes, so one gate drove a die-wide net into
the lanes' ``lms_word`` selects (-0.59 ns). The multiply cycle selected the
lane's error from registers across the die (-0.29 ns). In run 2, the slot
cycle 5 register gained the 64 loads of the new ``sram_data`` select, which
slowed the B accumulator (-0.36 ns), and the LMS write decode reached
``sram_address`` from ``update_word`` (-0.54 ns).

Fix
---

In xic_lms.v:

* The lanes are served in the order 0, 1, 2, 4, 5, 3. Lane 3 is served last
  and takes the rounded increment straight. The other five take it one cycle
  later through ``carried_delta``, which leaves the rounding net with two
  local loads and gives the long wire a cycle of its own. The first and last
  load times stay within those of the old order (cycles 2 to 6 for words 5
  to 7, 6 to 10 for the others), so every lane still meets its own schedule.
* The 18-bit rounding add is written as a Kogge-Stone carry tree.
* The tap lookup of the next slot's word is registered in cycle 8, after the
  last fetch, instead of being decoded from ``update_word`` in the fetch.
* The lane's error and history are picked in the fetch. The fetch at
  ``sym_valid`` takes lane 0's error straight in the multiply, because lane 0
  loads E(n) in that cycle.

In xic_lane.v:

* The clock enable uses ``own_joined``, which outside a slot equals the
  joined bits of both decision registers, instead of those crossbar
  registers.
* ``sram_data`` is loaded in every cycle and selected by registered copies of
  slot cycles 5 and 7 on the tap clock, because it matters only under
  ``sram_write``.
* The LMS write cycles and word, and the three ``lms_word`` sources, are
  decoded from ``update_word`` one cycle early into registers. At cycle 12
  the select for cycle 0 is formed from the word that ``update_word`` is
  about to take.

No timing exception was added. The bench passes all eleven runs. It fails on
lane 3 from symbol 7 when lane 3 takes its increment through
``carried_delta``, on lane 0 from symbol 8 without the error bypass, and on
lane 0 from symbol 3 when the cycle 0 select ignores the coming word.

Results
-------

Every run is ``make place`` with four threads, at the slow corner with ideal
clocks. Logic cells are the synthesized cells less buffers, and flip-flops
are counted by the scan stage.

.. list-table::
   :header-rows: 1

   * - figure
     - measured outline 3
     - run 1
     - run 2
     - run 3
   * - setup WNS (ns)
     - -0.941
     - -1.146
     - -0.543
     - -0.542
   * - setup TNS (ns)
     - -32.73
     - -91.81
     - -8.16
     - -0.90
   * - hold WNS (ns)
     - -0.701
     - -0.745
     - -0.746
     - -0.740
   * - cycle 6 / cycle 7 slack (ns)
     - 3.981 / 3.125
     - 3.851 / 2.840
     - 3.847 / 3.493
     - 3.247 / 3.386
   * - logic cells
     - 76,225
     - 76,534
     - 76,611
     - 76,633
   * - flip-flops
     - 8,319
     - 8,392
     - 8,447
     - 8,495
   * - placed utilization
     - 57.4%
     - 57.2%
     - 57.2%
     - 57.2%

Run 1 had the order and the carried register only. Its worst path came from
the start decision of the alignment control, ``u_align3.state[4]`` to
``u_align_ctrl.read_frame[0]`` (-1.146 ns), through a ``sg13g2_nand4_1`` that
drove 0.14 pF in 2.30 ns. That logic did not change, and the path was at
+0.344 ns or better in measured outline 3 and did not appear among the worst
twenty in runs 2 and 3.

Open
----

Run 3 misses the trial target by 0.16 ns. Its worst path is in the register
block, which this change did not touch:

::

      -0.542  u_regs.address[5]$_DFFE_PN0P_/Q  u_regs.core_rdata[18]$_DFFE_PP_/D  10

The read data select there gathers status from across the die, and two weak
gates drive long nets (``sg13g2_nand3_1`` 1.45 ns, ``sg13g2_a221oi_1``
1.64 ns). The worst paths inside the lanes and the LMS are within 0.1 ns:

::

      -0.100  u_lane0.d_slots[17]$_DFFE_PN0P_/Q  u_lane0.product_sum_q[16]$_DFF_PN0_/D   27
      -0.083  u_lane1.use_stored$_DFF_PN0_/Q     u_lane1.sram_data[6]$_DFF_PN0_/D        38
      -0.016  u_lane3.in_cycle[5]$_DFF_PN0_/Q    u_lane3.sum_b_i[25]$_DFFE_PN0P_/D       32

The second runs through the tap update adder, which the area script of the
synthesis maps about 3.4 ns deep. A faster adder form in all 24 instances
would add about 1,300 cells, so it was not made. Several of these misses
come from weak gates on long nets that the placement stage does not resize,
so they move from run to run.

The function checks (``signoff run signoff/xic.toml --only
lock,design,bench,mutants``) pass with 29 of 30 and 18 of 20 mutants
caught. The survivors xic_align.v:275 and xic_align.v:94 are the known ones.
The new survivor removes the reset of ``u_lms.early``. It cannot show at the
ports, because only the first slot after a core reset reads the reset value,
and no lane has an update pending then.

Not checked here: hold, which the placement stage does not repair; the clock
tree and routing; the fast corner beyond the summary line (+3.552 ns setup).
