.. ============================================================================
.. specification.rst  Bunch-crossing identifier design specification
.. ============================================================================

==========================================================
Drift-Tube Bunch-Crossing Identifier: Design Specification
==========================================================

1 Design
========

The design finds the bunch crossing of muon tracks in one drift-tube
superlayer of four staggered layers with 48 cells each. It runs on an
LFE5U-85F in the CABGA554 package, with the engine logic at 80 MHz and two
engine cycles per 25 ns crossing. The same image closes at speed grade 8 and
speed grade 7 with the same latency, pinout and output bits.

Three front-end boards stream TDC hits on LVDS links. The receivers align the
links, check every frame and put one entry per front-end crossing into a
crossing FIFO. A release stage hands the hits of crossing t to the cell groups
at crossing t + 12. Each of 24 overlapping cell groups has a hit store and a
mean-timer engine. The engine combines every new hit with the stored hits of
its group, solves the mean-timer relations for every three- and four-layer
shape and every laterality, corrects each solution for non-uniform drift and
accumulates it in per-crossing bins. A coincidence vote over the 24 engines
picks at most one primitive per crossing and drops duplicates. The primitive
leaves on an LVDS link exactly 40 crossings after its crossing. All frames also
enter a latency buffer and are read out over gigabit Ethernet when an accept
arrives.

The data path is shown below.

::

    link rx 0..2 -> crossing FIFO -> release, router -> store + engine 0..23 -> vote -> primitive tx
          \-> latency buffer -> event builder -> Ethernet MAC (RGMII) <-> register bridge
          \-> wire rate counters, spy capture (before the wire mask)

Every rule below is defined at crossing or engine-cycle granularity, so the RTL
is a deterministic function of the frame streams, the timing stream and the
registers. The bit-exact C++ model implements the same rules, and the top-level
testbench compares the two on every crossing. Ports, registers and what is seen
at them are in the Interface Specification.

2 Geometry and Units
====================

The units and the cell geometry used by every part of the design are given in
the following table.

============================  ==============================================
Quantity                      Value
============================  ==============================================
Crossing                      25 ns
Fine time unit (eighth)       3.125 ns, one eighth of a crossing
Cell width                    42.0 mm (two half cells of 21.0 mm)
Layer pitch                   13.0 mm
Stagger                       layers 1 and 3 shifted by half a cell
Layers, cells                 l = 0..3 (bottom to top), c = 0..47
Wire position                 X(l, c) = 2c + (l mod 2) half cells
Maximum drift time T_MAX      122 eighths (381.25 ns)
Engine drift model            distance d = T / T_MAX half cells (linear)
Angle range of the tables     abs(theta) <= 45 degrees from the layer normal
============================  ==============================================

A track at angle theta crosses layer l at x(l) = x0 + tan(theta) l (13/21)
half cells. Its hit in layer l is in the cell whose wire is nearest, so that
abs(x - X) <= 1. The laterality is R when x >= X and L otherwise.

The track generator and the correction table use a non-uniform drift relation,
which the engine does not know. With tau = T / T_MAX, the drift distance is
d(tau) = tau + kappa tau (1 - tau) with kappa = 0.10, so drift is faster near
the wire. Each drift time gets a Gaussian resolution of 4 ns and is then
truncated to eighths.

3 Hit and Frame Formats
=======================

3.1 Hit Word
------------

A front-end board serves 16 cells of every layer. Board b carries cells 16b to
16b + 15, and its channel number is {layer[1:0], cell_in_board[3:0]}. Its hit
word is defined in the following table.

=======  =====================  ============================================
Bits     Field                  Meaning
=======  =====================  ============================================
23:22    layer                  0..3
21:18    cell_in_board          0..15
17:6     crossing               crossing in orbit, 0..3563
5:3      fine                   eighths of a crossing
2:0      crc                    CRC-3 over bits 23..3
=======  =====================  ============================================

The CRC uses the polynomial x^3 + x + 1, starts from zero and takes bits 23 down
to 3 most significant first, with no reflection and no final inversion.

3.2 Lane Code
-------------

Each board sends one 32-bit frame per front-end crossing on four LVDS lanes at
320 Mb/s with a forwarded 160 MHz DDR clock. A lane sends 8 bits per crossing,
most significant first: a sync header h, its complement, and six payload bits.
Lane k carries payload bits 23 - 6k down to 18 - 6k of the scrambled frame
payload. Header h = 1 (bits 10) marks a set flag and h = 0 (bits 01) a clear
one. Headers 00 and 11 are invalid. The flags carried by the headers are listed
in the following table.

======  ===========  ==================================================
Lane    Header flag  Meaning
======  ===========  ==================================================
0       valid        the payload carries a hit
1       orbit        the frame is crossing 0 of the front-end's orbit
2       valid        copy of lane 0
3       orbit        copy of lane 1
======  ===========  ==================================================

The orbit mark therefore never takes a hit slot, and a board that sends a hit
every crossing loses nothing at the orbit boundary. An idle frame has the valid
flag clear and a zero payload before scrambling.

3.3 Scrambler
-------------

The 24-bit payload is added modulo 2 to a keystream from a PRBS23 generator
(x^23 + x^18 + 1). The 23-bit state s shifts left once per keystream bit, the
output bit is s[22] xor s[17], and that bit also enters at s[0]. The state is
set to all ones at the orbit frame, whose keystream is the first 24 outputs.
Each frame uses the next 24 outputs, and the first output of a frame is added
to payload bit 23. The primitive link uses the same code with its own orbit.

3.4 Lane Alignment and False Lock
---------------------------------

A 2-bit header cannot show an invalid header at every wrong bit offset for
every payload. For a lane with header h, the offsets 1 to 7 read the bit pairs
(not h, p5), (p5, p4) and so on up to (p0, next h). All of them are invalid
only when the six payload bits all equal not h and the next header equals not
h, so such a payload carries no information. The design therefore aligns by
statistics and not by a fixed code.

Each lane searches its eight bit offsets in turn. An offset is accepted after
64 consecutive frames with a valid header, and the search moves to the next
offset at the first invalid header. A locked lane returns to the search after
4 consecutive frames with an invalid header. With the scrambled payload each
wrong offset reads at least one payload bit in its header pair, and that bit is
random, so a wrong offset shows a valid header with probability 1/2 per frame.
A wrong offset is accepted with probability 2^-64 per visit, and it is left
after 2 frames on average. The worst search visits 7 wrong offsets, so a clean
lane locks within about 7 x 2 + 64 = 78 frames on average. With hit data that
is independent of the keystream, the false-lock probability is below 2^-61 per
search. A noisy wire with a constant payload cannot hold a wrong offset,
because the keystream changes its bits in every frame.

The eye training of the lane's input delay picks the first offset that the
search takes. The 64 frames are counted at that offset from the start of the
delay's move to the middle of the eye, so the move and the count overlap. An
invalid header during the move restarts the count at the same offset, and
the search moves on only after the delay has settled.

3.5 Frame Checks
----------------

A link runs once all four lanes are locked and deskewed and an orbit frame has
been seen, which restarts the descrambler and the link's frame count. In the
running state a frame is good when all four headers are valid, lanes 0 and 2
agree, lanes 1 and 3 agree, the orbit flag is set exactly at frame 0 of the
link's orbit, and, when the valid flag is set, the CRC is correct. Any other
frame is bad. A bad frame carries no hit and is flagged. An orbit flag in the
wrong place, or a lane that leaves lock, makes the link search again. The orbit
flag is lane 1's, and a lane 3 that disagrees with it makes the frame bad only.

4 Timing Stream
===============

The timing pair carries 4 bits per crossing at 160 Mb/s in fixed phase with the
bunch clock. The word is listed in the following table, first bit first.

=====  ==========  ==================================================
Bit    Field       Meaning
=====  ==========  ==================================================
3      orbit       this crossing is crossing 0 of the orbit
2      accept      trigger accept received in this crossing
1      resync      resynchronization command
0      parity      orbit xor accept xor resync
=====  ==========  ==================================================

