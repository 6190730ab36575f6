Mokpo-XIC specification
=======================

Mokpo-XIC is the cross-link interference canceller of a six-link 256-QAM
backhaul hub modem. It sits between the six demodulators, which abut its north
edge, and the six LDPC decoders on its south edge. Every receiver of the hub
hears the other five transmitters, so the block removes from each link's
equalized sample the interference that the other links' symbols cause, using
decisions on those symbols. It is one flat block (top module ``xic``) in IHP
SG13G2 with clk_core at 133 MHz.

This document is the reference for the RTL, the reference model and the
testbench. The ports and registers are tabulated in the interface description
(Mokpo-XIC interface), which also gives the outcome of every pair of requests
that can meet.

Processing
----------

For symbol n of victim link v, the interference from the five other links is
the sum over interferer slots s = 0..4 and delays k = 0..3 of h(v,s,k) times
d_i(n-k), where i is the link in slot s. Slot s of lane v holds link s when
s < v and link s+1 otherwise, so lane 2 sees links 0, 1, 3, 4 and 5 in slots 0
to 4.

Each symbol is processed in two iterations:

#. The aligned sample y_v(n) is sliced, giving the decision d0_v(n).
#. Iteration 1 subtracts the remodulated interference of the d0 decisions
   (k = 0) and of the final decisions of the three earlier symbols (k = 1 to 3)
   and slices the result, giving d1_v(n).
#. Iteration 2 does the same with the d1 decisions in place of d0 for k = 0.
   Its slice is the final decision d_v(n), and its difference is the cancelled
   sample c_v(n).
#. The decoder receives c_v(n), d_v(n) and the frame tag of the symbol.
#. The LMS unit adapts one tap word of lane v from the final error
   e_v(n) = c_v(n) minus the level of d_v(n).

Number formats
--------------

All values are two's complement integers. The scale is fixed by the constellation:
one level step is 128 LSB of the sample.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - meaning
   * - sample y (dmd i, q)
     - 12 bits
     - level L at 64 x L LSB, L odd in -15..15, full scale plus or minus 2048
   * - decision index (I or Q)
     - 4 bits, unsigned
     - x = 0..15, level L = 2x - 15
   * - decision as remodulated
     - 5 bits per axis
     - L, or 0 for a masked link
   * - tap H (re and im)
     - 16 bits
     - coupling H / 2^14, range -2 to just under 2
   * - accumulator
     - at least 26 bits per axis
     - exact sum of H x L products
   * - cancelled sample c
     - 19 bits inside, 12 bits at the decoder port
     - saturated to -2048..2047 at the port
   * - error E
     - 12 bits
     - saturated to -2048..2047

Remodulation and the cancelled sample
-------------------------------------

For each tap (s, k) of lane v, with H = Hr + jHi and the decision
D = Lr + jLi of link i for symbol n-k, the complex product H x D is
(Hr Lr - Hi Li) + j(Hr Li + Hi Lr). The products are exact integers. Writing
A1 for the sum of all 20 products with D0 at k = 0 and A2 for the same sum
with D1 at k = 0, each per axis:

* c1 = y - ((A1 + 128) >>> 8)
* c2 = y - ((A2 + 128) >>> 8)

where >>> is the arithmetic shift, so the interference is rounded half up to
the sample LSB. Because every sum is exact, A2 can be formed either from a
held k = 1..3 partial sum or as A1 plus the sum of H(s,0) x (D1 - D0). Both
give the same bits.

Slicer
------

The slicer maps a value x of any width, per axis, to the index

    index = min(15, max(0, floor((x + 1024) / 128)))

so each decision boundary lies halfway between two levels, a value on a
boundary goes to the upper level, and values beyond the outer levels saturate
to index 0 or 15. The level of index x is 128x - 960 LSB. The d0 slicer works on
y, the iteration 1 slicer on c1 and the iteration 2 slicer on c2.

Masked links
------------

A link is joined for symbol n when it takes part in the aligned read of that
symbol and its stored tag passes the check (see Alignment). The decisions d0,
d1 and d of a link that is not joined for symbol n are zero (L = 0 on both
axes) wherever other lanes use them, including the history of later symbols.
Such a link gives no decoder output and no LMS update for symbol n.

Each lane keeps the final decisions of its five interferers for the three
symbols before the one in progress. A lane that is enabled starts with this
history at zero, and while it stays enabled the history is updated on every
symbol that the block reads, whether or not its own link is joined.

Final error and LMS
-------------------

For a joined lane v with adaptation enabled, the error of symbol n is

    E = sat12(c2 - (128 x index(d) - 960))    per axis

The tap words step through words 0 to 9 in turn, one word per symbol read,
for all lanes together. The word of symbol n is the count of symbols read
before it since the core reset, modulo 10, so the first symbol updates word
0. For each of the two taps (s, k) in that word,
with D the final decision of link i for symbol n-k (zero where masked),

    P = E x conj(D) = (Er Lr + Ei Li) + j(Ei Lr - Er Li)
    dH = (P + 2^(mu-1)) >>> mu   for mu > 0, and P for mu = 0
    H = sat16(H + dH)            per axis

where mu is the lane's step shift (STEP_SHIFT register). D is zero for a
symbol read before the lane was last enabled, as in the lane's own history.
A lane whose link is not joined for symbol n, or whose adaptation is off,
makes no update.

The update computed from symbol n is first used by symbol n+3 for all ten
words. To reach one offset, words 5 to 7 are written during the slot of
symbol n+1 and the other words during the slot of symbol n+2 (see Tap memory
schedule). While no symbol is read, pending updates wait for the next symbol
slots.

A register-port write to a tap word cancels any LMS update of that word that
has been computed and not yet written. The update from symbol n counts as
computed from the end of the slot of symbol n.

Tap memory
----------

