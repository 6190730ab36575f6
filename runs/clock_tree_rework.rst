Clock tree rework
=================

The clock tree stage was rebuilt and run again on the placed database of the
third full pass, so that the tree could be judged without placing again. All
runs used 4 threads and the placement estimates scaled as in the run record
Parasitic estimates. Figures are at the clock tree stage after its repair
unless marked.

Cause
-----

In the third pass clk_core had 3.66 to 4.22 ns of insertion delay at the slow
corner on the routed extraction, and its skew was 0.897 ns there against the
0.6 ns limit. Three things made the tree long. The platform estimates every
clock wire at 2.49 ohm/um, which is Metal2, so the tree builder put a buffer
every 200 um and the trunk alone took 0.96 ns. The half-band register
subtrees were two levels deeper than the trees behind the lane clock gates,
and the balance made up the difference with 143 delay buffers, five or six of
them ahead of some gates. The twelve SRAM clock pins hung, up to seven on a
buffer, on unbuffered wires, so their arrival scaled less with corner than
that of the registers that drive them. Sign-off also found 10 clock pins of
clk_cfg over 150 ps at the typical corner (263.55 ps at
``u_cfg_port.cfg_rdata[13]``).

Reading the first reworked tree showed two more faults of the flow itself.
``insert_buffer`` puts a buffer that is given loads at their centroid,
whatever location it is given, so the trunk, arm and tap buffers were not
where the script meant them to be. The new nets were also left as signal
nets, and the parasitic estimate and the global router take the clock wire
values and clock layers only for nets of type CLOCK. A clock gate output
buffer that the tree builder had left at the centroid of its sinks gave
885 ps of slew at the gate output::

    1    0.140    0.885    0.751    2.312 ^ u_lane0.u_datapath_gate.u_cell/GCLK (sg13g2_slgcp_1)

Fix
---

* Clock nets that drive only buffers and gates are routed on Metal4 and
  Metal5 and estimated with those layers' values. The trunk, the arms and
  the band taps (9 nets) carry a rule of twice the default width and
  spacing, set after the repairs.
* Every structural clock buffer is placed where the script puts it, every
  clock-tree net is typed CLOCK, and each gate output buffer is put back
  beside its gate after the tree builder.
* Each clock gate has a buffer beside its clock pin, fed from the band tap,
  and a buffer on its output that drives the gated subtree.
* The ungated registers of each band are halved at their median x, which
  gives subtrees of 891, 501, 891 and 502 sinks instead of 1,053 to 200.
* clk_cfg, which the tree builder does not cluster (it clusters only nets
  of more than 200 sinks), is built by halving into leaf groups of at most
  8 sinks and 100 um.
* Clock buffers whose loads see more than 120 ps at the slow corner are
  made sg13g2_buf_16.
* Each SRAM clock pin has its own buffer beside the pin, fed from the net
  above the nearest register leaf buffer.
* The balance holds its target at the latest branch before the first round.
* After the balance, an SRAM that is clocked after one of its drivers is
  hung beside the earliest leaf within 200 um of its pin, and if it is
  still late it is lifted by one level.

Clock tree stage
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - third pass flow (819787f)
     - reworked tree (30698a7)
   * - clk_core insertion delay, slow
     - 3.08 to 3.44 ns (before repair)
     - 1.80 to 2.17 ns
   * - clk_core insertion delay, fast
     - 1.60 to 1.86 ns (before repair)
     - 0.76 to 0.91 ns
   * - clk_core skew, slow / fast
     - 0.340 / 0.263 ns (third pass)
     - 0.365 / 0.151 ns
   * - worst clock-tree pin slew, slow
     - not measured
     - 135 ps clk_core, 115 ps clk_cfg
   * - worst clock pin slew, slow / fast
     - not measured
     - 118 / 62 ps clk_core, 115 / 70 ps clk_cfg
   * - balance delay buffers
     - 143
     - 16
   * - setup WNS, slow
     - -0.044 ns (third pass)
     - -0.193 ns
   * - hold WNS, slow / fast
     - +0.178 / -0.011 ns (third pass)
     - +0.149 / +0.051 ns
   * - SRAMs clocked after a driver (slow and fast)
     - 0 of 24
     - 2 of 24 (the lane 1 tap SRAM, by 1 and 2 ps)