The idle word is 0000. At a wrong word offset every command word shows a parity
error, so the decoder accepts an offset only after two orbit words 3564
crossings apart with correct parity on every word between them. The count
starts at the orbit word one orbit after the second. When that word is not an
orbit word with correct parity, the search starts again. In a clean stream
the count therefore starts at the third orbit word, two to three orbits after
the decoder leaves reset. An orbit word at the wrong place, or a parity error,
is counted, and three of them between two orbit words make the decoder align
again at the same tap while the count runs on. Meanwhile sync_ok stays set and
the words are decoded at the current alignment, so accepts and resyncs with
correct parity are taken as at any other time, and the orbit word that
completes the new alignment leaves the count unchanged. Only timing_locked
clears during the search. Commands are taken from the word after the one that
starts the count.

The DELAYF in front of the IDDRX1F covers half a bit in 128 taps, so it holds
at most one data edge. The delay is trained on the orbit words of the rule
above, so training costs no orbit word. The two aligning orbit words are taken
at tap 0, and the decoder then moves to tap 64, where the orbit word that
starts the count gives the alignment again. A change of alignment places the
data edge between taps 0 and 64, and the decoder settles at tap 127. Otherwise
it settles at tap 32. Every sample then lies at least 32 taps (0.8 ns) from an
edge. A move across the edge drops or repeats one bit. The move to tap 64 falls
between the second orbit word and the next, where no word is decoded, and the
move to the final tap never crosses the edge, so no decoded word is cut. The
orbit word that starts the count is looked for at the aligned offset and one
bit to either side, only at its own place.

The first bit of the word of crossing k must start between 7.8 ns before and
4.6 ns after the bunch-clock edge that starts period k, so that the decoder
places phase 0 on the first engine cycle of the period. This window is an
assumed figure of the timing distribution. Accept and resync words are decoded
three crossings after their own crossing.

The window follows from the tap at which the count starts. The IDDRX1F samples
the stream on both engine-clock edges, one bit time (6.25 ns) apart, and the
rising edge that starts phase 0 comes 6.25 ns after the bunch-clock edge, with
a falling edge at the bunch-clock edge itself. This holds with the bunch PLL in
phase with the bunch-clock pin, as in simulation, and a phase of the transmit
edge clock in hardware moves the window by the same amount. Behind 64 taps
(1.6 ns), a first bit that starts between 7.85 ns before and 4.65 ns after the
bunch-clock edge is first sampled either on that falling edge or on the rising
edge that starts phase 0, and the alignment tells which: alignments 0 and 2
put it on the rising edge, 1 and 3 on the falling edge. The word of crossing k
is then decoded in crossing k + 1, in phase 0 at alignments 0 and 1 and in
phase 1 at alignments 2 and 3, and the count is loaded with that age. The
final tap keeps the same mapping, because the move to it never crosses the
edge. The count-start tap must therefore lie between 63 and 65, and 64 leaves
50 ps at each end of the window. A word outside this range of 12.5 ns places
phase 0 one engine cycle off.

5 Clocks and Crossing Timebase
==============================

The engine clock is 80 MHz from the CLKDIVF of the 160 MHz transmit edge
clock, which the bunch-clock PLL generates. Every crossing has two engine
cycles, phase 0 and phase 1. The engine cycle number is E = 2C + phase, where C
is a free-running crossing count that equals the true bunch-crossing number of
the period containing the cycle. The decoder subtracts its own latency, so C
changes at the bunch-clock edge that starts a crossing, plus the fixed phase of
the engine clock. The in-orbit crossing is C modulo the orbit, and crossing 0
is the crossing whose timing word carries the orbit flag. The orbit word that
starts the count (section 4) also sets sync_ok, which stays set until an
engine reset. C is 0 at the orbit word that starts the count.

All internal hit times use the free-running count. A hit's in-orbit crossing is
converted to it at the receiver, modulo 3564. Stores and engines keep the low 6
bits, which is unambiguous because every comparison spans less than 32
crossings and every stored hit is invalidated at 30 crossings of age.

6 Link Receiver
===============

6.1 Crossing FIFO
-----------------

In the running state every frame, good or bad, writes one entry into a
512-entry asynchronous FIFO (one block RAM) towards the engine clock. The
entry holds the valid, bad and orbit flags, the 24-bit hit and the low 6 bits
of the frame's in-orbit crossing f. Frames received while the link searches are
not written.

6.2 Read Schedule
-----------------

The engine side reads frame f at crossing C with (C - 8) mod 3564 = f, so the
read delay D_R is 8 crossings. A head entry older than expected is discarded
and counted as stale. When the FIFO is empty, or its head is newer than
expected, the frame is missing. A missing or bad frame is flagged. The read
side presents, at phase 0 of crossing C for frame C - 8, the frame status, the
hit and its crossing.

6.3 Late Rule and Crossing Conversion
-------------------------------------

A hit of in-orbit crossing h in frame f is late when (f - h) mod 3564 exceeds
the front-end allowance A_FE = 4. A late hit is dropped and counted. Otherwise
its crossing is C_hit = (C - 8) - ((f - h) mod 3564) on the free-running count.
The decision depends on the frame count alone and never on clock-crossing
timing.

6.4 Loss and Relock
-------------------

A link that loses a lane or its framing is flagged from the first bad or
missing frame. It searches again, and it is good from the first orbit frame
after all four lanes have relocked. Eye training and lane lock take 76 to 161
frames from the end of an rx reset, depending on the phase of the lanes, so the
link can run from an orbit frame that starts 77 to 163 frames after it. After
a clock stop the clock monitor releases the rx reset 42 to 45 frames after the
clock returns (Clock and Reset Plan, section 3.2), and the link can run from
an orbit frame 125 to 209 frames after the clock returns. A lane whose search
also finds valid headers at a wrong bit offset for eight frames or more, in
about one link of fifty with hit data, takes longer, at most 223 frames after
a clock stop and 175 after an rx reset when the wrong offset holds for 16 to
19 frames. These figures come from 1,812 trials of the link receiver and its
clock monitor alone (unit test unit-relock), so every relock ends within the
256 frames of section 15. The model takes the link as good from the first
orbit frame at or after r + 256, where r is the first frame of the clean
input. The two agree whenever no orbit frame falls between r + 77 and r + 256,
and the testbench places its link faults so. A lost frame reaches the
lanes without valid headers, so the link counts it bad until a lane has seen
four invalid headers in a row (section 3.4), and every later frame up to that
orbit frame is missing. The other two links are not affected.

A clock monitor on the engine clock holds the rx domain in reset while its
forwarded clock is absent and releases it after the clock has been back for a
fixed time, so the gearing start-up runs again. A clock that stops also strands
the frames still inside the receiver, so the frame in progress on the latest
lane at the stop and the one before it are missing, and the one before that
can be missing as well, depending on where the stop falls against the lane's
gearing. The FIFO is reset on both sides whenever either side is in reset.

6.5 Phase Bound
---------------

The front-end clocks are locked in frequency to the bunch clock and wander in
phase by at most half a crossing (assumed). A frame that has not reached the
read side by its read crossing is missing, so a link whose phase leaves the
bound late is flagged frame by frame. A link whose phase leaves the bound
early delivers its frames sooner, and they wait longer in the FIFO, so its data
are unaffected until the FIFO depth of 512 frames. Frames that arrive before
the count starts are drained (section 14.2), so at start-up a link running k
crossings early loses at most its first k frames.

7 Release and Router
====================

7.1 Release
-----------

Hits of crossing t are released with the delay A = 12, in two parts. In phase
1 of crossing t + 11 the release takes, for each link and for frames t to t + 3
in ascending order, every good, unmasked and timely hit of crossing t, and
appends it to that link's release FIFO. Frame t + 4 is read only at crossing
t + 12, and its hit of crossing t is appended in phase 1 of that crossing,
ahead of the early part of crossing t + 1. At most five hits of one crossing
come from one link, one per frame, and over K crossings at most K + 4 hits
enter while 2K leave, so the backlog never exceeds 5 and a depth of 8 never
overflows. Each link's release FIFO gives one hit per engine cycle, the first
in cycle E = 2(t + 12) - 1.