Each lane stores its 20 taps two to a word in a 64x64 SRAM. A tap is 32 bits,
{re[15:0], im[15:0]}. Bits 31:0 of a word hold the first tap of the pair and
bits 63:32 the second. The pairs follow the order in which the slot uses them:

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:0
     - bits 63:32
     - used in cycle
   * - 0
     - h(0,0)
     - h(1,0)
     - 0
   * - 1
     - h(1,1)
     - h(2,1)
     - 1
   * - 2
     - h(3,1)
     - h(4,1)
     - 2
   * - 3
     - h(4,0)
     - h(0,1)
     - 3
   * - 4
     - h(2,0)
     - h(3,0)
     - 4
   * - 5
     - h(0,2)
     - h(1,2)
     - 5
   * - 6
     - h(2,2)
     - h(3,2)
     - 6
   * - 7
     - h(4,2)
     - h(0,3)
     - 7
   * - 8
     - h(1,3)
     - h(2,3)
     - 11
   * - 9
     - h(3,3)
     - h(4,3)
     - 12

Words 10 to 63 are not used. The register port addresses a tap as
lane x 32 + slot x 4 + k and is decoded through this map. The memory content
is undefined after a core reset, because the reset can meet a write, so taps
must be loaded after every core reset.

Symbol slot
-----------

A symbol slot is 13 cycles of clk_core. Cycle 0 is the cycle in which the final
decision d(n-1) crosses the crossbar. Every step ends in a register. The
address edge of the aligned read is the clock edge that begins cycle -3, and
every other step takes effect at the edge that ends its cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - multiply-accumulate units (MACS = 2)
     - crossbar
   * - -3
     - aligned read address of y(n) in all six buffers
     -
   * - -2
     - y(n) captured at the SRAM pins, d0 = slice of y(n), tag check
     -
   * - -1
     -
     - d0(n) and the joined mask to all lanes
   * - 0
     - two k = 0 taps with d0
     - d(n-1) to all lanes
   * - 1 to 3
     - five k = 1 taps with d(n-1), one k = 0 tap with d0
     -
   * - 4
     - two k = 0 taps with d0
     -
   * - 5
     - last accumulate
     -
   * - 6
     - combine and slice, giving d1(n)
     -
   * - 7
     -
     - d1(n) and its joined bit to all lanes
   * - 8 to 10
     - five k = 0 taps with d1
     -
   * - 11
     - last accumulate
     -
   * - 12
     - combine and slice, giving d(n) and c(n), loaded into the output and
       crossbar registers
     -

The ten k = 2 and k = 3 taps of symbol n+1 use the free multiplier slots of
cycles 5, 6, 7, 11 and 12. They use d(n-1) and d(n-2), which are known then.

Two budgets have no spare cycle, so no stage may be added inside them. The
recursion from d(n-1) to d(n) is 13 cycles, equal to the slot. The latency from
the address edge of the aligned read to the output register is 16 cycles,
which is the limit. Both are held by assertions in the RTL.

Successive reads are at least 13 cycles apart. A read is made at the first
cycle that the alignment rules allow, so the slots of consecutive symbols need
not be back to back. The lane holds y(n) and tag(n) until cycle 12, after the
aligned read of y(n+1) has started.

With MACS = 3 the slot is 11 cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - multiply-accumulate units (MACS = 3)
   * - 0
     - three k = 0 taps with d0, while d(n-1) crosses
   * - 1
     - three k = 1 taps with d(n-1)
   * - 2
     - two k = 1 taps, one k = 0 tap
   * - 3
     - one k = 0 tap
   * - 4
     - last accumulate
   * - 5
     - combine and slice, giving d1(n)
   * - 6
     - d1(n) and its joined bit to all lanes
   * - 7 and 8
     - five k = 0 taps with d1
   * - 9
     - last accumulate
   * - 10
     - combine and slice, giving d(n)

With three units a word read feeds one and a half cycles, so the word map is
paired afresh and the port carries ten reads and one write in 11 cycles. A
register-port tap read is then served from the word as it is read for
remodulation, and a tap write takes the LMS write cycle and delays that
lane's LMS update by one symbol. MACS = 2 is the implemented setting (see
Size).

Tap memory schedule
-------------------

A read whose address is applied in port cycle p gives data in cycle p+1, where
it is captured by a register at the SRAM pins. In the slot of symbol n:

.. list-table::
   :header-rows: 1

   * - port cycle
     - use
   * - 12 of the previous slot
     - read word 0 (symbol n)
   * - 0 to 3
     - read words 1 to 4 (symbol n)
   * - 4 to 6
     - read words 5 to 7 (symbol n+1)
   * - 7
     - LMS write of words 0 to 4, 8 and 9 (update of symbol n-2)
   * - 8
     - register-port access
   * - 9
     - LMS write of words 5 to 7 (update of symbol n-1)
   * - 10 and 11
     - read words 8 and 9 (symbol n+1)

The LMS takes the old value of each word from its remodulation read, and no
other write can fall between that read and the LMS write except a
register-port write in port cycle 8, which cancels the update.

A register-port access can use the port cycle that begins three edges after
its access edge at the earliest, so an access whose access edge is at or
before the start of port cycle 5 is made in port cycle 8 of that slot. A
slot holds the port from port cycle -1 to port cycle 11 of its read, apart
from port cycle 8. Port cycles -3 and -2 of a read are outside its slot, and
an access can be made in them. Outside a symbol slot the port is free, and a
register-port access is made at once. This includes port cycle 12 and later
when no read of the next symbol uses them. A write in port cycle 12 of the
slot of symbol n is made at the edge that ends the slot, and the update of
symbol n is made on the written value. A write in port cycle 13 or later
cancels the update of symbol n (see Final error and LMS).

A register-port tap write in port cycle 8 of the slot of symbol n is first
used by symbol n+1 for words 0 to 4, 8 and 9 and by symbol n+2 for words 5 to
7. A write made while no slot uses the port is first used by the next symbol
read for words 0 to 4, and by the symbol after it for words 5 to 9, whose
values for the next symbol were read in the last slot.

Frame tag
---------

The 8-bit tag of a symbol gives its position in a frame of 256 symbols, and
the tag of position 1 gives the frame number instead:

