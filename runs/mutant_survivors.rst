Mutant survivors
================

The function checks on d84a7d7 caught 29 of 30 drawn mutants and 18 of 20 in
control logic. Three survivors had no test: the lost reset of
``u_align3.sym_q``, the lost reset of ``u_lms.early``, and the term
``frame_difference[6:0] != 7'd0`` stuck at 0 in ``u_align3.frame_behind``.
The run below is ``signoff run signoff/xic.toml -j 4 --only
lock,design,bench,coverage,mutants`` on a50cdd2.

frame_behind of link 3
----------------------

With the term stuck at 0, ``frame_behind`` of link 3 is never set, whatever
the frame difference. A link 3 in wait with the frame before the leader's
then misses the start command and stays in wait until ``running`` sends it
to lag two cycles later. Meanwhile the link is neither pending nor new in
wait, so nothing holds the read at position 0. The first read
goes without link 3, which joins only a frame later. No start in test=skew
had link 3 as the trailing link, so the mutant was never exercised.

test=skew now has a sixth start, ``lead 200 start``. Link 3 trails link 4
by 200 symbols and enters wait in frame 4, 56 symbols before link 4 enters
wait in frame 5. The specification requires both links in every aligned
output from the first read, which the join window checks. On the mutant the
first read comes 2,588 cycles early:

::

    BENCH FAIL: link 3 delivers but is not joined in the aligned output (join window 4, links 011000, dcd valid 010000) (cycle 84629, 636410080)
    BENCH FAIL: link 4 symbol 3852 came out -2588 cycles after the model's time (cycle 84629, 636410080)

The leader is link 4 and not link 0, because the start around a frame
boundary that follows enables links 0, 1 and 3 together. A leader among
them would leave its decision of the last read in a crossbar register, and
the model rejects that case as open to implementation.

The two lost resets
-------------------

Neither lost reset can change a port, so they have no test.

``u_align3.sym_q`` is the aligned sample of link 3 and feeds only the
remodulation of lane 3. It reaches the decoder output, the crossbar
decisions (through their joined bit) and an LMS update only in a symbol in
which link 3 is joined. The joined bit and ``sym_q`` load on the same
``read_capture`` edge, so a joined symbol always uses a fresh sample.

``u_lms.early`` selects the fetch cycles of the increments in one slot and
is loaded in cycle 8. A stale value changes only the increments fetched in
the first slot after a core reset. Those are for no symbol, because the
reset clears every lane's update flags, and the next slot fetches all six
lanes again before any lane uses an increment.

Both were also run with a one-line change on a copy of the RTL, beside the
unchanged RTL in one simulation, with every port compared in every cycle.
The stimulus streamed six links, wrote random taps with adaptation on
(shift 3), enabled link 3 up to 200 symbols after the others, and applied
8 to 16 core resets of 80 to 200 ns at random points in traffic. This
simulation is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - mutant
     - resets
     - condition reached
     - port differences
   * - ``sym_q`` without reset
     - 80
     - 5,576 slots of lane 3 with a stale ``sym_q``
     - 0
   * - ``early`` without reset
     - 120
     - 40 resets with ``early`` high
     - 0

The drawn netlist of the run gave no port difference either, with 16 resets
each for mutants 22 and 102. Two mutants that test=reset_cfg catches gave
about 75,000 differences in the same simulation.

Results
-------

::

    PASS  bench        15 of 15 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 43 s
    PASS  mutants      2 of 2 items passed, 340 s
            note: survivor 22 (all): rtl/xic_align.v:287: u_align3.sym_q is never reset
            note: survivor 102 (control): rtl/xic_lms.v:223: u_lms.early is never reset

.. list-table::
   :header-rows: 1

   * - figure
     - d84a7d7
     - a50cdd2
   * - mutants caught, all
     - 29 of 30
     - 29 of 30
   * - mutants caught, control
     - 18 of 20
     - 19 of 20
   * - lines and branches covered
     - 98.7% and 98.1%
     - 98.70% and 98.06%
   * - test=skew simulated time
     - 746 us
     - 816 us
   * - simulation time of the 11 runs
     - -
     - 4.38 s

Not checked: a formal proof that the two lost resets change no port. The
sign-off command's own proof of each stopped undecided at its time limit.
Gate-level simulation was not run. A bench run of the RTL with every
register started at random (``+verilator+rand+reset+2``) stops at 4 ns on
the slot assertion near the end of ``xic_lane.v``, before the core reset
has been asserted. The assertions are gated by the synchronized core reset,
which a random start can leave released, so such runs are not used.