Every hit enters its FIFO at least a cycle after its frame has been read, so the
head choice works on registered frames only, and the transport stage of
section 7.2 gives the route across the device a cycle of its own. The hits of
frames t to t + 3 reach the engines in the cycles in which a release at phase 0
of t + 12 without that stage would bring them, and a hit of frame t + 4 comes
at most two cycles later. At the nominal occupancy the model gives the same
efficiency and duplicates with either release (Release with a Transport
Stage, section 2).

The per-wire mask has one enable bit per channel (bit 64 link + channel), all
enabled after reset. A masked hit is never released. A hit takes the enable bit
in force as its frame f is read, in phase 1 of crossing f + 7, so a write that
takes effect at phase 0 of crossing X masks the hits of frames X - 7 and later
and leaves those of earlier frames to the old value, whichever part of the
release takes them. The rate counters and the spy see hits before the mask.

7.2 Group Map and Router
------------------------

Group g (0 to 23) covers cells 2g - 1 to 2g + 2 of every layer, clipped to 0 to
47, and its local cell index is j = c - (2g - 1). Every cell except the outer
ones of each layer belongs to two groups, g_hi = floor((c + 1) / 2) when it is
at most 23 and g_lo = g_hi - 1 when it is at least 0. Tracks within 45 degrees
span at most three cells of a layer, so at least one group holds all their
hits. A popped hit passes a transport register and the group's port register
and reaches the hit queue of each of its groups two engine cycles later, as
{layer, j, crossing[5:0], fine}. The two registers split the route across the
device from the head choice, because 24 port registers cannot all sit beside
the release. Groups 7, 8, 15 and 16 take hits
from two links and can receive two hits in one cycle. Both are taken, the lower
link first.

8 Mean-Timer Engine
===================

8.1 Hit Store
-------------

The store keeps one slot per cell, {valid, crossing[5:0], fine[2:0], parity}.
A new hit is written to its cell's slot and flips the slot's parity.
Overwriting a valid slot counts as a displacement. At phase 0 of every crossing
C, before that cycle's insertion, every slot whose crossing equals (C - 30) mod
64 is invalidated.

The ageing is the pairing window, so no slot is compared with the new hit. A
hit of crossing t is inserted at phase 0 of crossing t + 13 at the earliest,
and the store then holds crossings t - 16 to t. A hit inserted d crossings
later pairs with crossings t - 16 + d to t. Hits are inserted in release order,
so no slot holds a crossing later than the new hit's, except in the four groups
fed by two links, where a hit of crossing t + 1 from one link can be inserted
before the last hits of crossing t from the other. The arithmetic takes a
partner one crossing later as it takes an earlier one. A waiting hit is
inserted within a few cycles of the last issue cycle 2t + 35 of the hits
ahead of it, long before its 6-bit crossing could alias.
The parity tells two successive hits of one cell apart in the hit lists of
section 8.5.

One slot per cell instead of two costs 0.6 points of four-layer efficiency at
ten times the nominal noise and nothing at the nominal occupancy (Model
Efficiency Run, One Slot), and it removes the slot choices from job formation.

8.2 Hit Queue and Sequencer
---------------------------

Each engine has an 8-entry hit queue with two write ports (port a first). A hit
that finds the queue full is discarded and counted. Every engine cycle E the
sequencer does the following, in this order:

1. If the current job has lateralities left, the next one is issued.
   Otherwise, if the current hit has jobs left and E <= 2(t + 12) + 8, where t
   is the hit's crossing, the first laterality of its lowest remaining job is
   issued. A job of n lateralities takes n cycles. If E is later and jobs
   remain, all of them are dropped and counted once.
2. If the current hit had at most one cycle of issue left before step 1, and
   the queue is not empty, the head hit is popped and written into the store.
   The cycles left are the lateralities not yet issued of the current job and
   of every job not yet started, including jobs that step 1 drops in this
   cycle. The new hit's jobs are formed from the store as it is after the
   write, and the first of them can issue in cycle E + 1.

8.3 Jobs
--------

A shape is a set of three or four layers with a cell offset per layer. The
shapes and their lateralities are enumerated exactly from the geometry by the
table generator (section 8.6). For a new hit in layer l, cell j and crossing t,
every shape entry that contains layer l is taken in table order, and its
placement is fixed by the new cell. The entry is one job when every partner
cell lies within j = 0 to 3 and holds a valid slot, and it is skipped
otherwise. A partner's time is taken from its slot, with its crossing less t
taken modulo 64 in -32 to 31. Four-layer shapes come first in the table, so
four-layer jobs are issued first.

8.4 Lanes
---------

One lane evaluates the lateralities of a job, one per cycle in the order of
the shape entry. Four lanes, as first planned, measured about 7,000 LUTs per
engine out of context and two lanes about 4,000, which 24 engines cannot
afford on the device. One lane keeps the four-layer efficiency within a point
of four lanes (Model Efficiency Run, One Lane). For times t_l = 8 dt_l + fine_l
in eighths relative to the new hit's crossing, the lane computes the values of
the following table.

==================  =========================================================
Value               Definition
==================  =========================================================
N                   sum of c_l t_l, plus KT
t0                  floor(N / D), eighths
T_l                 t_l - t0, for every layer of the job
range check         -3 <= T_l <= T_MAX + 3 for every layer
r1, r2              four-layer only, see below
u                   s_p (t_j - t_i) + XDT for the same-side pair i < j
bucket              clamp(floor(u / 8), -32, 31)
angle, corr         correction table at {four, j - i, bucket}
o                   floor((t0 + corr) / 8)
kept                range check passed, straightness passed, -16 <= o <= 1
bin                 t + o
==================  =========================================================

For three layers a < b < c the mean-timer relation gives k = (c - b, a - c,
b - a), c_l = k_l s_l, D = sum of k_l s_l and KT = T_MAX sum of k_l X_l, with s_l
= +1 for R and -1 for L and all signs changed when D is negative. For four
layers the least-squares solution over the two collinearity constraints uses
q = (1, -1, -1, 1), cc = (-1, 3, -3, 1), A = q.s and B = cc.s, with weights
w_l = 5A q_l + B cc_l, c_l = w_l s_l, D = 5A^2 + B^2 and KT = T_MAX sum of w_l X_l.
Both forms are divided by their greatest common divisor. D is one of 2, 4, 6,
8 and 14, and floor(N / D) is the same for every positive common scale. All
laterality sums of k are zero, so X_l can be taken relative to the shape.

The range check has a margin of 3 eighths, about twice the time resolution,
because a hit close to the wire or to the cell edge otherwise fails with its
true laterality. A four-layer solution must also be straight. With y_l = T_MAX X_l + s_l T_l,
the second differences r1 = y0 - 2y1 + y2 and r2 = y1 - 2y2 + y3 must both lie
within plus or minus RB = 20 eighths. A track of 4 ns resolution gives a
spread of about 3 eighths in each difference, the drift non-linearity adds at
most 6 and the truncation of t0 at most 4, so RB keeps real tracks. A noise hit
that replaces a real one typically gives differences of 30 eighths and more
(section 16, case 1). out_of_window counts the lateralities that pass the range
and straightness checks with o outside -16 to 1, which the range check makes
impossible, so it stays at zero.

A four-layer job keeps only its straightest kept laterality, the one with the
smallest max(abs(r1), abs(r2)) and, on a tie, the later t0 (the earliest in
the entry on a tie of both), among those whose bin is still open when the
solution is applied (section 8.7). Two lateralities of
the same four hits are never both true, and keeping both would put a second
candidate of the same rank in a nearby bin. A track near the half-cell point
has a mirror laterality about as straight as the true one, with a t0 up to
16 crossings early. Its bin can already have been read when the job's last
laterality issues late, and the mirror would then be dropped as late while the
true solution is discarded, so a laterality whose bin would be late does not
compete. A vertical track midway between the wires ties its true laterality
with a mirror whose drift times all lie near T_MAX, so the tie goes to the
later t0, the shorter drift times (Design Review, S1).