.. list-table::
   :header-rows: 1

   * - position p in the frame
     - tag
   * - 0
     - 0
   * - 1
     - frame number modulo 256
   * - 2 to 255
     - p

All six demodulators count frames alike, so symbol n has the same tag on every
link. The frame number resolves which frame a link is in when links start up
to 256 symbols apart, which a position count alone cannot tell.

Alignment
---------

Each link writes its samples in order, with their tags, into its 256-word
alignment buffer through a two-word input queue, the input register and one
queue word. The block reads symbol n of all joined links together in one
aligned read, and a common read position (frame f, position p) gives the tag
that every word read must carry: p, or f at position 1.

A sample presented at the rising edge t (dmd valid high) is stored at edge
t+1 and can be read by an aligned read whose address edge is t+3 or later. A
read decided at edge d has its address edge at d+3 and takes its word from
the link's stored count at edge d+2. A link stores at most 257 samples, 256 in
its buffer and one in the queue word.

A sample presented at edge t while its link stores 257 samples after edge t
is an overflow. It is lost, and at edge t+1 the overflow is counted and the
link restarts. The one exception is a sample presented at edge d+1 of a read
decided at d. Such a sample waits in the input register for one cycle. If the
read takes a word from the same link, the sample is stored at edge d+3, so
the link holds 258 samples for that cycle: 256 in the buffer, one in the
queue word and one in the input register. Otherwise it is an overflow one
cycle late, counted with the restart at edge d+3. Because a link presents at
most one sample in any 13 cycles, the input register is free again before
the next sample.

While links run, the read of symbol n is decided at the edge at which the
last joined link presents sample n, unless the 13-cycle spacing delays it.
The leader's sample n+257 comes at the earliest 13 cycles after its sample
n+256. A trailing sample n presented 0 to 12 cycles after the leader's sample
n+256 is therefore absorbed in each of the 13 phases, and at 12 cycles the
leader's sample n+257 meets the read of n and waits one cycle in its input
register. A trailing sample n presented with or after the leader's sample
n+257 is a lead of 257, which always overflows.

At the start and on a rejoin the leader holds no more samples than while
running. A link that trails the read position by one frame joins from lag on
its tag 0 alone, because the read position gives its frame, and the read at
position 0 waits for it until 12 cycles after the leader's 257th sample (see
Read). A trailing tag 0 presented 0 to 12 cycles after the leader's 257th
sample therefore joins, which covers the 13 phases of a lead of 256. Links
that lie within 256 symbols of each other and are all delivering when the
start is made are joined from the first aligned read, in wait or from lag.
This holds in every order in which they begin to deliver within a frame and
when some of them miss their first tag 0, because a link in wait re-opens on
each tag 0 while another link holds the start (see Re-open below).

A link is delivering while its last sample arrived at most 64 cycles ago.

Each link is in one of these states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - off
     - link disabled, buffer empty
   * - hunt
     - enabled, discards samples until tag 0 arrives, frame unknown
   * - lag
     - as hunt, but the link is known to be behind the read position
   * - open
     - stores from its tag 0, waits for the next sample, which gives its frame
   * - wait
     - stores from its tag 0 with its frame number known
   * - run
     - joined, one word is read at every aligned read

A link in hunt or lag stores the sample with tag 0 and goes to open, unless it
joins from lag on that sample (see Read). The next sample is stored too, and
its tag gives the frame number, so the link goes to wait. To restart is to
empty the buffer and go to hunt.

Start. While no link is in run, the read waits until at least one link is in
wait and every enabled link that is delivering is in wait, or until a link in
wait stores 257 words. The latest frame F of the links in wait is then
taken, where frame a is later than frame b when (a - b) modulo 256 is 1 to
127. Links in wait with frame F go to run, links in wait with an earlier
frame empty their buffers and go to lag, and the read starts at (F, 0). A
link in wait whose frame is 128 from F stays in wait and goes to lag four
edges after the start, as a link whose frame is not later than f. It holds no
read decided before that.

The start rule is checked at every edge s. It counts a link as in wait when
its frame-number sample arrived at s-2 or earlier, and it counts the words
that arrived before s. No start is made at s when any frame-number sample
arrived at s-1, even if a link in wait stores 257 words. After a start at s,
the read position is (F, 0) from edge s+1, and the first read has its address
edge at s+5 or later. A start that waits for the frame-number sample of the
last link, arriving at edge t, thus gives a first read at t+7 at the earliest.

Re-open. While no link is in run, a link in wait that stores 256 samples and
is presented a sample with tag 0 does not store it as a 257th word. It
empties its buffer and takes the sample as a link in hunt takes a tag 0, so
it goes to open and, with its next sample, to wait with the next frame. A
re-open is not an overflow and is not counted, and a link re-opens on every
such tag 0. Only a link whose sample after the 256th does not carry tag 0
stores that sample as its 257th word, and the start at 257 words then
applies as above.

A tag 0 presented at edge t re-opens the link when no link is in run, no
start is made at t and the link stores 256 samples presented before t. A
sample presented at the edge s of a start meets each link in the state that
the start gives it. A tag 0 presented at s is therefore the 257th word of a
link that the start puts in run. For a link that the start sends to lag it
is a tag 0 in lag, which takes the link to open, since only a tag 0
presented after s joins from lag (see Read). A tag 0 presented at s-1
re-opens the link, which is then in open at s and holds the start while it
delivers, unless another link in wait stores 257 words.

A delivering link in hunt or open thus holds the start for as long as it
delivers, while the links in wait move on to each next frame. A link whose
samples carry no tag 0 holds the start until it falls silent or is disabled.
When the last link reaches wait, the links that lead it by up to 256 symbols
are in wait with its frame or the next one. The start takes the later frame,
and a link sent to lag with the frame before joins at the first aligned read,
because the read at position 0 waits for it until 12 cycles after the
leader's 257th sample (see Read). That first read can thus come up to one
frame after the start.

