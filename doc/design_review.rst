Mokpo-XIC design review
=======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix (or the reason for none) and the test or run that covers
it. Bench runs are named as in design.json (``test=NAME``). The status of
each covering run is given in the last column, with the run that produced
it.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - O1
     - With the LMS write at port cycle 7, seven tap words take an update
       two symbols later and three words three symbols later, and the order
       of an LMS write and a register-port write to one word was open.
     - serious
     - One offset for all words (first used by symbol n+3), words 5 to 7
       written at port cycle 9 and the rest at port cycle 7, register-port
       access at port cycle 8, and a register-port write cancels an update
       in flight (specification, Final error and LMS, Tap memory schedule).
     - test=lms (bit-exact against the model, tap writes to the adapting
       lane)
     - passes (bench, commit 8ad46a4)
   * - O2
     - With words {h(s,0), h(s,1)} the loop needs 14 cycles (9.5 Msymbol/s).
     - serious
     - The word map follows the slot's order of use, and the register port
       decodes through it.
     - test=workload (FIGURE cycles_per_symbol), recursion assertion in
       xic_lane
     - passes, 13.00 cycles per symbol (bench, commit 8ad46a4)
   * - O3
     - The k = 2, 3 sum of symbol n+1 and the sample y(n+1) overwrite state
       still needed for symbol n.
     - minor
     - A held k = 1..3 sum or iteration 2 formed from the iteration 1 sum,
       both exact, and y(n) and tag(n) held to cycle 12.
     - test=workload (bit-exact)
     - passes (bench, commit 8ad46a4)
   * - O4
     - With three units the tap port has no free cycle.
     - minor
     - The MACS = 3 schedule serves tap reads from remodulation reads and
       delays the LMS update by one symbol on a tap write. MACS = 2 is
       implemented, so no test applies.
     - not applicable (MACS = 2)
     - closed
   * - E1
     - An 8-bit tag as the address cannot hold a lead of 256, and start-up
       is ambiguous.
     - serious
     - Samples written in order with their tag, a 257-sample limit on
       stored samples, joins at tag 0, and the frame number in the tag of
       position 1 (see second review, case 1).
     - test=skew (leads 0, 255, 256 and staggered starts), test=overflow
       (lead 257)
     - passes (bench, commit 8ad46a4), and the start at a lead of 256 since
       R3 (make function on d84a7d7)
   * - E2
     - A stale word in the buffer looks fresh after a dropped or repeated
       tag.
     - serious
     - The stored tag is checked against the read position, the error is
       counted and the link restarts.
     - test=tags
     - passes (bench, commit 8ad46a4)
   * - E3
     - A toggle handshake repeats or loses an access when one domain is
       reset.
     - serious
     - Level handshake, the core copies address and data, a core-ready
       flag, reads without side effects, a minimum reset length of 80 ns.
     - test=reset_core, test=reset_cfg, test=reset_min
     - passes (bench, commit 8ad46a4)
   * - E4
     - Gating a lane freezes its decisions and output valid, and a tap
       write to a disabled lane steps it.
     - serious
     - Enables change at a read, a disabled link is masked, the lane clears
       valid and decisions, a separate tap clock gate, an enabled lane
       starts cleared.
     - test=enable
     - passes (bench, commit 8ad46a4)
   * - E5
     - An asynchronous core reset can corrupt the tap word being written.
     - minor
     - Taps are undefined after a core reset and are loaded again.
     - test=reset_core (taps reloaded, outputs checked)
     - passes (bench, commit 8ad46a4)
   * - B1
     - A buffered trunk from the west edge gives 0.63 ns of skew or more.
     - serious
     - clk_core carried unloaded to the die centre and distributed by a
       balanced H-tree, the skew limit split between trunk, subtrees and
       gated branches.
     - clock tree run (flow/cts.tcl builds the trunk, arms and half-band
       taps itself), the skew script over every clk_core sink
       (make check-skew-slow, check-skew-fast)
     - open: 0.286 ns slow and 0.262 ns fast after the tree, 0.858 ns slow
       and 0.442 ns fast on sign-off's SPEF (run second full pass, every
       unit in its band); with the balance repeated on global routes,
       0.560 ns there and 0.897 ns slow, 0.351 ns fast extracted (run third
       full pass), where the SRAMs lead their drivers by up to 0.38 ns at
       the slow corner; with the tree on Metal4 and Metal5 and the SRAMs on
       their own buffers, 0.365 ns slow and 0.151 ns fast after the tree
       and 0.417 / 0.167 ns on global routes (run clock tree rework), not
       yet extracted
   * - B2
     - The cell limit is twice the estimate and the command's skew figure
       leaves out SRAM clock pins.
     - serious as raised, no change
     - The limit stays. Skew is measured by the project's own script over
       every clk_core sink, SRAM clock pins included.
     - cell count at the first synthesis (run records), skew script
       (make check-skew-slow, check-skew-fast)
     - size check passes (sign-off, runs first and second full pass); skew
       open as in B1
   * - B3
     - The per-cycle budget had no room for register overhead, so the
       1.5 ns reserve on cycles 6 and 7 was not there.
     - serious
     - 6.2 ns on one branch and 5.5 ns across branches, the reserve held
       against those figures.
     - placed timing of the cycle 6 and cycle 7 paths, and the slot cycle
       script on the routed design (make check-slot-cycles)
     - passes: 3.735 ns (cycle 6) and 2.021 ns (cycle 7) on sign-off's SPEF,
       3.756 and 2.633 ns at placement (run second full pass); 4.340 and
       3.613 ns on the third pass's extraction at sign-off's scale
   * - B4
     - SRAM input hold binds at the slow corner (0.85 to 0.91 ns).
     - minor
     - About one delay cell per driven SRAM input, up to 1,300, and each
       SRAM clocked no later than its drivers.
     - hold at the slow and fast corners in sign-off timing, and the SRAM
       clock order script (make check-sram-order-slow, check-sram-order-fast)
     - sign-off hold passes in every mode and corner of the second and
       third passes; the SRAM order failed by 0.017 ns at the fast corner in
       the second pass and passes at both corners in the third (worst
       +0.050 ns, flow SPEF at sign-off's scale); with the SRAMs on their
       own buffers the lane 1 tap SRAM trails a driver by 1 to 2 ps after
       the tree (run clock tree rework), so the order is open again
   * - B5
     - The strip heights left 101 um of the core unassigned.
     - minor
     - Bands of about 280 um.
     - floorplan check (scripts/check_floorplan.tcl)
     - floorplan check passes, strips of 118.8, 331, 132.4 and 329 um, run measured outline 3
   * - B6
     - The crossbar can be 3.8 mm long.
     - minor
     - Restated as 3.8 mm, about 1.8 ns of wire.
     - crossbar paths in the placed timing report and the slot cycle script
     - cycle 7 crossbar path (lane 3 to lane 2) at +2.021 ns on sign-off's
       SPEF, run second full pass

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - Two links 10 symbols apart start across a frame boundary. The
       leading link discards to its next tag 0, 256 symbols on, and every
       later tag matches, so symbols 256 apart are combined without an
       error.
     - serious
     - The tag of position 1 carries the frame number. Links that start
       together join at the latest frame that any of them captured, and a
       link behind the read position joins at the next frame.
     - test=skew
     - passes (bench, commit 8ad46a4)
   * - S2
     - A link that is enabled but silent holds the common read at tag 0,
       and the other links overflow. An overwritten word has the same tag as
       its replacement.
     - serious
     - The read waits only for links that are delivering, a link in run
       with no word and no recent sample is dropped and counted, and
       overflow is detected by the stored count.
     - test=silent
     - passes (bench, commit 8ad46a4)
   * - S3
     - A core reset drops cfg_ack while cfg_req is still high, the request
       is repeated, and its acknowledge is taken for the next request.
     - serious
     - cfg_ack and cfg_rdata hold until cfg_req falls, through a core
       reset, the clk_cfg side lowers its request level when it sees the
       acknowledge, and only an unacknowledged request is repeated.
     - test=reset_core
     - passes (bench, commit 8ad46a4)

Findings during the specification
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With one LMS write cycle per slot and one offset for all words,
       words 5 to 7 must be written one slot earlier than the others, so
       the update of word 5 meets that of word 4 in the same slot.
     - serious
     - Words 5 to 7 are written in port cycle 9, which the schedule leaves
       free.
     - test=lms
     - passes (bench, commit 8ad46a4)
   * - R2
     - With reads on a fixed 13-cycle grid, a link that leads by 256
       symbols can store 258 samples, depending on its phase, so the limit
       between absorbed and overflowed leads is not sharp.
     - minor
     - A read is made at the first cycle that the rules allow, so a lead
       of L stores at most L + 1 samples, and the limit is 257. Since R3 this
       also holds at the start and on a rejoin.
     - test=skew, test=overflow
     - passes (bench, commit 8ad46a4), and with the R3 change (make
       function on d84a7d7)
   * - R3
     - At the start, a link that leads by exactly 256 symbols in phase
       overflows before the slowest link has delivered its frame-number
       sample, so the start never came (a start-up livelock).
     - serious
     - A link in lag whose frame is one before the read frame joins the
       read at position 0 on its tag 0 alone, and the tag check at position
       1 covers its frame-number sample. The read at position 0 waits for it
       until 8 cycles after the leader's 257th word, which still frees a
       word before the leader's next sample can arrive. A link in its
       first cycle in wait also holds that read, so that a link that is
       behind does not lose it on its way to lag. The start on 257 words in
       wait stays for a link that starts delivering late.
     - test=skew (lead-256 starts with the trailing tag 0 5 cycles before
       and 7 cycles after the leader's 257th word, a trailing link that comes
       up 100 symbols late and a lead of 300 that must not join, with every
       delivering link checked in every aligned output of its join window),
       model self-check of the 8-cycle window
     - passes (make function on d84a7d7 and the CI dry run); a trailing
       tag 0 that comes 9 to 12 cycles after the leader's 257th word still
       stays out while the lead stays at 256, so the row stays open for
       that window

Findings during implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - I1
     - Every lane decodes the LMS update word, a register of the LMS
       unit, without a register of its own, so the wire across the die
       leads into the lane's write controls (-3.03 ns from
       u_lms.update_word to u_lane1.take_result in the sign-off of the
       second full pass).
     - serious
     - The LMS unit sends the word it will hold in the next cycle, and each
       lane loads it into a copy of its own, kept through synthesis.
     - function checks on a9acc5b, a flattened read of the RTL that keeps
       seven drivers of the word
     - function checks pass (bench 11 of 11, mutants 29 of 30 and 19 of
       20); not yet routed
   * - I2
     - The LMS increment register of each lane is placed with the LMS
       unit, so the cycle given to the wire across the die carries no wire,
       and the lane's tap update that follows it does (-0.94 ns from
       u_lms.g_lane[4].lane_delta to u_lane4.sram_data on the routed second
       pass).
     - serious
     - Placement holds each of those registers to its lane's tile.
     - the placement stage's band report
     - from the next placement; the third full pass was placed before the
       pattern matched the registers' names
