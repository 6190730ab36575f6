Final threshold write
=====================

The first function checks of the final revision passed the testbench and
coverage but failed the mutant baseline. With no mutant on, test=regport
failed on the RTL as Yosys reads it, although every run passed on the RTL
itself. The run was ``signoff run signoff/xic_final.toml -j 4 --only
lock,design,bench,coverage,mutants`` on 2a39927:

::

    OPEN  mutants      0 of 1 items passed, 75 s
            error run: with no mutant on, run test=regport of xic_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: link 0 symbol 1284: expected i -192 q -51 sym 67 tag 4, got i -276 q -17 sym 57 tag 4 (cycle 22845, 171794400)

Cause
-----

The drop held the six thresholds in one 108-bit register and wrote a link's
field with ``erase_thresholds[18*status_link +: 18] <= request_data[17:0]``.
Yosys lowers that write to a bitwise mux whose data input is a 108-bit select
of the 18-bit write data at a negative offset:

::

    assign _02667_ = _20265_[$signed(_02666_) +: 108];

The select lies partly outside the write data for every link but link 0.
Icarus returns the bits in range and the mux mask drops the rest, so the
register block alone behaves on the Yosys view as in the RTL. Verilator
returns the whole select as unknown, and the testbench's random fill turns
it into constants. Links 1 to 5 read back 0x0002E5CA, 0x00017A52, 0,
0x0000BEAF and 0 whatever was written (seed 1), and the threshold of 0 on
link 5 erased its decisions.

Fix
---

Each link now has its own 18-bit threshold register with its own write
enable, and the bus to the lanes is assembled from the six registers. The
write still takes effect at the access edge. No negative-offset select is
left in the flat Yosys view, and the register block through the same Yosys
steps reads back every written threshold in Verilator.

.. list-table::
   :header-rows: 1

   * - check
     - 2a39927
     - b87b5fc
   * - testbench
     - 12 of 12 runs pass, 13 cycles per symbol
     - 12 of 12 runs pass, 13 cycles per symbol
   * - line and branch coverage
     - 99.12 % and 98.59 %
     - 99.12 % and 98.59 %
   * - mutants, all and control
     - baseline fails in test=regport
     - 29 of 30 and 19 of 20 caught

The two survivors are the lost resets of ``u_align3.sym_q`` and
``u_lms.early`` (line 251 of the patched LMS unit, line 237 of the base),
which reach no port for the reasons given in the record of the mutant
survivors. Gate-level simulation and the physical checks were not run.