Read. An aligned read is made at the first cycle that is at least 13 cycles
after the previous read and at which every link in run has a word. A link in
run that has no word and is not delivering is overdue: the drop is counted,
the link restarts and the read goes on without it. At position 0 the read
also waits while any link in lag or open is delivering, but only until 12
cycles after the 257th sample of a link in run, when the links still in lag
go to hunt. A read that goes at the end of this wait has its address edge 15
cycles after the leader's 257th sample, and the leader's next sample, which
comes 13 cycles after it at the earliest, waits one cycle in the input
register. A link in lag whose frame is f - 1 goes to run when its tag 0 is
presented after the read at position 255 has been decided and no later than
the decision of the read at position 0, since its next frame is f. Its
frame-number sample is then checked by the tag check at position 1 like any
other word. In the read at position 0, links in wait with frame f go to run.
While links are in run, a link that reaches wait with a frame that is not
later than f empties its buffer and goes to lag, except with frame f while
the next read is at position 0. The position (f, p) is that of the next read.
It advances by one at edge d+2 of each read decided at d, and the frame by
one when the position wraps from 255 to 0. When no link is left in run, the
start rule applies again. A link in lag joins on its tag 0 as above even when
no link is left in run, and the first read is then decided one edge after
that tag 0 at the earliest.

Each read is decided at the edge d that is 3 cycles before its address edge,
which is why a sample presented at edge t can be read from t+3. A link is
overdue when it has no word and is not delivering at d, and the read that
goes on without it is decided at d+1 or later. Its address edge is then at
least 69 cycles after the last sample of the overdue link.

For the wait at position 0, the link states and stored counts are those left
by the samples presented before d, and delivering is judged from the samples
presented before d. A link whose
frame-number sample was presented at d-1 still counts as in open, because a
link that is behind spends that cycle in wait before it goes to lag. A link in
lag does not hold the read decided at the edge at which its tag 0 is
presented, so a read held by a link in lag has its address edge at the
earliest 3 cycles after that tag 0, as for any sample. The wait ends at d when
a link in run stores 257 samples after edge d and its last sample was
presented at d-12 or earlier. At every edge e at which this holds with the
read position at 0, the links in lag after edge e+1 go to hunt at edge e+2,
except a link whose tag 0 is presented at e+1, which goes to open or joins as
below. A read held by a link in open has its address edge at the earliest 5
cycles after the frame-number sample of that link. A link in wait with frame f
joins the read at position 0 when its frame-number sample was presented at d
or earlier. A link in lag with frame f - 1 joins it when its tag 0 is
presented at an edge t with d' < t <= d. Here d' is the decision edge of the
last read at position 255, or the edge s of the last start if that is later.

Tag check. A word whose stored tag differs from the tag of the read position
is an alignment error. It is counted, the link is not joined for that symbol,
and it restarts. The link restarts at edge d+6 of the read decided at d, so a
sample presented at d+5 or earlier is not kept.

A link in wait whose frame is later than f simply waits for its frame. A link
in hunt does not hold the read, because its frame is unknown, and a link that
finds itself behind the read once it learns its frame goes to lag and joins
at the next frame. A link that stays silent holds the read only until it is
overdue, so the other links continue.

Late join. A link that is enabled while others run and leads them learns its
frame from its own samples, stays in wait and joins in the read at position 0
of its frame. An enabled link that begins to deliver only after the start is
a late link in the same way, and the re-open does not help it. The read does
not wait for it, so the lead that it can have
depends on how late the reads come. Let A be the edge at which the slowest link in run
presents sample n, and let the read of n be decided at A + x, where x is the
read lag. A link leads by c cycles when it presents sample n+256 at edge
A + 3328 - c, so a lead of L symbols whose sample n+L comes k cycles before A
is c = 13L + k. A link in run keeps its samples while its sample n+257 comes
at least 1 cycle after the read of n is decided, that is up to c = 3340 - x,
which with x = 0 gives the 13 phases of a lead of 256 above.

Take n at position 0 of frame f, so that the new link's sample n+256 is its
tag 0 of frame f+1, presented at edge T = A + 3328 - c. The read of n is
decided at d = A + x, and the new link stores every sample from T on until
the read at (f+1, 0) takes its first word. There are three cases:

* T is at d or later. The link is in hunt at d and does not hold the read.
  It joins at (f+1, 0) with c <= 3328 - x, which the rule for a link in run
  absorbs.
* T is 1 to 14 cycles before d. The link is in open at d, or presented its
  frame-number sample at d-1, so it holds the read until d = T + 15.
* T is 15 or more cycles before d. The link is in wait at d.

In the last two cases every later read is decided at least 15 cycles after
the new link's sample n'+256, where n' is the symbol read. Its 258th sample
comes at T + 3341, while it stores 257 samples, and the read at (f+1, 0) is
decided at T + 3343 at the earliest. The link overflows before it joins,
restarts and overflows in the same way from its next tag 0, every 512
symbols, while the lead lasts. A leading link that is enabled while others
run therefore joins exactly when c <= 3328 - x:

.. list-table::
   :header-rows: 1

   * - reads
     - x
     - largest lead that joins
   * - decided at the slowest link's sample
     - 0
     - 3328 cycles, 256 symbols in phase 0
   * - after a start on frame-number samples
     - 17
     - 3311 cycles, 254 symbols and 9 cycles
   * - after a hold by a link in open
     - 15, from that link
     - 3313 cycles from that link, 254 symbols and 11 cycles

A start that waits for the frame-number sample of the last link, presented
at edge t, decides the read at position 0 at t+4 at the earliest, 17 cycles
(one word and 4 cycles) after that link's tag 0. A read held by a link in
open is decided at the earliest 2 cycles after that link's frame-number
sample, 15 cycles after its tag 0. A new link that holds the read at
position 0 itself therefore never joins while its lead lasts.