The same-side pair is, among the job's layer pairs with equal laterality, the
one with the smallest layer distance, then the lowest first layer. Every
laterality that passes has such a pair. XDT is T_MAX (X_j - X_i).

8.5 Bins and Accumulation
-------------------------

Each engine has a ring of 32 bins, slot b mod 32, each holding {valid, tag =
b[5:0], q, cnt, angle, hits}. Quality q is 2 for four-layer solutions and 1 for
three-layer ones. hits holds, per layer, {present, j, parity} of the hits that
made the bin's best solution, and j and parity are not defined for a layer
without a hit.

A kept three-layer solution whose laterality is issued in cycle x enters the
solution queue in cycle x + 5. The kept solution of a four-layer job enters it
in cycle x + 5 after the job's last laterality is issued in cycle x. Each cycle
the engine first applies the head of the queue to its bin and then appends the
new solution. At most one solution enters per cycle, so the queue never holds
more than one and every solution is applied in cycle x + 6. The queue full
event of the two-lane engine can no longer occur, and its counter stays at
zero. A solution applied after cycle 2(b + 36) - 1, when its
bin has already been read, is dropped and counted as late. Applying a solution
of quality Q to its bin works as follows. An invalid slot or one with another
tag starts empty. A higher quality replaces the bin's best, with cnt = 1, the
solution's angle and its hits. An equal quality adds 1 to cnt, up to 15. A
lower quality changes nothing. At phase 0 of crossing C the slot of bin C - 10
is cleared. An empty bin presents rank zero, and its angle and hits are not
defined, because neither the vote nor the ghost rule reads them under rank
zero.

One application per cycle keeps the bins in simple storage with one write
port, which the area of 24 engines needs. The readout copies of the bins in
block RAM and the ghost list are written in the cycle after the application,
from registers, so that no route from the rank comparison reaches a block RAM
column. A read of a bin with a write still pending, or written in the read
cycle, takes the pending word, and the ghost rule compares a pending entry in
place of the entry that it replaces, so the engine presents exactly what this
section describes.

A four-layer solution that raises its bin to quality 2 also enters a 4-entry
ghost list {bin, hits}, which drops its oldest entry. At phase 0 of crossing C
an entry whose bin equals (C - 53) mod 64 is invalidated, so a live entry is
never older than the oldest bin a candidate compares with, and its 6-bit bin
never aliases. At phase 0 of crossing C
= n + 36 the engine presents bins n and n + 1 as they are after every
accumulation up to cycle 2C - 1. A three-layer candidate in bin n is a ghost,
and is suppressed and counted, when a ghost-list entry of another bin m with
abs(m - n) <= 16 holds all its hits. Such candidates come from wrong
lateralities of a track whose four-layer solution lies elsewhere (section 16,
case 2).

8.6 Tables
----------

The mean-timer tables are produced by the committed table generator from the
cell geometry alone, and its generated listing (Mean-Timer Tables) is part of
this specification. For every set of three or four layers, every choice of cell
offsets and every laterality, the allowed track positions and slopes within 45
degrees form a region bounded by straight lines. The generator finds it exactly
in rational arithmetic by enumerating its vertices, and tabulates a pattern only
when the region has positive area and its denominator is not zero. The offset
step between any two layers is at most two cells, so every pattern fits in the
four cells of a group.

This gives 8 four-layer shapes with 26 lateralities and 20 three-layer shapes
with 48 lateralities, 28 entries and 74 items in all. The 16 lateralities with
every hit on one side are left out. Every item is proved on exact rational
tracks inside its region (1,950 cases with three values of t0). In each case the
equation returns the true t0 exactly, r1 and r2 of four-layer items are zero,
and the same-side pair gives u = 122 (x_j - x_i). The check mode repeats these
proofs on the committed table files and fails on any difference.

The correction table comes from a fixed grid of 400 positions over one cell
period and 720 angles within 45 degrees, with the drift relation of section 2.
Each grid track is evaluated as its four-layer item and as each of its
three-layer subsets, without time quantization, and only solutions with
0 <= T_l <= T_MAX in every layer that pass the straightness check are kept. For every class {four, dz} and bucket of
the measured u, corr is minus the mean of the engine's t0 less the true t0,
rounded half away from zero. The linear drift reads about 2 eighths early, so
corr is 0 to +3, and the remaining mean bias is at most 0.32 eighths in any
class. The truncation of hit times and of t0 adds about -1 eighth, which the
collision phase of section 15 absorbs. The angle code is the angle of the bucket
centre divided by 3 degrees, rounded and clamped to plus or minus 15.

8.7 Engine Timing
-----------------

A hit of crossing t leaves its release FIFO in cycle 2(t + 12) - 1 at the
earliest (2(t + 12) + 1 from frame t + 4), reaches the hit queue two cycles later,
is inserted in the next cycle and issues its first job after that. Its last job starts by cycle 2(t + 12) + 8, and the
last laterality of a four-laterality job started then issues in cycle 2t + 35.
A kept solution lands in a bin b >= t - 16, whose last application cycle is
2(b + 36) - 1 >= 2t + 39, and a laterality issued in cycle y is applied in
cycle y + 6. So a solution is late only when it was issued after cycle
2t + 33 and lands in bin t - 16, and it is then dropped and counted.
Bins written at crossing C are at most C - 11, so clearing bin C - 10 never
removes a live bin, and the ring holds every bin from C - 41 to C - 10.

8.8 Engine Structure and Area
-----------------------------

The planning limit of an engine with its store is 1,450 LUTs, counted as
nextpnr counts them (a CCU2C as two, a 16 x 4 LUT RAM as six), and every
engine must reach 106.7 MHz out of context, a third above the engine clock.
The one-lane engine with two slots per cell took 2,594 LUTs with two hit ports
(commit f29f4ff). One slot per cell removes the 32 window tests, the slot
choices of the sequencer and half of the store and its ageing compares. The
budget of each block, and what the engine with two hit ports takes in
synthesis of the whole design at commit a8f1d08 (Place-and-Route Runs after
the Bin Ring and Vote Depth Cuts, section 3), are given in the following
table.

=================================  ======  ========  ==========================================
Block                              Budget  Measured  Basis of the budget
=================================  ======  ========  ==========================================
Hit queue, head, store, ageing,    350     651       8 x 13 LUT RAM, pointers, count, head,
sequencer and operand fetch                          16 slots with one compare each,
                                                     lowest-entry select, shape word,
                                                     laterality count, deadline, pop,
                                                     4 x 4 x 10 LUT RAM
Job flags                          80      108       28 entries, partner cells by the new j
Lane                               600     487       section 8.4, divider and corrections in
                                                     block RAM
Bins, solution queue, ghost list   420     527       section 8.5, readout ring in block RAM
Total                              1,450   1,773     1,663 with one hit port
=================================  ======  ========  ==========================================

The engine misses its budget by 323 LUTs with two hit ports and 213 with one.
The first row holds most of it, of which the LUT RAM of the hit queue and the
operand copy takes 120 and the ageing compares of the 16 slots about 75. The
bins took 430 LUTs until their block RAM writes and ghost-list push moved a
cycle after the apply (section 8.5). The forwards of the pending words into
the readout, the pending ghost entry and the bins' own count copy add 97,
because the single-cycle apply missed the engine clock in the full device.
The lane is within its budget, because the item words carry the signs and
curvatures of its sums, which enter the carry cells directly (Mean-Timer
Tables, section 4). The tables stay in block RAM (items, quotients,
corrections and two readout copies of the bin ring, five per engine).

9 Coincidence Vote
==================

At crossing n + 36 every engine gives its rank r = (q, cnt) and hits for bins n
and n + 1 and the ghost flag for n. The vote keeps last crossing's values as n -
1, and compares raw ranks lexicographically. A candidate (g, n) with r > 0 that
is not a ghost is dropped as a duplicate in the following cases:

1. r(g, n - 1) >= r(g, n) or r(g, n + 1) > r(g, n), so a track split over two
   bins of its group keeps the earlier bin on a tie;
