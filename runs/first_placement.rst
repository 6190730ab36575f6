First placements
================

The first placements used the outline of the first estimate (core 3,240 by
808.9 um) with scan flip-flops in and chains stitched by execute_dft_plan.

The first, not timing-driven, gave -11.2 ns at the slow corner. The worst
paths ran from the LMS word select ``u_lms.update_word`` into the lanes'
``lms_word`` and ``sram_data`` registers through 32 to 48 levels. The LMS and
lane RTL were then pipelined so that the word select and the increments are
registered before they fan out.

With timing-driven global placement the next run gave:

::

    slow: setup WNS -1.375 ns TNS -474.94 ns, hold WNS -0.639 ns TNS -234.11 ns
    fast: setup WNS -0.601 ns TNS -2.16 ns, hold WNS -0.264 ns TNS -99.35 ns
    [INFO GPL-0019] Utilization:                    65.931 %

Two causes were read from the paths. The worst endpoints were scan data pins
of clk_cfg flip-flops fed from clk_core flip-flops, because the stitcher mixed
the clocks in one chain without a lockup latch. The worst functional paths
were ``u_lane5.cycle[2]`` to ``u_lane5.product_sum_q[7]`` (-1.25 ns, 30
levels) and ``u_lms.held_b_re[21]`` to ``lane_delta`` (-1.23 ns, 41 levels).
The utilization was 70.6%, because the netlist is twice the estimate.

A global-route estimate on an earlier placement of this outline gave a total
overflow of 109 at 55% usage, around x = 1,455 to 1,505 um in the upper band.

Hold was not repaired in these runs.
