Mokpo-XIC integration notes
===========================

Mokpo-XIC is delivered as a hardened block for the chip top, placed between
the demodulator bank on its north edge and the decoder bank on its south
edge. It comes in two revisions, the base and the final revision with
reliability-gated remodulation (specification, Final drop). Both have the
same outline, pins, macro placement and power grid, so the chip top places
either one at the same spot with the same wiring. These notes tell you what
the chip top must provide and what it receives.

Views
-----

``make views`` writes the base revision's views to build/flow/views and
``make final-views`` writes the final revision's to build/final/flow/views,
each from its own routed database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - GDS
     - xic.gds
     - the block's layout, streamed from the final database, for the chip's
       own DRC and LVS and the tape-out merge
   * - LEF abstract
     - xic.lef
     - outline (3,726.72 by 948.78 um), pins, obstructions and supply pins
       for placement and routing at the top
   * - Liberty
     - xic_slow.lib, xic_typ.lib, xic_fast.lib
     - timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C); each corner is written in a session of its
       own, so that every model carries its own corner's delays
   * - netlist
     - xic.v
     - the scan-inserted netlist of the routed block, for gate-level
       simulation and flat timing at the top
   * - SPEF
     - xic_slow.spef, xic_typ.spef, xic_fast.spef
     - the block's parasitics, from the kit's single extraction model with
       12% more capacitance at slow and 12% less at fast, as in sign-off
   * - SDC
     - xic_func.sdc, xic_shift.sdc, xic_capture.sdc
     - the block's constraints in each mode, written as plain SDC

Neither revision is signed off yet, so use the views for floorplanning and
early timing at the chip top only. The final revision's views exist only
once its layout has been run.

Pins and port timing
--------------------

The demodulator inputs (dmd0 to dmd5) are on the north edge and the decoder
outputs (dcd0 to dcd5) on the south edge, in link order from west to east.
The register port, clocks, resets, test_mode, scan_en and the scan chains are
on the west edge. Signal pins are on Metal2 and Metal3.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget at the block's pins
   * - dmd0 to dmd5 inputs
     - clk_core
     - arrive within 3.0 ns of the clock edge, launched by a clk_core
       register at the demodulator
   * - dcd0 to dcd5 outputs
     - clk_core
     - valid 3.4 ns before the next edge at the pins, for a clk_core
       register at the decoder
   * - cfg_* inputs and outputs
     - clk_cfg
     - 10 ns in and 10 ns out
   * - scan_in and scan_out
     - clk_core (func), tester clock (shift, capture)
     - 3.0 ns in and 3.4 ns out in func, 10 ns each in test

The port delays count from the mean clock arrival at the block's port
registers, so a chip top that reads the Liberty views gets the block's own
insertion delay inside each arc.

Clocks and resets
-----------------

clk_core (133 MHz) and clk_cfg (50 MHz) are asynchronous to each other in
functional mode. In shift and capture both must come from one tester source
at 25 MHz. The block balances its own trees from its west pins. In the base
revision's fifth full pass (commit 5b9253c, final report on the flow's
extraction) the clk_core insertion delay is 2.772 to 3.241 ns at slow and
1.361 to 1.571 ns at fast, with 0.469 and 0.210 ns of skew over every sink.
Balance the chip's clk_core tree to the block's clock pin, not through it,
and take the latency from the Liberty view of each corner. rst_core_n and
rst_cfg_n may be asserted asynchronously and must be held for at least
80 ns. Drive test_mode and scan_en low in functional mode.

In capture, the register port's synchronizers and held request and read
data registers take values from the other clock's tree, whose insertion
delay differs by several ns, so scan patterns must treat them as unknown
after a capture pulse. The chain order is in reports/scan_chains.txt of the
flow's build folder: eight chains of 1,093 or 1,094 flip-flops in the base
revision.

Power
-----

The block's supply pins are 49 VDD and 49 VSS TopMetal1 stripes, 2.2 um
wide, running north to south at a pitch of 75.6 um for each net. Connect
them from TopMetal2 at the chip top. The block draws no shape on TopMetal2
or TopVia2, so the chip grid may run TopMetal2 anywhere over it. Metal5
carries the block's own horizontal stripes, which also supply the SRAMs.

Static IR drop
~~~~~~~~~~~~~~

The static IR drop of each rail must stay within 3% of the supply from the
chip's supply to every cell. The drops of the chip grid and of the block's
own grid add, so the limit is shared between them. The block takes 2% per
rail, from its TopMetal1 pins to its cells and SRAMs, and sign-off holds
it to that share. The chip grid must therefore deliver VDD and VSS to every
TopMetal1 pin of the block within 1% of the supply.

Sign-off measures the block's drop on the routed database, at the power of
the testbench's workload, with each rail fed over its TopMetal1 pins. The
table holds the worst drop of each rail and revision from sign-off's ir
check in the layout run on a353cb7, at 102.5 mW (base) and 106.3 mW
(final revision).

.. list-table::
   :header-rows: 1

   * - rail
     - block share
     - base revision
     - final revision
   * - VDD
     - 2%
     - 0.083% (1.00 mV)
     - 0.094% (1.13 mV)
   * - VSS
     - 2%
     - 0.093% (1.12 mV)
     - 0.087% (1.05 mV)

Software
--------

After every core reset you must load the taps, set STEP_SHIFT and
ADAPT_ENABLE, and then set LINK_ENABLE. The links join at the next frame
start that all delivering links have reached. ALIGN_STATUS counts alignment
errors, overflows and overdue drops per link.

In the final revision, every threshold resets to 0x3FFFF, which leaves the
remodulation gate inert, so the final revision with reset thresholds gives
the base's outputs bit for bit. Write ERASE_THRESHOLD of a link to enable
its erasures, and read ERASE_COUNT to see how many decisions were erased
(interface, Final revision).