The lag never falls while every link presents one sample every 13 cycles.
Each alignment SRAM takes one read per slot, so the read of n+1 is decided at
least 13 cycles after the read of n, and the slowest link presents sample n+1
exactly 13 cycles after sample n. No schedule of reads can bring x down. It
falls only when the slowest link leaves a gap of more than 13 cycles, or
leaves the read. With 256 buffer words and the two-word input queue, a link
that is enabled while others run is absorbed only up to a lead of 3328 - x
cycles. A lead of exactly 256 symbols is absorbed in all 13 phases at the
start and on a rejoin from lag, where the read at position 0 waits for the
trailing link, but a link enabled while others run is absorbed at that lead
only in phase 0 and only while x = 0.

Link enable and disable
-----------------------

A LINK_ENABLE write takes effect at the first aligned read whose address
edge comes after its access edge, even one already decided. That read is
made and counted (SYMBOL_COUNT, position, LMS word) even when it joins no
link. A link disabled there is not joined for that symbol, and one enabled
there hunts from the sample presented one edge after the address edge. While
no link is in run, a write takes effect one edge after its access edge and
the link hunts from the sample presented two edges after it. Its order
against a start decided within two edges of the access edge is free. A write
that has not taken effect when the last link leaves run takes effect one
edge after the edge at which it leaves. Its order against a start decided at
that edge is free.

A link that is disabled goes to off and its buffer is emptied. Its lane gives
no output, and its decisions are zero in the other lanes from that symbol on.
Its decisions of the symbols for which it was joined stay in their history.
A lane that is disabled still makes the LMS writes of the symbols for which
it was joined, in the slots of the read at which it is disabled and of the
read after it, and a tap access to it waits for port cycle 8 of those slots.
After them a tap access is made at once, and the lane's datapath clock gate
closes once its last symbol has left the lane and those writes are done. A
link that is enabled goes to hunt, and its lane starts from cleared state.

The tap memory of a disabled lane is kept and can be written and read
through the register port, which opens the tap clock gate for the access.

Each link has two clock gates: one for its lane's datapath, opened by the
link enable, and one for its tap SRAM and tap access logic, opened by the
link enable or a register-port access to that lane. Their test enable is
scan_en.

Resets
------

rst_core_n and rst_cfg_n are asserted asynchronously and released through a
two-stage reset synchronizer in their own clock. test_mode bypasses both
synchronizers, so the reset pins drive the flip-flops directly in test.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - rst_core_n alone
     - every clk_core register: enables, step shifts, counters, alignment
       state, lanes, LMS, the core side of the register port. The tap
       memories become undefined.
     - 80 ns (four clk_cfg periods)
   * - rst_cfg_n alone
     - the clk_cfg side of the register port, cfg_ack and cfg_rdata
     - 80 ns
   * - both
     - all of the above
     - 80 ns each, in any order or overlap

The minimum length lets the other domain's two-stage synchronizer sample the
ready flag of the domain in reset at least once with margin, since the slower
clock (clk_cfg, 20 ns) takes up to three periods to see it.

While rst_core_n is asserted or its release has not yet passed the
synchronizer, the block accepts no demodulator sample and gives no decoder
output, and the register port gives no acknowledge to a request that it has
not yet acknowledged. Demodulator samples need no handshake, so samples
presented during a core reset are lost, and links start from hunt once they
are enabled again.

Register port handshake
-----------------------

The register port is a four-phase request/acknowledge handshake in clk_cfg.
The clk_cfg side captures a request, holds its address, write flag and data,
and raises an internal request level, which crosses to clk_core through a
two-stage synchronizer. The core copies address and data into its own
registers, completes the access, holds the read data and returns an
acknowledge level. Once the clk_cfg side has seen that level it registers
cfg_rdata, raises cfg_ack and lowers its request level at once. cfg_ack and
cfg_rdata then stay until cfg_req falls and the core has lowered its
acknowledge level, even through a core reset. Only rst_cfg_n clears that
phase.

A core reset before the acknowledge clears the core side. The clk_cfg side
sees the core-ready flag fall, lowers its request level and presents the
same request again once the core is ready, so a request that has not been
acknowledged is repeated and one that has is never repeated. A register read
has no side effect, so a repeated read is harmless, and a repeated write
writes the same value into a core that has just been reset.

A clk_cfg reset during an access does not disturb an access that the core
has already copied. The core finishes it with its own copy of address and
data and then sees the request withdrawn. If the request level falls before
the core has copied the request, the core never takes it and the access is
dropped. The ports do not show which of the two happened, so you must read
back a register that was written across a clk_cfg reset. After a clk_cfg
reset the clk_cfg side takes no new request until it sees the core's
acknowledge level low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode func
     - modes shift and capture
   * - clk_core
     - 7.52 ns (133 MHz)
     - 40 ns
   * - clk_cfg
     - 20 ns, asynchronous to clk_core
     - 40 ns, from the same tester source as clk_core

The only crossings are the register port's request and acknowledge levels,
the core-ready flag, the address, write flag and data held under the request,
and the read data held under the acknowledge. The held values are stable
while the level that qualifies them is seen, so they are bounded by
set_max_delay rather than synchronized.

clk_core enters on the west edge, is carried unloaded to the die centre and
is distributed from there by a balanced H-tree into both bands. Of the 0.6 ns
skew limit, about 0.1 ns is allowed for the trunk, 0.3 ns for the subtrees
and 0.2 ns for the gated branches. Each SRAM is clocked no later than the
registers that drive it.