The rerun of the unchanged flow stopped after its balance, because its
scripts were edited while it ran, so its insertion figures are from before
repair and the others are from the third pass record.

Each fix was judged on its own rerun of the stage. The figures before
repair show what each step did:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - insertion delay, slow, before balance
     - skew slow / fast, after repair
   * - 9265834
     - Metal4 and Metal5 clock layers, gate and SRAM buffers (buffers at
       load centroids, nets left as signals)
     - 2.04 to 3.49 ns
     - 0.367 / 0.216 ns
   * - 9d4f763
     - buffers placed and typed, halving trees, stronger weak drivers
     - 1.39 to 2.22 ns
     - 0.410 / 0.192 ns
   * - de20950
     - registers halved at the band median
     - 1.51 to 2.22 ns
     - 0.394 / 0.165 ns
   * - 30698a7
     - SRAM order set after the balance, one-level lift
     - 1.51 to 2.22 ns
     - 0.365 / 0.151 ns

A trial that moved each SRAM buffer beside the leaf of its earliest driver,
wherever that leaf was, made the SRAMs later by 0.02 to 0.05 ns (the longer
wire to the SRAM buffer), and was dropped. A trial that lifted a late SRAM
until a net with a free load was found gave the lane 1 tap SRAM a 0.39 ns
lead and 0.561 ns of skew at the slow corner, and was replaced by the
one-level lift. A sg13g2_buf_16 or sg13g2_buf_4 in place of an SRAM's own
sg13g2_buf_8 clocked it 5 to 27 ps later.

Global routing
--------------

The global-route stage ran on the trees of de20950 and of 30698a7, with the
clock layers and the double-width rule. On the tree of de20950 it left no
overflow (8,299,072 um of wire)::

    Total          2017333        897655           44.50%             0 /  0 /  0
    clk_core slow: 8623 sinks, insertion delay 1.995 to 2.428 ns, skew 0.432 ns
    clk_core fast: 8623 sinks, insertion delay 0.797 to 0.969 ns, skew 0.172 ns

The balance on the routes added 15 delay buffers, which gave 2.128 to
2.556 ns (skew 0.429 ns) at the slow corner and 0.852 to 1.009 ns
(0.157 ns) at the fast corner. Every clock pin stayed under 150 ps (worst
145 ps at a gate output buffer input, 140 ps on clk_cfg at the slow corner).
The earliest sinks are the tap SRAMs of lanes 0 and 4, which that tree had
lifted by one level before its balance and which lead their drivers by
0.24 ns on the routes. Without them the spread is 0.30 ns.

On the tree of 30698a7, where the SRAM order is set after the balance,
global routing again left no overflow, and the balance on the routes gave:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - clk_core insertion delay
     - 2.009 to 2.427 ns
     - 0.805 to 0.972 ns
   * - clk_core skew (limit 0.6 ns)
     - 0.417 ns
     - 0.167 ns
   * - worst clock-tree pin slew
     - 147 ps
     - under 80 ps
   * - setup WNS before repair
     - -5.655 ns
     - +3.276 ns
   * - hold WNS before repair
     - +0.187 ns
     - +0.036 ns

The setup misses before repair are the data paths that the third pass also
showed at this point (-4.538 ns there, led by the LMS increment wire into
lane 2), not the clock. The earliest sink is again the lane 0 tap SRAM,
lifted by one level.

What is open
------------

* The lane 1 tap SRAM is clocked 1 to 2 ps after one of its drivers at
  both corners, because no net one level up has a free load. B4 is open
  until it is moved.
* A lifted SRAM leads its drivers by a whole stage (0.24 ns on the routes
  at the slow corner) and sets the earliest arrival, which costs about
  0.1 ns of skew.
* Both global-route runs ended during the setup repair that follows the
  balance, with no message in their logs. They were stopped from outside,
  by a kill of every global-route process on the machine that was meant
  for another run, so the stop says nothing about the flow. Setup and hold
  after repair on the routes, detailed routing and the extracted skew were
  not measured in these runs.
* The lift after the balance (30698a7) is not in the flow of the fourth
  full pass, which keeps the tree scripts of de20950 with the lower band's
  subtrees halved.
