Mokpo-XIC integration notes
===========================

Mokpo-XIC is delivered as a hardened block for the chip top, placed between
the demodulator bank on its north edge and the decoder bank on its south
edge. These notes tell you what the chip top must provide and what it
receives.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - built by
     - use
   * - GDS
     - ``make gds``
     - layout of the block, streamed from the final database
   * - LEF abstract
     - ``make views``
     - pins, obstructions and supply pins for placement at the top
   * - Liberty, one file per corner
     - ``make views``
     - timing at slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C),
       each written in a session of its own so that every view carries its
       own corner's delays
   * - netlist
     - ``make views``
     - the scan-inserted netlist of the final layout
   * - SPEF
     - ``make views``
     - extracted parasitics at the slow, typical and fast corners
   * - SDC
     - committed in constraints/
     - one file per mode (func, shift, capture)

The views of the second full pass are built but not signed off, so use them
for floorplanning and early timing at the chip top only. The SPEF is written
at each corner from the platform's single extraction model.

Pins and abutment
-----------------

The demodulator inputs (dmd0 to dmd5) are on the north edge and the decoder
outputs (dcd0 to dcd5) on the south edge, in link order from west to east.
The register port, clocks, resets, test_mode, scan_en and the scan chains are
on the west edge. Signal pins are on Metal2 and Metal3.

The demodulator outputs must be registered in clk_core and arrive within
3.0 ns of the clock edge at the block's pins. The decoder inputs must capture
the block's outputs with at least 3.4 ns of the period left at the pins. The
register port is timed at 10 ns in and out against clk_cfg.

Clocks and resets
-----------------

clk_core (133 MHz) and clk_cfg (50 MHz) are asynchronous to each other in
functional mode. In shift and capture both must come from one tester source at
25 MHz. The block balances its own clk_core tree from the west pin, and its
insertion delay is given in the Liberty views. rst_core_n and rst_cfg_n may be
asserted asynchronously and must be held for at least 80 ns. Drive test_mode
and scan_en low in functional mode.

In capture, the register port's synchronizers and held request and read
data registers take values from the other clock's tree, whose insertion
delay differs by several ns, so scan patterns must treat them as unknown
after a capture pulse. The chain order is in reports/scan_chains.txt of the
flow's build folder.

Power
-----

The block's supply pins are TopMetal1 stripes (VDD and VSS) running north to
south. Connect them from TopMetal2 at the chip top, which the block leaves
free. Metal5 carries the block's own horizontal stripes, which also supply the
SRAMs. The static IR drop limit of 3% is shared between the block and the
chip grid, so the chip grid must keep its own drop to the remainder at the
block's pins.

Software
--------

After every core reset you must load the taps, set STEP_SHIFT and
ADAPT_ENABLE, and then set LINK_ENABLE. The links join at the next frame
start that all delivering links have reached. ALIGN_STATUS counts alignment
errors, overflows and overdue drops per link.