The trunk has two sg13g2_buf_16 stages and a centre buffer on one row of
the upper band near the spine: the first row above the spine keep-out whose
middle lies at least 2 um from the power grid's horizontal Metal5 straps.
From the centre one net runs along that row to an arm buffer at each of the
two channels between the tap SRAM pairs, and each arm splits through its
channel into the upper and the lower band. The buffers on that row are held
on it, and the two nets along it (from the second trunk stage to the centre
buffer, and from the centre buffer to the arms) are drawn before global
routing as one straight Metal5 wire each, at default width, and kept fixed
by both routers (run record Trunk route run on 99ff8b7). The two nets
overlap along the row, so they lie on different Metal5 tracks at least
the layer's spacing apart: the first drawn on the track nearest the row's
middle, the second on the next clear one. Metal5 routing blockages beside
each of them keep other Metal5 wires 0.84 um or more from its edges. The buffer input pins take a
via only on the first, so a via stack meets each pin there and a Metal4
jog joins it to its net's track. The first trunk net, the arms and
the band taps have Metal4 and Metal5 as their routing layers and twice the
default width and spacing. Every other clock net that drives only buffers and gates is routed
on Metal4 and Metal5 at the default width, and the nets into register and
SRAM clock pins on the signal layers. Each band tap feeds one register
subtree and a buffer beside each clock gate of its half band. The ungated
registers of a band are halved at their median x, so that the four register
subtrees have a similar depth. A buffer beside each clock gate output drives
the gated subtree, because the gate's own output is weak. Each SRAM clock
pin has its own buffer beside the pin, fed from the same net as the nearest
register leaf buffer, so the SRAM clock follows the registers around it at
every corner. A register that drives an SRAM and hangs on a tree buffer
above the leaf level is moved onto a leaf of the same tree. Each SRAM that
then leads its drivers by less than 0.030 ns at the slow corner or 0.015 ns
at the fast corner on the placement estimates is fed from one level
higher, so that it comes one buffer stage ahead of them; where the net one
level higher has no free load, it is fed from the nearest net above that
has one, through one added buffer for each further level. clk_cfg is driven by a buffer at its
pin and a tree of at most eight loads per buffer.

The slew at every pin of both trees (buffer, gate and clock pins) must be at
most 150 ps at the slow and the fast corner.

The insertion delay of clk_core is budgeted at 3.0 ns at the slow corner
and 1.3 ns at the fast corner, well under half the period (3.76 ns). With 5%
derate on each side, a path between branches that part at the die centre
loses about a tenth of the insertion below the centre, which is 0.25 ns at
the budget. The budget leaves about 0.55 ns at the slow corner over the
global-route figures below for detailed routing and extraction.

.. list-table::
   :header-rows: 1

   * - run (run record Clock tree rework)
     - insertion delay, slow
     - insertion delay, fast
     - skew, slow / fast
   * - clock tree stage, placement estimates (30698a7)
     - 1.80 to 2.17 ns
     - 0.76 to 0.91 ns
     - 0.365 / 0.151 ns
   * - global routing, after its balance (30698a7)
     - 2.01 to 2.43 ns
     - 0.81 to 0.97 ns
     - 0.417 / 0.167 ns

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - 7.52 ns and 20 ns
   * - shift
     - 1
     - 1
     - 40 ns
   * - capture
     - 1
     - 0
     - 40 ns

Full scan uses eight chains, balanced to within one flip-flop and stitched
by location after global placement (1,086 or 1,087 flip-flops a chain in the
second full pass). Each chain runs east through its own
horizontal stripe of the core and back west, so that both ends are on the
west edge. The chain whose stripe holds the 82 clk_cfg flip-flops starts
with them and continues into clk_core flip-flops through a lockup latch
(scan_lockup, a low-transparent latch clocked by clk_cfg). No chain ends on
the first stage of a synchronizer. The flow writes the chain order to
reports/scan_chains.txt in its build folder.

Timing budgets
--------------

At the slow corner (1.08 V, 125 C) a register-to-register cycle of 7.52 ns
loses 0.225 ns of uncertainty, 5% of on-chip variation on the clock and data
paths, about 0.45 ns of scan flip-flop clock-to-output and up to 0.5 ns of
setup. That leaves about 6.2 ns for logic and wire between registers on one
branch of the tree and about 5.5 ns between distant branches, where the 0.6 ns
of skew counts too.

The SRAM clock-to-output at the slow corner is 5.15 to 5.35 ns, so each read
data bit goes straight to a capture register placed at the pin, with no logic
between them, which leaves about 1.3 ns for the register's clock and setup.

A crossbar cycle carries only wire and buffers over at most 3.8 mm (3.24 mm
across and a channel down), about 1.8 ns. The iteration 1 slice cycle (6)
and the d1 crossbar cycle (7) keep at least 1.5 ns of slack against the
budget in the base revision, because the final drop adds its reliability
gate there. The routed base is held to this reserve by a check that make
signoff runs. At the slow corner and on the sign-off parasitics, it measures
the worst setup slack from the iteration 1 sum registers to the d1 decision
registers and from those to every lane's d1 capture registers, and fails
when either is below the reserve.

The SRAMs need 0.85 to 0.91 ns of hold at their inputs at the slow corner and
0.34 to 0.41 ns at the fast corner, so each driven SRAM input net takes about
one delay cell. Up to 1,300 such cells are budgeted along the pin edges.

The demodulator inputs arrive 3.0 ns after the clock and land in a register
just south of the alignment strip. Each decoder output is driven straight
from its lane's output register, so the 3.4 ns output delay leaves about
3.9 ns for that register and up to 0.8 mm of wire through a channel. The
register port has 10 ns in and out against clk_cfg.

Throughput and latency
----------------------

With MACS = 2 the block accepts and delivers one symbol per link every 13
cycles, 10.2 Msymbol/s at 133 MHz, when all joined links deliver at that rate.
The latency from the address edge of the aligned read to the decoder output
register is 16 cycles.

Floorplan
---------

The outline is four times as wide as it is tall. At 51% utilization the first
estimate of 0.75 mm2 of standard cells after scan and 0.60 mm2 of SRAM gave a
core of about 2.6 mm2, about 3,240 by 810 um. The outline was fixed at RTL
freeze from the synthesized base netlist, which is about twice the estimated
size. After buffer removal and scan replacement it holds 1,149,324 um2 of
standard cells (8,495 flip-flops) beside 599,866 um2 of SRAM. At 51% that
needs 3,429,785 um2 of core, which at 4:1 and on whole rows (3.78 um) and
sites (0.48 um) gives 245 rows by 7,716 sites. The core is 3,703.68 by
926.10 um and the die, with 11.52 um and 11.34 um margins, 3,726.72 by
948.78 um. ``scripts/outline.tcl`` repeats this derivation from the flow's
scan-replaced database.

