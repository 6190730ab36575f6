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
     - test=skew (leads 0, 255, 256 and staggered starts; links that begin
       to deliver after another link's tag 0, leading it by 1, 6 and 12
       cycles, and a link that hunts while it delivers, for the re-open of
       a waiting link), test=overflow (lead 257, and three links, one
       leading by 1 to 12 cycles and one trailing by 255 symbols after
       missing its tag 0)
     - passes (bench, commit 8ad46a4), the start at a lead of 256 since R3
       (make function on d84a7d7), the staggered start with the re-open
       since e256f3f (make function on d761d86), and the three-link start
       with a re-open on every tag 0 since 0e708b2 (make function and make
       final-function on b204c9a)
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
       starts cleared. A disabled lane starts no slot once its last symbol
       and its LMS writes are done, so its datapath gate closes and a tap
       access is made at once under traffic (98ccc83).
     - test=enable (with tap reads of the disabled lane 5 idle and under
       traffic, each held to one acknowledge time), `make gate-probe`
       (lane 5's datapath and tap gate enables between those reads)
     - passes (bench, commit 8ad46a4); the reads and the probe since 98ccc83
       (make function and make gate-probe on d761d86)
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
     - open: on sign-off's SPEF the base of make signoff on 0897594 passes at
       0.438 ns slow and 0.246 ns fast over every clk_core sink, SRAM clock
       pins included; the final revision of the current RTL has no finished
       layout (0.611 ns slow on its global routes), and the last finished
       final layout (layout run on 406ad51, earlier RTL) failed at 0.835 ns
       slow
   * - B2
     - The cell limit is twice the estimate and the command's skew figure
       leaves out SRAM clock pins.
     - serious as raised, no change
     - The limit stays. Skew is measured by the project's own script over
       every clk_core sink, SRAM clock pins included.
     - cell count at the first synthesis (run records), skew script
       (make check-skew-slow, check-skew-fast)
     - size check passes (sign-off, make signoff on 0897594: 77,907 logic
       cells); skew open as in B1
   * - B3
     - The per-cycle budget had no room for register overhead, so the
       1.5 ns reserve on cycles 6 and 7 was not there.
     - serious
     - 6.2 ns on one branch and 5.5 ns across branches, the reserve held
       against those figures.
     - placed timing of the cycle 6 and cycle 7 paths, and the slot cycle
       script on the routed design (make check-slot-cycles)
     - passes on the base: 4.401 ns (cycle 6) and 3.725 ns (cycle 7) on
       sign-off's SPEF against the 1.5 ns reserve (make signoff on 0897594);
       the final revision, held to 0 ns, has no finished layout of the current
       RTL
   * - B4
     - SRAM input hold binds at the slow corner (0.85 to 0.91 ns).
     - minor
     - About one delay cell per driven SRAM input, up to 1,300, and each
       SRAM clocked no later than its drivers.
     - hold at the slow and fast corners in sign-off timing, and the SRAM
       clock order script (make check-sram-order-slow, check-sram-order-fast)
     - open: on the base of make signoff on 0897594 sign-off hold passes in
       every mode and corner (+0.006 ns worst, fast) and every SRAM leads its
       drivers on sign-off's SPEF (worst +0.162 ns slow, +0.061 ns fast); the
       final revision of the current RTL has no finished layout to check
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
       sample, so the start never came (a start-up livelock). With the
       first fix a trailing tag 0 that came 9 to 12 cycles after the
       leader's 257th sample still stayed out while the lead stayed at 256,
       and a running lead of 256 with the trailing sample 12 cycles behind
       overflowed. A link enabled while two others run, 256 symbols ahead
       of the slower one in phase 12, overflows and stays out, both with
       the reads 17 cycles behind that link after the start and with them
       level after a pause.
     - serious
     - A link in lag whose frame is one before the read frame joins the
       read at position 0 on its tag 0 alone, and the tag check at position
       1 covers its frame-number sample. It joins on a tag 0 presented at
       any edge after the read at position 255 is decided, and it does not
       hold the read decided at its tag 0. The read at position 0 waits for
       it until 12 cycles after the leader's 257th sample. The leader's next
       sample then meets that read and waits one cycle in the input
       register, so the leader holds 258 samples for that cycle (256 in the
       buffer, the queue word and the input register), and the same retry
       absorbs a running lead of 256 in every phase. A link in its first
       cycle in wait also holds the read at position 0, and the start on
       257 words in wait stays for a link that starts delivering late.
       The late join has no fix within 256 words and the two-word queue.
       With the read of n decided x cycles after the slowest link's sample
       n, a link enabled while others run must present its tag 0 of frame
       f+1 no earlier than the decision of the read at (f, 0). If it comes
       1 to 14 cycles earlier, its open state holds that read until 15
       cycles after the tag 0. Earlier still, the link is in wait. Either
       way every later read comes at least 15 cycles after its sample
       n+256, 3 cycles more than the input register can wait, so its 258th
       sample overflows at least 2 cycles before the read at (f+1, 0) is
       decided. Reads are at least 13 cycles apart and every link delivers
       every 13 cycles, so x never falls. The largest lead that joins is
       3328 - x cycles (specification, Alignment, late join): 256 symbols
       in phase 0 with x = 0, and 254 symbols and 9 cycles after a start
       on frame-number samples (x = 17).
     - test=skew: join windows 1 to 13 (a lead of 256 at the start in each
       of the 13 phases of the trailing tag 0, the running retry after
       each), windows 14, 15 and 22 (a link enabled while two run, kept out
       at 256 symbols in phase 12 with x = 17 and x = 0, and at 254 symbols
       and 10 cycles with x = 17), windows 21 and 23 (joined at 254 symbols
       and 9 cycles with x = 17, and at 256 symbols in phase 0 with x = 0),
       outputs bit-exact against the model and the leader's overflow count
       read around its 258th sample, a link sent to lag at a start with its
       tag 0 at s-2 to s+3; test=overflow (lead 257)
     - open for the late join, which stays below the requirement's 256
       symbols except in phase 0 with x = 0; the start passes in all 13
       phases and every window as specified (signoff run signoff/xic.toml
       -j 4 --only lock,design,bench,coverage,mutants on f12dfa1: bench 11
       of 11, coverage 98.5% of lines and 97.9% of branches, mutants 29 of
       30 and 19 of 20); a tag 0 at s+1 or s+2 after the start that sends
       its link to lag joins the read at (F, 0) since e256f3f (make function
       on d761d86)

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
       20); routed in the fourth full pass, whose global routes hold no
       path from u_lms.update_word among the worst
   * - I2
     - The LMS increment register of each lane is placed with the LMS
       unit, so the cycle given to the wire across the die carries no wire,
       and the lane's tap update that follows it does (-0.94 ns from
       u_lms.g_lane[4].lane_delta to u_lane4.sram_data on the routed second
       pass).
     - serious
     - Placement holds each of those registers to its lane's tile.
     - the placement stage's band report
     - the fourth full pass places 204 of them above the spine and 756
       below, none outside its tile
   * - I3
     - The read spacing counter of the alignment control drives the read
       decision of all six alignment units along the north strip
       (u_align_ctrl.spacing[0] to u_align3.state[4], -0.134 ns in the
       sign-off of the third pass).
     - minor
     - Each alignment unit registers whether the next cycle can take a
       read and combines it with read_go, a registered control that every
       unit already uses, so the decode and its strip-wide net leave the
       path. The behaviour is unchanged cycle by cycle.
     - bench, the placement and route stages' worst paths
     - bench passes (function checks on f12dfa1); no spacing path among
       the worst of the fourth pass
   * - I4
     - One register selects the LMS source of all 64 tap bits of a lane,
       and the repairs strung 27 sg13g2_buf_1 (3.92 ns) from it into
       sram_data in the third pass.
     - minor
     - Four kept copies, one per 16-bit tap.
     - synthesized netlist (four registers per lane), bench
     - passes (function checks on f12dfa1); the longest buffer chain of
       the fourth pass's global routes (31 buffers) lies on a 20 um net in
       lane 5, not on this select
   * - I5
     - The tap SRAM data outputs drive a long wire into their capture
       registers, 73.82 fF against the macro's 64 fF in the third pass.
     - serious
     - The capture register of every SRAM data output is placed beside
       its pin before the repairs.
     - sign-off electrical check
     - placed in the fourth pass (576 registers); not yet signed off
   * - I6
     - A scan data input breaks the Metal2 antenna rule (net2052, 254
       against 200) after the last antenna round, which was never checked
       after its own routing.
     - minor
     - Each antenna round is routed and checked again, up to four rounds,
       with diodes at a 20% ratio margin.
     - sign-off antenna check
     - not yet routed in the fourth pass
   * - I7
     - The clk_cfg tree was built to the fanout limit only, and ten clock
       pins read up to 263.55 ps at the typical corner against 150 ps.
     - serious
     - clk_cfg has a root buffer at its pin and a tree built by halving,
       and the repair after routing buffers any clk_cfg sink over 130 ps
       at the slow corner beside it.
     - the flow's clock slew reports, sign-off clocks check
     - two clk_cfg pins still read 1.58 ns at slow on the fourth pass's
       global routes, because their halving buffer stood 938 um from
       them; sign-off's clock-pin slew passes on the fourth pass and
       after the repair rework, whose buffer beside the two pins leaves
       the clk_cfg port skew at 0.609 ns against 0.6 (run repair rework,
       73f03c2); the tree now places each halving buffer at its loads
       (f19fcdb), which a trial of the tree stage confirms (worst clk_cfg
       sink 47.4 ps at slow); on the fifth pass, which takes it, sign-off's
       clocks check passes the clk_cfg port skew and every clock-pin slew
       (run fifth full pass, 5b9253c)