2. a neighbour h = g - 1 or g + 1 has a candidate in bin m = n - 1, n or n + 1
   that shares a hit with it in their shared cells, and r(h, m) > r(g, n), or
   the ranks are equal and either m < n, or m = n and h < g, or m = n and the
   neighbour's candidate is a ghost.

The shared cells of groups g and g + 1 are cells j = 2 and 3 of group g, which
are j = 0 and 1 of group g + 1. Two candidates share a hit when some layer has a
present hit in both at the same cell and parity. A track seen only by one group
is never suppressed by an unrelated track in the next group. The survivor of
highest rank wins, the lowest group on a tie. The primitive of crossing n is
ready at phase 1 of crossing n + 38.

At the nominal occupancy 0.24 duplicates remain per correct primitive (Model
Efficiency Run, Laterality Ties and Neighbour Ghosts). Almost all are
three-layer copies 2 to 10 crossings from the track. A copy of a four-layer
track survives when the four-layer solution lies in another group without a
shared hit, or lands after the copy's bin is read at n + 36, and the latency
budget of section 11 leaves no crossing to wait for it. A copy of a
three-layer track has no four-layer solution to mark it as a ghost.

10 Primitive Word and Output
============================

The primitive word of crossing n is defined in the following table.

=======  =============  ======================================================
Bits     Field          Meaning
=======  =============  ======================================================
23:22    quality        0 none, 1 three layers, 2 four layers
21:17    group          winning group
16:12    angle          angle code, signed, 3 degree steps
11:8     count          solutions at the best quality, saturated at 15
7:5      fine           reserved for the fine time, zero
4        link flag      a contributing link lost a frame in [n, n + 20]
3        sync flag      not synchronized, or inside the resync window
2:0      crossing       n mod 8
=======  =============  ======================================================

The contributing links are those that feed the winning group. With no primitive
every link counts. A crossing's decision depends on hits up to n + 16 + A_FE, so
a frame lost anywhere in that span makes the result doubtful, and the flag is
known by crossing n + 28. The output frame carries the primitive word as its
payload, with the valid flag set when the quality is not zero. The frame sent in
bunch period k carries the orbit flag when k mod 3564 = 0, and the scrambler
restarts there. The frame with crossing n's primitive leaves in bunch period n +
40, its first bit within the first half of that period.

11 Latency Budget
=================

The latency from a crossing to its primitive on the pins is counted in the
following table, for the latest hit that can contribute to bin n.

======================================================  =========  =========
Step                                                    Crossings  Reaches
======================================================  =========  =========
Latest hit kept for bin n (drift, correction)           16         n + 16
Release delay A                                         12         n + 28
Sequencer, lanes and solution queue (9 + 6 + 1 cycles)  8          n + 36
Vote pipeline                                           2          n + 38
Formatter, serializer and pins                          2          n + 40
======================================================  =========  =========

The release delay is derived from the front-end side. A hit of crossing t may
leave in frame t + 4 (A_FE). Serialization takes 1 crossing, the cable 1
(assumed), the front-end phase 1 (half a crossing each way), the receiver 2.5
and the FIFO with its synchronizers 2.5, so frame t + 4 is readable at t + 12
and the read delay D_R = 8 fits. The testbench checks the limit at both extreme
phases of every forwarded clock.

12 Readout
==========

12.1 Latency Buffer
-------------------

Each link has 1,024 frame slots indexed by the frame's crossing, each a 32-bit
word {valid, bad, hit[23:0], f[5:0]} with a SECDED (39,32) code. The slot of
frame C - 8 is written in phase 1 of crossing C, from frame 0 on, when the
frame leaves the link's crossing FIFO. valid is the valid flag of a good frame,
taken before the wire mask and the late rule, and the hit field is zero when
valid is clear. A missing or bad frame writes its slot with valid clear, bad
set and its own f, so no slot keeps an older frame's word past its turn. It
holds every frame for 1,024 crossings (25.6 us), which covers the assumed
accept latency of 12.5 us plus the window. A primitive ring keeps the
primitive words of the last 1,024 crossings, and the word of crossing n is
written in phase 0 of n + 39. An engine reset clears every slot and ring
entry to the code of a zero word, which takes 1,024 cycles and ends long
before the count can start.

The code is the extended Hamming code of the model (``secded_encode``): 32 data
bits, six Hamming check bits and an overall parity bit. A read with one bit in
error is corrected and counted, and a read with two is flagged, counted and
gives no hit. Each slot read counts once, so a slot shared by two events counts
twice. ECC_INJECT applies to the first link 0 write that starts after the
cycle of the request, and a double request wins over a single one.

12.2 Event Builder
------------------

An accept received in crossing a refers to crossing c = a - ACCEPT_LATENCY
(500 after reset, assumed). ACCEPT_LATENCY and W are taken in the cycle that
delivers the accept, in phase 0 of a + 3. The event reads frames c to
c + W + A_FE of each link and keeps the hits whose crossing lies in c to
c + W - 1, with W = 16 after reset. A slot whose f differs from frame f's low
six bits holds an older frame and gives no hit. The event words are listed in
the following table.