.. list-table::
   :header-rows: 1

   * - strip, north to south
     - height
     - contents
   * - alignment strip
     - 119 um
     - six 256x32 SRAMs (416.6 by 118.8 um) flush with the north edge, link l
       in the l-th sixth of the width, pins facing south, with the rest of
       the sixth (about 190 um) as an input channel on its west side
   * - upper band
     - about 325 um
     - lanes 0, 2 and 4, alignment logic and d0 slicers of all links
   * - spine
     - about 130 um plus halos
     - three back-to-back pairs of 64x64 SRAMs (784.5 by 64.4 um)
   * - lower band
     - about 325 um
     - lanes 1, 3 and 5, the LMS unit near the centre

The width is divided into three pair columns. Column p holds lane 2p above
the spine, lane 2p+1 below it, and the tap SRAM pair of those two lanes in the
spine, each SRAM's pins facing its own lane (MX above the spine centre line,
R0 below). The pairs are centred in their columns, which leaves channels of
about 450 um between pairs and about 225 um at each end. Every vertical
connection between the bands passes through these channels, which carry a
partial placement blockage so that buffers, not logic, fill them. Metal5 is
the only signal layer over an SRAM, and it runs horizontally.

Signals use Metal1 to Metal5. The power grid uses Metal5 stripes across the
whole width, which also cross the SRAMs' Metal4 supply pins, and TopMetal1
stripes that carry the block's supply pins. TopMetal2 is left to the chip top.
The static IR drop stays within 3% per rail.

Pins: the demodulator inputs are on the north edge and the decoder outputs on
the south edge, both in link order from west to east. The register port,
clocks, resets and scan pins are on the west edge.

Size
----

The multiply-accumulate units per lane (MACS) set the size. The base
revision is estimated at about 31,000 cells and the final drop at about
33,500. The first synthesis counts are recorded in the run records.

Final drop
----------

The final revision adds reliability-gated remodulation to the base. Each
iteration 1 decision d1_l(n) of a joined link l is given an L1 slicer error,
and when that error exceeds the threshold of link l the decision is erased.
The other five lanes then remodulate it as zero in iteration 2, it takes no
part in tap adaptation, and the erasure count of link l goes up by one. The
ports, the symbol slot, the tap memory schedule, the throughput of 13 cycles
per symbol and the latency of 16 cycles are those of the base. The threshold
and count registers (ERASE_THRESHOLD and ERASE_COUNT) are described under
Final revision in the Mokpo-XIC interface. The drop closes inside the base
outline, pins, macro placement and power grid.

L1 slicer error
~~~~~~~~~~~~~~~

The L1 error of d1_l(n) is \|eI\| + \|eQ\|, where e is c1 minus the level of
the decision on each axis. It is the plain L1 distance, and no part of it is
limited. On each axis e follows from the value that the iteration 1 slicer
reads, T = c1 + 1024 at the sample LSB, and from the index x that the slicer
gives, as e = T - 128x - 64:

.. list-table::
   :header-rows: 1

   * - T
     - x
     - \|e\|
   * - below 0
     - 0
     - 64 - T
   * - 0 to 2047
     - T[10:7]
     - T[5:0] when T[6] is 1, and 64 - T[5:0] when T[6] is 0
   * - 2048 and above
     - 15
     - T - 1984

With all 20 taps at full scale and every level at 15, the interference is at
most 76,800 LSB per axis after the shift. c1 therefore lies within -78,848 to
78,847 and T within -77,824 to 79,871, so each axis error is at most 77,888
and the L1 error at most 155,776, which fits 18 bits unsigned. The threshold
is 18 bits wide as well, so every threshold value is compared with the whole
distance.

While T is between 0 and 2047 on both axes, the L1 error is at most 128,
reached at the corners of a decision region. A threshold of 128 or more
therefore erases only decisions at an outer level.

Erasure
~~~~~~~

The decision d1_l(n) is erased when link l is joined for symbol n and its L1
error is greater than the threshold of link l. An L1 error equal to the
threshold counts as reliable. A link that is not joined is masked as in the
base and is never counted as erased.

Symbol n is compared with the threshold copied at its aligned read (see
Timing in the slot). The outcome of a threshold write during traffic is
given in the Mokpo-XIC interface (Final revision).

Each erasure adds one to the count of link l, once per symbol, however many
lanes use the decision. Decisions are erased and counted whether or not
adaptation is enabled.

A count clear is decoded at its access edge into a register of its own
beside the counters, one bit a link, and reaches the count at the next
clk_core edge, where the count takes that edge's erasure alone. The count
after that edge is then the one that a clear at the access edge gives. No
read returns the count between the two edges, because the next access edge
comes two edges after the clear's at the earliest (see Register port
handshake), so every value read is as given in the Mokpo-XIC interface
(Final revision). The register keeps the decode of the address out of the
counters' paths.

Iteration 2
~~~~~~~~~~~

An erased decision is remodulated as zero, like the decision of a masked
link. On each of the other five lanes v, the product h(v,s,0) x D1 of the
slot s that holds link l is zero in iteration 2 of symbol n. A2 is formed
with D1 = 0 in that slot in either of the forms given in Remodulation and the
cancelled sample, and the c2, d and E of lane v follow from it.

Every lane zeroes D1 of a slot from the joined bit that crosses with d1 in
cycle 7 (see Symbol slot), not from the mask sent with d0 in cycle -1. The
erasure clears that bit, so an erased decision arrives as a masked one and
the iteration 2 logic of the receiving lanes is that of the base.

Nothing else changes. Iteration 1 of symbol n still uses d0_l(n), and the
k = 1 to 3 products of symbols n+1 to n+3 use the final decision d_l(n) as in
the base, because only the first-iteration decision is erased.

Lane l does not remodulate its own decisions, so c_l(n) and d_l(n) are formed
as in the base. They go to the decoder of link l with dcd<l>_valid high, and
d_l(n) crosses to the other lanes' history as usual. No port marks an erased
symbol.