Final drop
----------

The final drop changes the recursion in cycles 6 and 7, the LMS and the
register map, so its specification (Final drop in the specification, Final
revision in the interface) gets the same review as the plan. The review was
made apart from the drop's design, from the requirements and that
specification only. The drop's RTL, model and testbench
changes were written after the review as patches to the base (see the
README), and rows whose covering run has not been made are marked as not
yet run.

These cases were worked through and hold:

* cycle 7 of the reviewed 8-bit compare, about 1.0 to 1.2 ns with OCV ahead
  of the crossbar wire, which F1 re-derives for the wider compare
* a threshold write in mid-symbol, apart from the edges of F5 and F6
* a count read at saturation, and a count read that meets an increment
* a core reset during an erasure
* the tap updates of an erased link, in which each tap uses one d_l(n-k) and
  nothing is counted twice
* thresholds at their reset value, apart from F8
* the widths and saturation of the reviewed L1 error and of the counts,
  which F10 re-derives for the L1 error
* the address decode of the threshold and count registers

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - After the slicer's range decode, cycle 6 added a magnitude select, a
       bit-0 full adder for the second carry and an 8-bit add, seven gate
       levels or 1.52 to 1.78 ns with 5% OCV at 6 to 10 fF, more than the
       1.5 ns reserve.
     - serious
     - No carry crosses the full width in cycle 6. It selects the magnitude
       bits, reduces them with a threshold operand in one row of full adders
       and registers the carries of 4-bit groups (1.04 to 1.29 ns with OCV).
       Cycle 7 resolves the carry and selects the joined bit (0.80 to 1.04 ns).
       The carries go into free carry bits, and the constants into three
       threshold operands formed from the copy (specification, Final drop,
       Timing in the slot).
     - setup at the slow corner with 5% OCV on a trial drop netlist in the
       base placement, slack of zero or more at the d1 slice registers, the
       cycle 6 compare registers and every lane's d1 registers. A unit
       simulation of the erase decision against the plain rule, with T of
       each axis across every region boundary and at both ends of its
       range, and thresholds 0 to 300, 155,775, 155,776 and the reset value.
     - not yet run
   * - F2
     - A gate delay of 0.1 ns (NAND2) needs loads of 4 fF or less. At 6 to
       10 fF the kit's slow library gives 0.12 to 0.30 ns, so the reserve
       holds five to twelve gate levels, not six to fifteen.
     - minor
     - Figures corrected.
     - none (text)
     - closed
   * - F3
     - The 1.5 ns reserve of the base on cycles 6 and 7 was stated without
       a check.
     - minor
     - The specification (Timing budgets) names the existing check, which
       measures the worst setup slack of both cycles on the routed base at
       the slow corner and fails below the reserve. No new check is needed.
     - slot cycle check (make check-slot-cycles), run by make signoff
     - passes on the base, figures as in B3
   * - F4
     - The slot table sent the joined mask only with d0 in cycle -1. A lane
       that masks D1 with that mask remodulates an erased d1 unchanged.
     - minor
     - Cycle 7 of the slot table carries d1(n) with its joined bit, and
       every lane zeroes D1 from that bit, which the erasure clears.
     - bench run of the final revision with link 3 erased (threshold 0,
       samples on a region corner), c2 and d of lanes 0 to 2, 4 and 5
       against the model
     - passes on the RTL: lanes 0 to 2, 4 and 5 bit for bit while link 3 is
       erased over 40 symbols (run test=erase of eco-bench 06366a4 with eco-rtl
       e2a822d)
   * - F5
     - The access edge of a threshold or count access was tied to no port
       event, so a symbol whose address edge fell inside the transfer, or a
       count read or clear near an erasure, had no outcome defined at the
       ports.
     - minor
     - The access edge is the fourth or fifth clk_core edge after the
       clk_cfg edge that takes the request. An outcome is fixed when both
       candidate edges lie on one side of the other edge, and free
       otherwise (interface, Final revision).
     - bench run that steps a threshold write in clk_core steps across the
       address edge (16 edges before the decoder output), and a count read
       and a count clear across the count edge (4 edges before it), with
       either value accepted only inside the window
     - passes on the RTL: threshold writes from 9 edges before to 3 after the
       address edge, count reads from 3 before to 2 after and count clears from
       4 before to 2 after the counting edge (run test=erase of eco-bench
       06366a4 with eco-rtl e2a822d); with the count clear held in a
       register of its own and applied at the next edge (e8d23be), the same
       run passes, clears from 4 before to 2 after the counting edge, in the
       final's function checks on e8d23be (bench 16 of 16, coverage and
       mutants pass)
   * - F6
     - The threshold copy of cycle -3 acts at the edge that begins its
       cycle, every other step at the edge that ends it, and the text did
       not say so.
     - note
     - The Symbol slot section states once that the address edge begins
       cycle -3.
     - bench run that probes the access edge and places a threshold write
       one edge before and at the address edge
     - passes on the RTL: a write one edge before the address edge applies to
       the symbol and one at it does not, and inside each window the RTL
       answers as from the fourth edge (run test=erase of eco-bench 06366a4
       with eco-rtl e2a822d)
   * - F7
     - rst_cfg_n asserted before the request level has passed the core's
       synchronizer drops the access, which the text said the core
       completes. A threshold write or count clear can be lost.
     - minor
     - The handshake and the meeting table say that such an access is made
       or dropped, and that a register written across a clk_cfg reset is
       read back.
     - bench run with rst_cfg_n asserted for 80 ns in each clk_core cycle of
       an ERASE_COUNT clear and of an ERASE_THRESHOLD write, each followed by
       a read back
     - passes on the RTL: 32 resets from 0 to 31 core cycles after cfg_req for
       each of the two accesses (run test=erase of eco-bench 06366a4 with
       eco-rtl e2a822d)
   * - F8
     - "Every test case of the base is also a case of the final revision"
       fails at 0xD0 to 0xD5. A base read there expects zero and gets the
       threshold, and a base write there is ignored in the base but here can
       set a threshold of 0, which erases nearly every d1.
     - minor
     - Only base tests that do not access 0xD0 to 0xD5 carry over.
     - base regression on the final netlist with thresholds at reset,
       decoder outputs and every other register read bit for bit, and a
       check of the ERASE_THRESHOLD reset value
     - the ten base runs that do not access 0xD0 to 0xD5 pass on the RTL on
       their base cases, and test=regport of the final revision reads
       0x0003FFFF at reset (final bench of eco-bench 06366a4 with eco-rtl
       e2a822d). On the RTL as Yosys reads it, which the mutant check runs,
       test=regport fails, because writes to ERASE_THRESHOLD of links 1 to 5
       leave a value that no write gave; not yet run on a netlist
   * - F9
     - The erase flag of symbol n is replaced in cycle 7 of symbol n+1, but
       the updates from symbols n+1 to n+3 still need it.
     - note
     - The LMS unit keeps the erase flags of every link for the last four
       symbols beside its decision history.
     - tap update run with erasures on one link, tap reads of every lane at
       symbol n+5 against the model
     - passes on the RTL: 48 tap reads of every lane bit for bit after a burst
       of 16 erasures and a single one (run test=erase of eco-bench 06366a4
       with eco-rtl e2a822d)
   * - F10
     - The magnitude of each axis error was limited to 127, against the
       plain L1 rule of the requirements. With a threshold of 130, T_I of
       2300 and T_Q on a level, the L1 error is 316 and the decision was
       kept as if it were 127.
     - note
     - The limit is removed. The L1 error and the threshold are 18 bits,
       the reset value 0x3FFFF lies above the largest L1 error of 155,776,
       and the compare of F1 fits both cycles at that width.
     - the unit simulation of F1, with this case included
     - passes in the model's self-check, which holds the compare of F1 to the
       plain rule (3,545,856 compares)
   * - F11
     - The threshold reset value was stated three times, the largest L1
       error twice and the 1.5 ns reserve twice.
     - note
     - Each is stated once: the reset value in the interface register
       table, the largest L1 error under L1 slicer error and the reserve
       under Timing budgets.
     - none (text)
     - closed