===========  ================================================================
Word         Content
===========  ================================================================
header 0     {4'hA, event_number[27:0]}
header 1     {orbit[19:0], c[11:0]}, orbit the orbits from the count start to
             crossing c, modulo 2^20
header 2     {W[7:0], hit_count[7:0], prim_count[7:0], flags[7:0]}
hit          {link[1:0], 6'b0, hit[23:0]}, in link and frame order
primitive    {offset[7:0], primitive[23:0]}, for quality not zero
trailer      {4'hF, word_count[27:0]}, word_count the words of the event,
             headers and trailer included
===========  ================================================================

The flags are ECC corrected (bit 0), ECC uncorrected (bit 1), derandomizer
overflow (bit 2) and one bit per link for a missing or bad frame in the span
(bits 5:3). Five hits of one crossing on one link occupy five frames and all
enter the event. The event number counts accepts from 0 after an engine reset,
dropped accepts included, and events leave in accept order.

The builder reads the three links of one frame in one cycle, with the
primitive ring beside them, and then writes the event one word per cycle. It
is busy W + 27 + hits + primitives cycles on a full event, at most 202 at
W = 32 and 107 for the 48-hit peak event at W = 16, so at 100 kHz it is busy
13 % of the time at the peak. A short event takes 14 cycles. The model reads an
event at its accept crossing, and the builder reads it when it takes the
accept. The two agree when no slot of the span is written in between and
every primitive of the window is in the ring, which holds for

    W + 40 <= ACCEPT_LATENCY <= 1,024 - q,

where q is the number of crossings that the accept waits behind earlier
events. Outside this range a slot of the span can hold the frame 1,024
crossings later, whose low six bits of f equal the expected ones unless an
orbit boundary lies between, so the f check does not remove it.

Events leave through the derandomizer, an asynchronous FIFO of 2,048 words from
the engine to the eth domain, which the MAC drains at 125 MB/s against about
22 MB/s at the peak event of the requirements. The room is 2,048 words less
the words written and not yet read, with the read count brought back to the
engine domain in Gray code, so the room is never overstated. Every word frees
its place as soon as the MAC reads it, and an event that is still being sent
already makes room for the next one, so no event is made short while the words
read have left room for it. The builder decides in the fifth cycle after it
takes an accept, on the room formed from the read count of the third cycle.
Accepts wait in a queue of sixteen and are taken in order. The rules are
given in the following table, where waiting is the number of accepts in the
queue behind the one taken.

===============================================  ==================================
Condition                                        Outcome
===============================================  ==================================
accept finds sixteen waiting                     dropped, counted
accept finds four or more waiting                marked short
taken, not marked, room >= 4 W + 19 + 4 waiting  built in full
taken otherwise, room >= 4                       short event, counted
taken otherwise                                  dropped, counted
===============================================  ==================================

4 W + 19 words is the largest event, 3 + 3 (W + 5) + W + 1. A short event has
its three header words and its trailer, with hit and primitive counts zero and
flag 2 set. Keeping four words free for each waiting accept means that an
accept is dropped outright only when even its short event would not fit. The
FIFO has no room while either side is in reset, as the engine side sees it. An event whose writing meets a
FIFO in reset is abandoned, and its remaining words are not written, so the
reader never receives part of an event after the FIFO reopens. An engine reset
also cuts the event that the reader is taking, and that event is not sent. The events built counter counts every event written in full or
short, and the overflow counter every short or dropped accept.

13 Counters and Spy
===================

The wire rate counters keep one counter per wire in each rx domain, counted
on every good frame with the valid flag set and before the mask, over a gate of
a programmable number of the link's orbits (1 after reset). At the end of each
gate the counts are frozen for reading and the next gate starts from zero in
a third bank, which was cleared while the gate ran. RATE_GATE reaches each rx
domain at the start of its next gate. The first gate starts at the link's first
orbit frame of a run.

The spy captures 1,024 consecutive frames of one chosen link in its rx domain,
or of the primitive stream in the engine domain, from a programmable orbit and
crossing (Interface Specification, section 3). Both are read through the
tagged register handshake while frozen.

The event counters of the engine domain (links, engines, vote, readout) count
every event pulse exactly. Each counter saturates at 2^32 - 1 and clears when
read, and an increment in the cycle of its read is kept in the next value.

14 Reset, Start-Up and Resynchronization
========================================

14.1 Reset of One Domain
------------------------

Each clock domain has its own reset, asserted asynchronously and released
synchronously. What a reset of each domain alone does is given in the
following table.

===========  ==================================================================
Domain       Effect of its reset alone
===========  ==================================================================
rx_k         link k searches again from reset, its FIFO is reset on both sides,
             its frames are missing until it relocks at an orbit frame, the
             other links are unchanged
engine       timing decoder, counters, release, stores, engines, vote and
             output restart, every link FIFO is reset on both sides, output
             frames carry the sync flag until the orbit word that starts the
             count (section 4) and for 40 bunch periods after it
eth          held while eth_ref_clk is absent (Clock and Reset Plan, section
             3.2), MAC and register bus restart, the event FIFO and the eth_rx
             FIFO are reset on both sides, no register access is taken, the
             spies keep their captures
eth_rx       the receive side restarts, the eth_rx FIFO is reset on both sides,
             frames cut short are discarded
===========  ==================================================================

The primitive link's framing and output cells take only the transmit start-up
reset, so a frame still leaves every bunch period on a running forwarded clock
during an engine reset. The frame in progress when the reset asserts leaves
whole, and the next ones are pre-count frames (section 14.2) that keep the
place of the earlier frames in their periods. The soft reset asserts the
engine reset on an engine clock edge (Clock and Reset Plan, section 3), so
every frame is either the old count's frame or the pre-count frame.

Every asynchronous FIFO is reset on both sides when either side is reset. The
other side sees the reset through a synchronizer, closes two or three of its
own cycles later and is reset a cycle after that. The FIFO reopens only after
both sides have left reset, so no FIFO ever replays old contents. No port takes
a transfer while its own side is in reset, and words written before the write
side sees a reset of the read side are discarded.

14.2 Start-Up
-------------

Until the first orbit marker nothing is processed. Output frames leave empty
with the sync flag (word 000008, scrambled with the orbit-frame keystream), and
link FIFOs are drained. Before the count starts, the engine cycle that begins a
bunch period is not known, so these frames may start in either half of their
period. The decoder raises sync_ok one or two crossings after the count starts,
so the frames of the first four periods of the count may still leave in this
form. From the fifth period on, every frame follows the count. Where the
frames move to the first half, one frame of the first four periods of the count
is cut, and a receiver locked on the earlier frames relocks. The crossing count starts at the
marker, and crossings from it on are processed. Hits of crossings before the
marker are never released, so the primitives of those crossings, which leave in
the 40 bunch periods after the marker, carry the sync flag and no primitive.

In crossings S to S + 7 of a count that starts at S, the read side of each link
reads frames S - 8 to S - 1. These frames were drained before the count
started, so the read side can flag some of them missing. Every user of the
frame status takes it from frame S on, read in crossing S + 8: the release
(section 7.1), the link flag of the primitive (section 10) and the link frame
counters. The status of the earlier frames has no effect and is never counted.

14.3 Resynchronization
----------------------

A resync word at crossing k clears the release FIFOs, stores, hit queues, jobs
and bins at the first orbit start C0 at or after k + 3, and hits of crossings
before C0 are never released. The timing decoder and the link receivers keep running. Primitives of
crossings C0 - 36 to C0 + 16 carry the sync flag and no primitive. The clear
also drops the solutions in the lanes and the solution queue, and the vote
keeps its values of the previous crossing. VOTE_COUNT counts no primitive of
the flagged crossings and every duplicate dropped in them.

15 Assumed External Figures
===========================

The requirements give no value for the figures in the following table, so the
design assumes them.

==================================  ===========================================
Figure                              Assumed value
==================================  ===========================================
Front-end allowance A_FE            4 crossings
Front-end phase wander              plus or minus half a crossing
Cable delay                         1 crossing
Lane-to-lane skew within a link     at most 2 bit times
Accept latency                      500 crossings (12.5 us)
RGMII PHY delay mode                PHY adds the transmit and receive delays
Frame loss to relock input          clean input for 256 frames before an orbit
Collision phase                     4 eighths after the start of the crossing
==================================  ===========================================

16 Worked Cases
===============

The cases below come from the review of the plan and fix the rules above.

1. Noise in a four-layer fit. The case was worked with T_MAX = 380 ns. A track
   at the start of crossing n with sides R, L, R, L on layers 0 to 3 has hits at
   76, 285, 114 and 247 ns. If layer 1 loses its hit and a noise hit at 95 ns
   replaces it, the least-squares t0 is -71 ns and every drift time lies in
   range, but r1 and r2 are both about -95 ns (30 eighths). The straightness
   check rejects it.
2. Wrong laterality. For the same track, layers 0 to 2 with sides L, L, R give a
   valid three-layer solution at -76 ns, three crossings early with the
   collision phase of section 15. When the track's four-layer solution reaches
   the ghost list before the early candidate is read, at n + 33, the candidate
   is suppressed as a ghost. With one lane the job that forms the early
   candidate can also be cut at the deadline when the last hit brings several
   jobs of two or more lateralities each. A track whose last hit comes later than
   n + 14 reaches the ghost list too late, and the copy leaves as a duplicate.
3. Link drop before a track's last hit. The link flag covers frames n to n + 20,
   so a primitive whose later hits were lost with a link is flagged.
4. Lane code. Section 3.4 replaces the impossible fixed-code proof by
   scrambling and a run of 64 valid headers.
5. One-sided FIFO reset. Section 14.1 resets every asynchronous FIFO on both
   sides.

17 Model Files and Driver
=========================

The bit-exact model is a C++17 library (``libdtbx_model.a``, interface
``model/include/dtbx/model.h``) with the driver ``dtbxsim``. The driver
generates a scenario and its link and timing streams (``gen``), runs the
design model on streams read from files (``run``), measures the
crossing-identification efficiency (``eff``), and builds and checks the
Ethernet frames of the readout link (``request``, ``decode``). The readout
link is modelled at the level of frames and bus operations. The Ethernet
frames and the Ethernet unit are in ``ethernet.cpp``, the register map and
register file in ``registers.cpp``, and the accept queue, derandomizer and
spy in ``readout.cpp``. Every file is plain text with
one record per line and fields separated by spaces. Its first line is a title
``# dtbxsim KIND 1``, where the final number is the format version. Other
lines beginning with ``#`` are comments. Crossing values are scenario crossing
indices, index 0 being the first crossing of the scenario, and hit times are in
eighths of a crossing from the start of crossing 0. Hexadecimal fields carry no
prefix and have a fixed number of digits. A reader rejects a file with a
missing title, a short or long line, or an index out of sequence.

17.1 Driver Commands
--------------------

The commands are listed in the following table.

====================================  =============================================================
Command                               Action
====================================  =============================================================
``dtbxsim gen [options] DIR``         writes ``scenario.txt``, ``link0.txt`` to ``link2.txt`` and
                                      ``timing.txt`` into DIR
``dtbxsim run [options] IN [OUT]``    reads the link and timing files of IN, writes the output,
                                      primitive, event, counter, readout and rate files (and
                                      ``trace.txt``, ``spy.txt`` and ``replies.txt`` when asked)
                                      into OUT, or into IN
``dtbxsim eff [options]``             generates, runs with the trace and prints the efficiency
                                      report, ``--report FILE`` and ``--misses FILE`` keep copies
``dtbxsim request [options] OP...``   prints the bytes of a request frame in hexadecimal, from the
                                      preamble to the CRC, with 1 to 32 operations ``r:ADDR`` or
                                      ``w:ADDR:DATA``
``dtbxsim decode HEX``                checks a frame as the design transmits it and prints its kind,
                                      sequence and operations or event words, or ``error NAME``
                                      with exit code 1
====================================  =============================================================

The request options are ``--sequence N`` [0], ``--source MAC`` (six
hexadecimal bytes separated by colons) [02:00:00:00:00:01], ``--broadcast``
for the broadcast destination instead of the board's, and ``--preamble N``
[7]. Addresses and data are hexadecimal without a prefix.

The generator options are listed in the following table. Values in
brackets are the defaults.

==============================  ===============================================================
Option                          Meaning
==============================  ===============================================================
``--seed N``                    random seed [1]
``--crossings N``               scenario length [20000]
``--first-orbit N``             index of the first orbit word and front-end orbit frame [300]
``--tracks MU``                 mean tracks per crossing, Poisson [0]
``--max-angle DEG``             angles uniform in plus or minus DEG [45]
``--x0-range A:B``              track position at layer 0, half cells, uniform [-2:98]
``--inefficiency P``            probability that a layer records no hit [0]
``--noise HZ``                  noise rate per wire [0]
``--resolution NS``             Gaussian time resolution [4]
``--kappa K``                   drift non-linearity [0.10]
``--phase E``                   eighths from the crossing start to the muon passage [4]
``--allowance N``               front-end allowance, more than 4 lets late hits through [4]
``--accept-rate P``             accept probability per crossing [0]
``--accept-after N``            no random accept before index N [0]
``--accept N``                  accept word at index N, repeatable
``--resync N``                  resync word at index N, repeatable
``--parity-error N``            timing word N sent with wrong parity, repeatable
``--dead L:C``                  dead wire, layer L, cell C, repeatable
``--track N:DEG:X0[:exact]``    placed track, ``exact`` removes resolution and inefficiency
``--loss K:FIRST:END[:stop]``   link K frames FIRST to END-1 not received, ``stop`` also
                                stops its forwarded clock
``--corrupt K:N:KIND``          frame N of link K with KIND ``crc``, ``header`` (lane 0
                                header 00), ``lanes`` (lane 2 valid flag inverted) or
                                ``orbit`` (orbit flag inverted)
==============================  ===============================================================

The design options are listed in the following table.

==============================  ===============================================================
Option                          Meaning
==============================  ===============================================================
``--wire-enable K:HEX``         WIRE_ENABLE of link K, 64 bits [all ones]
``--latency N``                 ACCEPT_LATENCY [500]
``--window N``                  WINDOW [16]
``--gate N``                    RATE_GATE in orbits [1]
``--sync N``                    take the orbit word at index N as the count start
``--memory-error K:N:HEX``      invert the bits HEX of the 39-bit code word written for
                                frame N of link K
``--write N:ADDR:DATA``         register write reaching its domain at phase 0 of index N,
                                repeatable
``--drain MODE``                derandomizer drain, ``immediate``, ``line`` or
                                ``schedule[:CYCLE,...]`` [immediate]
``--eth-reset FIRST:END``       eth domain in reset from engine cycle FIRST to END - 1,
                                repeatable
``--builder-cycles N``          builder cycles per full event [3 (W + 5) + W + 8]
``--spy S:START:N``             spy source S, SPY_START in hexadecimal, armed at index N,
                                writes ``spy.txt``
``--request OP,...``            request executed on the registers after the run, repeatable,
                                writes ``replies.txt``
``--trace``                     write ``trace.txt``
==============================  ===============================================================

17.2 Link and Timing Files
--------------------------

``link0.txt`` to ``link2.txt`` (title ``frames``) hold one line per crossing
index: ``index state valid orbit hit lanes``. The state is ``S`` for a frame
sent and received, ``L`` for a frame lost on the way (the testbench sends
invalid bits) and ``C`` for a frame lost with its forwarded clock stopped.
``valid``, ``orbit`` (0 or 1) and ``hit`` (6 digits) are the front end's
intent and are not read by the model. ``lanes`` (8 digits) is the frame as
sent, lane 0 in the first two digits, each byte sent most significant bit
first. The model reads only the state and the lanes, so a test can edit the
lanes to inject any fault.

``timing.txt`` (title ``timing``) holds ``index word`` per crossing, the word
being one hexadecimal digit {orbit, accept, resync, parity}, sent most
significant bit first.

17.3 Output Files
-----------------

``output.txt`` (title ``output``) holds the primitive link frame of every
bunch period: ``index valid orbit word lanes``, with the 24-bit payload
before scrambling and the four lane bytes as sent. ``primitives.txt`` (title
``primitives``) lists the crossings that have a primitive:
``crossing word quality group angle count link sync``.

``events.txt`` (title ``events``) holds one event per line:
``accept crossing`` followed by the event words, 8 digits each, header first
and trailer last. ``accept`` is the index of the accept word and ``crossing``
the index of crossing c.

``counters.txt`` (title ``counters``) holds ``sync S`` (the index where the
crossing count starts, -1 if never), one ``engine g`` line per group with the
counters ``overflow``, ``cut``, ``displaced``, ``out_of_window`` and
``ghost``, one ``link k`` line per link with ``frames_ok``, ``missing``,
``bad``, ``hits``, ``late``, ``stale``, ``masked`` and ``relocks``, a
``vote`` line with ``primitives`` and ``duplicates`` and a ``timing`` line
with ``parity_errors``, ``misplaced_orbits``, ``accepts`` and ``resyncs``,
and a ``readout`` line with ``events_built``, ``ecc_corrected``,
``ecc_uncorrected`` and ``overflows``. Every counter is a total over the run. The engine, vote, timing and link frame
and hit counters count from the count start, the relock counter from the first
crossing (the first lock is not a relock).

``rates.txt`` (title ``rates``) holds one line per closed rate gate:
``link end_frame`` and 64 counts, channel 0 first.

``readout.txt`` (title ``readout``) holds one line per event written to the
derandomizer: ``number accept crossing taken written left sequence short``.
``taken``, ``written`` and ``left`` are engine cycles, ``left`` and
``sequence`` are -1 for an event lost to an eth reset, and ``short`` is 1 for
a short event. A comment line ``# dropped A`` lists each accept dropped
outright. ``events.txt`` lists the same events with their words.

``spy.txt`` (title ``spy``) holds ``index word known`` for every captured
frame, after a comment line with the source, start, arm index, first frame
and count. ``replies.txt`` (title ``replies``) holds ``request operation
write status address data`` for every operation of the ``--request``
options, executed in order on the register state at the end of the run.

``trace.txt`` has no title and is for reading only. Each line starts with the
absolute engine cycle 2 x index + phase and the group, then one of
``qdrop``, ``pop``, ``cut`` (hit records with layer, j, crossing, fine,
parity and job count), ``issue`` (shape entry, hit nibbles
and, per lane, ``kept:binN``, ``window:binN``, ``range:t0=T`` or
``straight:t0=T,r=R``), ``acc``, ``read`` and ``vote``.

17.4 Scenario File
------------------

``scenario.txt`` (title ``scenario``) records the generator settings
(``config`` lines), dead wires, link faults, and the truth: one ``track``
line per track with its index, crossing, angle, x0 and per layer
``cell``, laterality ``R`` or ``L``, ``:``, drift time in eighths, and ``x``
when no hit was recorded, then one ``hit`` line per hit (``board layer cell
time track``, track -1 for noise), and the ``accept`` and ``resync``
indices. The model does not read this file back.

17.5 Rule Readings in the Model
-------------------------------

The model takes the following readings where the rules leave a choice.

* The timing decoder is aligned at the second of two orbit words 3564
  crossings apart with correct parity on every word between them, and the
  count starts at the orbit word one orbit later (the third in a clean
  stream). When that word is not an orbit word with correct parity, the
  search starts again. ``--sync`` overrides this. The design trains its
  delay tap on the same orbit words, so the testbench takes the model's
  count start from the timing stream alone and requires the design's to
  equal it.
* The front end sends a hit of crossing h in frame h at the earliest. At
  the start and after a relock a link runs from the first orbit frame at or
  after r + 256, where r follows the last frame that was absent or had an
  invalid header.
* Frames before the count start are drained: they are never flagged and
  their hits are never released. Primitives of crossings before the count
  start carry the sync flag, and every later crossing is processed.
* Before the count start every output frame carries the word 000008 with the
  valid and orbit flags clear, scrambled with the orbit-frame keystream. From
  the count start on, the frame of period k carries crossing k - 40 and the
  orbit flag when k is crossing 0 of an orbit, the first of them at the count
  start itself.
* The receiver's frame count runs from the orbit frame at which the link
  started to run. Written frames enter a 512-entry FIFO in arrival order, and
  the read for frame (C - 8) mod 3564 drops older heads as stale and finds the
  frame missing when the head is newer or the FIFO is empty. A frame that
  arrives in crossing index i can be read from index i + 8 on. An orbit flag away from count 0, or four invalid headers in
  a row on one lane, makes the frame bad and the link search again. A clear
  orbit flag at count 0 makes the frame bad only.
* A hit reaches the hit queue two cycles after its release pop and can be
  popped by the sequencer one cycle later. A hit finds the queue full when
  the entries held at the start of the cycle plus those written earlier in
  the cycle are eight, whatever the sequencer pops in that cycle.
* The solution queue and its timing follow section 8.5 exactly, so the
  model and the RTL agree on every drop and every late solution.
* The ghost list keeps 6-bit bins and compares them modulo 64, and its
  entries age out as section 8.5 says.
* A resync also clears the router and transport stages and the ghost lists,
  and resets the store parities. The early part of crossing C0 - 12, released
  in phase 1 of C0 - 1, is cleared with the release FIFOs, and neither part of
  a crossing before C0 is released after the clear.
* An event keeps every timely hit of a good frame, masked or not. A slot with
  an uncorrectable error gives no hit.
* The model reads an event's frames and primitives at its accept word, and the
  design when the builder takes the accept. The two agree while every frame
  and primitive of the event has been written by the accept word and none is
  overwritten before the take, that is for W + 40 <= ACCEPT_LATENCY and
  ACCEPT_LATENCY + d < 1,029, with d the crossings the accept waits in the
  queue. At W = 16 a track in crossing c + 15 is missing from the model's
  event up to ACCEPT_LATENCY = 55. Tests keep to this range.
* The event number counts accepts, so an accept dropped outright leaves a gap
  in the numbers. A short event carries header 2 = {W, 0, 0, 8'h04} and reads
  no slots. READOUT_COUNT counts ECC errors per slot read, so a slot read by
  two events counts twice. Events built counts full and short events, those
  later lost to an eth reset included, and overflows counts short events and
  dropped accepts.
* The builder sees an accept in engine cycle 2(a + 3), where a is the index of
  the accept word, takes the head of the queue when idle and spends
  3 (W + 5) + W + 8 cycles on a full event (``builder_cycles`` overrides this
  figure) and 4 on a short one, in place of the busy times of section 12.2.
  From the take, the largest size of the event counts against the 2,048
  words until its last word, and then its actual size. Every word read frees
  its place (section 12.2). The room is compared as the builder takes the
  accept, counting the reads that reach the engine domain up to seven cycles
  later, because the design takes an accept that finds the builder idle four
  cycles after the model and reads the room three cycles after its take.
  Four words are held for each waiting accept. An accept that finds four
  accepts waiting is marked short and written in its turn, so events enter
  the derandomizer in accept order.
* The drain by the MAC is an input, because it depends on Ethernet timing.
  Full or short events, dropped accepts and event frame sequences are exact
  for the drain given. With the immediate drain the derandomizer holds only
  the event being written, so only the accept queue can overflow, and the
  model is exact wherever no more than five accepts fall within one builder
  time. A test near the derandomizer limit takes the schedule from the RTL.
  The drain modes are listed in the following table.

  ===============  ==========================================================
  Mode             An event leaves the derandomizer
  ===============  ==========================================================
  immediate        in the cycle after its last word is written, all words at
                   once
  line             at the end of its frame, all words at once, sent one after
                   the other at 8 ns a byte for preamble, frame, padding, CRC
                   and a 12-byte gap, with no replies in between
  schedule         word by word, the k-th word read at the k-th cycle given
                   (the cycle in which the read count includes it), and the
                   event when its last word is read and written, or never
                   beyond the list
  ===============  ==========================================================

* An eth reset is given as a span of engine cycles as the event FIFO's write
  side sees it. Events in the FIFO at its first cycle, the event being
  written then and events taken during the span are lost, and the builder
  does not wait for the FIFO. Event frame sequences restart at 0 after the
  span, and event numbers continue. RATE_GATE returns to one orbit, and each
  rx domain takes it at the start of its next gate. In the Ethernet unit the
  reset loses the waiting requests, clears ETH_COUNT, SPY_CONTROL,
  SPY_START and MDIO_STATUS, keeps the spy's capture and status of the
  source armed last, and sends events to the broadcast address until the
  next request is taken.
* An eth_rx reset loses the requests waiting in the eth_rx FIFO. A frame cut
  short by it is not given to the Ethernet unit and is neither taken nor
  counted.
* Register writes with a time (``DesignConfig::writes``) reach their domain
  at phase 0 of a crossing index X. WIRE_ENABLE applies to the hits of frames
  f with f + 7 >= X (section 7.1). ACCEPT_LATENCY and WINDOW apply to accept
  words from index X on, and the model leaves a write within three crossings
  before an accept word unordered, because the builder takes that accept only
  then. ECC_INJECT applies to the first link 0 buffer write at or after X,
  which is frame X - 8, double before single. RATE_GATE sets the length of
  every gate that starts at or after X. SOFT_RESET is refused, because an
  engine or rx reset is a run of its own as the testbench forms it and an eth
  reset is a span. Writes to the spy and MDIO registers do not change the run.
* The register file executes one operation after another on the state at
  the end of a run, quiescent, so a state at an earlier point is that of a
  run on streams cut there. Its counters hold the
  run's totals, saturated. STATUS then shows sync_ok and timing_locked from
  the count start, both PLLs locked, and link_up for every link running at
  the end. An MDIO command ends before the next operation and reads or
  writes a table of PHY registers. A read with status timeout or address
  returns data 0, and the reply of a write carries the written data whatever
  its status. A domain marked unavailable times out and applies nothing.
* ETH_COUNT holds what the Ethernet unit model is given. A request is taken
  or discarded when it is received, and it is lost when the caller says that
  the eth_rx FIFO was full. Replies are counted when executed and events when
  their frame is made. The model gives the order of the replies and the order
  of the event frames, but not how the two interleave.
* A transmitted frame has exactly seven preamble bytes, zero reserved bits
  and only zero bytes after its last word. The receive rule ignores the
  reserved bits of a request and needs no minimum length.
* The spy takes the first frame after the index of its arm write whose orbit
  and crossing match SPY_START, orbits counted modulo 2^20. A link's orbit
  number restarts at 0 wherever the link starts to run. Captured link frames
  are unknown to the model while the link searches, when they were not
  received, and in the two frames before a clock stop. The primitive stream
  is numbered by the bunch period of the count, and its first four periods
  are unknown.