LMS adaptation
~~~~~~~~~~~~~~

An erased symbol is kept out of tap adaptation in two ways:

* Lane l makes no LMS update from symbol n, like a lane whose link is not
  joined.
* Every other lane v takes D = 0 for d_l(n) in its updates. This concerns
  the tap h(v,s,k) of the slot s that holds link l in the update from symbol
  n+k, for k = 0 to 3, when that tap is in the word of symbol n+k. P and dH
  of that tap are then zero, and the tap keeps its value. The other tap of
  the word is updated as in the base.

The erase flag of a lane is set in cycle 7 and replaced in cycle 7 of the next
symbol, so it cannot serve the later updates. The flag of symbol n therefore
goes to the LMS unit with d(n). The unit keeps its own history of the final
decisions of every link for the last four symbols, and it stores an erased
d_l(n) there with its joined bit cleared, so the update from symbol n sees the
flags of symbols n-3 to n. The remodulation history of the lanes holds d_l(n)
unchanged. The update offsets, the write schedule and the cancellation of an
update by a register-port tap write are those of the base.

Timing in the slot
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - step of lane l
   * - -3
     - load a copy of the threshold of link l at the address edge
   * - 6
     - slice the iteration 1 sum into d1 as in the base, and from the same
       sum register reduce the compare of the L1 error with the threshold
       copy to registered group carries
   * - 7
     - complete the compare. An erasure clears the joined bit of d1 on its
       way to the crossbar and sets the erase flag.
   * - 8
     - add the erase flag to the count of link l
   * - 12
     - pass the erase flag to the LMS unit with d(n), and make no LMS update
       of lane l for an erased symbol

The threshold copy keeps the register block, which can sit across the die,
out of cycles 6 and 7. With MACS = 3 the steps of cycles 6, 7, 8 and 12 fall
in cycles 5, 6, 7 and 10.

No carry crosses the full width in cycle 6. Per axis, \|e\| is written as
U + c + 64, less 2048 when T is 2048 or above, where the 20-bit vector U and
the bit c come from T without an adder:

.. list-table::
   :header-rows: 1

   * - T
     - U
     - c
   * - below 0
     - ~T in bits 16:0, zero above
     - 1
   * - 0 to 2047, T[6] = 1
     - T[5:0] in bits 5:0, ones above
     - 0
   * - 0 to 2047, T[6] = 0
     - ~T[5:0] in bits 5:0, ones above
     - 1
   * - 2048 and above
     - T in bits 16:0, zero above
     - 0

The decision is erased when UI + UQ + W + cI + cQ, taken as a 20-bit two's
complement number, is not negative, with W = 127 - thr - 2048h, where thr is
the threshold copy and h counts the axes with T of 2048 or above. The sum fits
20 bits for any 18-bit T and threshold, so it never wraps. The lane forms W
for h = 0, 1 and 2 from its threshold copy. Those adders start from the copy,
not from the sum register, so they take no part in the reserve.

In cycle 6 the range decode of T, which the slicer already makes, selects U on
each axis and W. One row of full adders reduces UI, UQ and W to a sum and a
carry vector, cI enters the free low bit of the carry vector and cQ becomes
the carry input. The generate and propagate signals of five carry groups over
bits 0 to 18 are registered, and so are the two values that the outgoing
joined bit takes for a carry of 0 and of 1 into bit 19. The groups hold bits 0
to 3, 4 to 7, 8 to 11, 12 to 15 and 16 to 18, and the carry input is counted
in the lowest group. Cycle 7 combines the five groups into that carry, and the
carry selects the outgoing joined bit.

The base keeps its reserve on cycles 6 and 7 (see Timing budgets), and the
drop spends part of it. At the slow corner a gate of the kit's library
takes 0.12 ns (NAND2) to 0.30 ns (MUX2 select) at the 6 to 10 fF of the
loads inside a lane, so the reserve holds five to twelve gate levels.

* In cycle 6 the U select (MUX2 select, 0.28 to 0.30 ns), the full adders
  (two XOR levels, 0.40 to 0.48 ns), the bit generate and propagate (one
  level, 0.12 to 0.18 ns) and two levels of group carries (0.35 to 0.43 ns)
  take the place of the slicer's last gate (0.16 ns). The compare is thus
  0.99 to 1.23 ns longer than the slice, and 1.04 to 1.29 ns with 5% OCV.
  The W select runs beside the U select and enters the full adders on their
  late input, so it adds nothing.
* In cycle 7 three levels of group carries (0.48 to 0.69 ns) and the select
  of the joined bit (0.28 to 0.30 ns) come ahead of the crossbar wire,
  0.80 to 1.04 ns with 5% OCV. The eight index bits go to the wire straight
  from the register as in the base.

Both cycles keep at least 0.2 ns of the reserve on these figures. No stage is
added, so the recursion stays at 13 cycles and the latency at 16. In the
final revision cycles 6 and 7 must meet the budget with zero or more slack.

Resets
~~~~~~

rst_core_n sets every threshold and every count to its reset value (see
Final revision in the Mokpo-XIC interface), like every other clk_core
register, so after a core reset the drop is inert until you write the
thresholds again. rst_cfg_n alone changes neither, because both are clk_core
registers.

A threshold write or count clear that a core reset meets before its
acknowledge is repeated once the core is ready, and one that a clk_cfg reset
meets is made or dropped (see Register port handshake). A repeated clear
finds the count at zero, because no link is enabled before LINK_ENABLE is
written again. The minimum reset lengths are those of the base.

Reset thresholds
~~~~~~~~~~~~~~~~

The reset value of every threshold is above the largest L1 error (see L1
slicer error), so no decision is erased. The remodulation, the LMS updates,
the tap memories and every decoder output are then those of the base bit for
bit, and so is every register read other than a read of ERASE_THRESHOLD, which
returns zero in the base. A base test that does not access 0xD0 to 0xD5 is
therefore also a test of the final revision. A base test that writes there
sets a threshold in the final revision, and one that reads there gets the
threshold, so such a test needs a final version of its own.
