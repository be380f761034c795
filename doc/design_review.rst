.. ============================================================================
.. design_review.rst  Faults found in review and their cover
.. ============================================================================

===================================================
Drift-Tube Bunch-Crossing Identifier: Design Review
===================================================

1 Method
========

The plan was reviewed against the requirements alone, before design work, by
working concrete cases through it: rates, buffer depths, clock crossings,
resources and pins. A second review of the plan added five cases. A third
review, of the one-slot engine rules, worked cases through the Design
Specification alone and is kept in section 3. A fourth review, of the two-part release
and its transport stage, is kept in section 4. Every fault
below has its failing case, its severity, the fix and the test or run that
covers it. A cover marked "not yet" does not exist in the project yet, and the
README lists it as open.

2 Faults
========

The faults and their cover are listed in the following table. Tests are named
as in the project: tb cases by their case file in tests/cases, model tests by
their test name, and runs by their record in runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A hit of crossing t sent in frame t + 4 reaches release at t + 10 to
       t + 11, after a release at t + 8, so the RTL departs from the model.
     - serious
     - A = 12 from a cycle count of every stage (Design Specification, 11).
     - tb case tb_allowance_phase (hits at the allowance limit at both
       extreme phases of each forwarded clock).
   * - 2
     - Hits of one crossing are never combined, so a 0 degree track leaves as
       three-layer.
     - serious
     - Hits of one release crossing are inserted one at a time and combined
       with everything stored before them (8.2, 8.3).
     - model test same_crossing_hits; tb case tb_same_crossing.
   * - 3
     - A lane per hypothesis needs about 87,300 LUTs.
     - serious
     - Lanes share the lateralities of one job, infeasible pairs are not
       tabulated. Four lanes measured about 7,000 LUTs per engine out of
       context and two lanes about 4,000, so the engine has one lane, one
       solution applied per cycle and its bins in block RAM.
     - out-of-context engine run and full-device utilization in the first
       place-and-route record.
   * - 4
     - Five patterns released together lose some before the bin closes.
     - serious
     - Issue deadline 2(t + 12) + 8, four-layer jobs first, insertion
       overlapped with the last issue cycle (8.2, 8.7). With one lane the
       five-job burst loses three-layer jobs at the deadline in some
       placements, so the fault is open again (model test five_job_burst
       fails).
     - model test five_job_burst; tb case tb_two_tracks (cut jobs counted per
       engine and every candidate compared with the model); tb case
       tb_queue_overflow (hits discarded at a full hit queue, counted per
       engine); latency check in every tb case.
   * - 5
     - A stopped forwarded clock goes unseen and its return resets nothing.
     - serious
     - Clock monitor on the engine clock holds rx_k in reset, flags follow the
       frame stream.
     - tb case tb_clock_stop.
   * - 6
     - The orbit frame takes a hit slot, and a constant idle word locks one bit
       off.
     - serious
     - Flags in the header polarities, scrambled payload, 64 valid headers to
       lock (3.2 to 3.4).
     - model test lane_code_offsets; tb cases tb_full_rate and
       tb_link_drop.
   * - 7
     - Start-up and resynchronization are undefined and the model cannot follow
       them.
     - serious
     - Nothing processed before the first marker, resync as a clear at the
       next orbit start, joint FIFO resets, timing stream and link losses as
       model inputs (14).
     - model test startup_resync; tb cases tb_startup, tb_resync,
       tb_reset_rx, tb_reset_engine; tb cases tb_eth_reset_eth and
       tb_eth_reset_eth_rx reset eth and eth_rx alone in mid-traffic with a
       request in the first receive cycle after each reset ends.
   * - 8
     - A late acknowledge answers the next register request.
     - serious
     - Tagged requests and acknowledges, withdrawn requests, stale
       acknowledges discarded (Interface Specification, 2).
     - tb case tb_eth_timeout: reads and writes that time out during an
       engine reset, an rx1 reset and with link 2's clock stopped, none
       applied later and the next reads answered with their own data; tb
       case tb_eth_reset_eth cuts an engine counter read with an eth reset,
       and the first request after it gets its own answer.
   * - 9
     - The RGMII receive clock and the timing pair cannot close.
     - serious
     - Receive clock on the LRC PLL input, DELAYF trained on the timing pair.
     - partly: every tb_eth case drifts eth_rxc against the reference
       through the PLL (tb_eth_registers and tb_eth_events 100 ppm slow and
       fast), and tb_eth_bad_skew must fail with the data 0.5 ns after the
       edge. Not yet: the RGMII and
       timing-pair budgets need routed delays, and no case sits at the ends
       of the receive window.
   * - 10
     - A front-end with a frequency offset makes every hit late, unflagged.
     - moderate
     - Front-ends frequency-locked with bounded phase, frames missing past the
       bound are flagged (6.5).
     - model test phase_bound; tb case tb_phase_drift.
   * - 11
     - The neighbour test removes a real track next to an unrelated one.
     - moderate
     - Neighbours suppress only candidates that share a hit (9).
     - model test neighbour_unrelated and split_duplicate; tb case
       tb_group_boundary.
   * - 12
     - The event builder has no primitives for an accept 500 crossings later.
     - moderate
     - A primitive ring of 1,024 crossings (12.1).
     - model test event_primitives; tb cases tb_eth_event_edges (four
       primitives read from the ring 1,008 crossings after their crossing)
       and tb_eth_peak (250 events compared word for word).
   * - 13
     - Spy and rate counters see only decoded, masked hits.
     - moderate
     - Counters and spy in rx_k before the mask (13).
     - model test masked_rate; tb case tb_eth_counters_spy reads the rate of
       a masked noisy wire and spies link 2 through a loss and its search
       (fails only on link 2's bad and missing counts of the loss, because
       the design leaves the fourth lost frame unwritten, a listed miss of
       the Top-Level Testbench, section 8).
   * - 14
     - Five hits of one crossing on one link overflow the buffer slots.
     - moderate
     - One slot per link per frame, hits kept by time (12).
     - model test five_hits_one_link; tb case tb_eth_event_edges, five hits
       of one crossing in five frames of link 0.
   * - R1
     - A noise hit gives a straight-enough four-layer solution three crossings
       early, ranked above true three-layer tracks.
     - serious
     - Four-layer straightness check on the second differences (8.4).
     - model test straightness_noise; tb case tb_noise_four_layer.
   * - R2
     - A wrong-laterality three-layer copy four crossings early leaves as a
       second primitive.
     - moderate
     - Engine ghost list and ghost rule (8.5).
     - model test ghost_wrong_laterality; tb case tb_clean_tracks (ghost flag
       and ghost counter of every engine compared with the model).
   * - R3
     - A primitive whose later hits were lost with a link leaves unflagged.
     - serious
     - Link flag over frames n to n + 20 of the contributing links (10).
     - model test link_flag_window; tb case tb_link_drop.
   * - R4
     - The fixed lane code is impossible, so a noisy wire can hold a wrong
       offset.
     - serious
     - Scrambler restarted at the orbit frame, 64 valid headers to lock (3.4).
     - model test lane_code_offsets; tb case tb_link_drop.
   * - R5
     - A one-sided reset of the eth_rx or event FIFO replays old contents.
     - serious
     - Every asynchronous FIFO reset on both sides, reads blocked until both
       are released (14.1).
     - tb cases tb_reset_rx and tb_reset_engine for the link FIFOs;
       tb_eth_reset_eth_rx and tb_eth_reset_eth for the eth_rx and event
       FIFOs, with replies and events compared after each reset.

3 Review of the One-Slot Engine Rules
=====================================

The engine rules with one store slot per cell, the store's ageing as the
pairing window and one job per shape entry (Design Specification, 8.1 to 8.3
and 8.8) were reviewed against the requirements and the Design Specification
alone. The cases worked were bursts of hits of one crossing at the issue
deadline, two tracks in one group, the mirror lateralities of a track, a slot
reused inside the window, a read and a write of one bin slot in one cycle, and
the block and latency budgets. The latency budget of section 11 adds up to 40
crossings, and its 9 sequencer cycles are the last issue cycle that reaches bin
n, so it agrees with the late rule of section 8.7. A second hit in a cell
before a track's last hit costs that track its four-layer job, which is the
accepted price of one slot, and the parity keeps the two hits apart in the
vote. The faults found are listed in the following table. S1, S3, S5, S6 and
S7 led to changes of the specification, and the others keep their proposed
fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A vertical track midway between the wires (x0 = 2c + 1.5 half cells)
       has four equal drift times in shape entry 4, so its true laterality
       LRLR and the mirror RRLL both give r1 = r2 = 0 whatever the drift
       relation. RRLL comes first in the entry and wins the tie with t0 = -116
       eighths against -55 and all four T_l = 122, which pass the range check.
       With hits at fine 5 the four-layer solution lands 8 crossings early and
       its ghost-list entry suppresses the true three-layer candidates. With
       hits at fine 0 of the next crossing it lands in bin t - 16 after that
       bin's last application cycle and is dropped as late, so the track
       leaves as three-layer beside a three-layer copy 8 crossings early. A
       sweep of noiseless tracks
       within 30 degrees finds a mirror straight to within 3 eighths for about
       1 % of them.
     - serious
     - A straightness tie goes to the later t0, the earliest in the entry on
       a tie of both, and a laterality whose bin is read before the solution
       is applied does not compete (8.4). The proposed bucket limit was not
       adopted. A three-layer copy in the mirror's bin still leaves when the
       ghost entry comes after that bin is read (9).
     - model tests mirror_laterality (tie at fine 5), mirror_late_bin
       (mirror in bin t - 16, copy recorded), later_t0_tie,
       clean_track_items and same_crossing_hits.
   * - S2
     - Each of the two groups of a shared cell keeps its own parity. A hit
       discarded at a full hit queue in one group only (two-link group 8 at
       full rate, cell 17 shared with group 9) leaves the two parities of that
       cell inverted until the next resync. From then on the same hit never
       matches in rule 2 of the vote, so a track split between the groups
       over bins n and n + 1 leaves twice, and two successive hits in the
       cell match.
     - moderate
     - Proposed: the parity is toggled once per cell in the router and
       carried with the hit to both groups, so a discard cannot split it
       (7.2, 8.1).
     - not yet: tb case tb_queue_overflow discards a layer 1 hit of cell 32
       in group 15 and not in group 16, so the two parities of that cell
       split, but no later track reaches the cell.
   * - S3
     - A three-layer copy of a track in a group that sees only three of its
       hits is not a ghost there. With cells 20, 20, 21, 20 on layers 0 to 3
       (15.5 degrees, x0 = 40.84 half cells, hits at 104, 5, 101 and 44
       eighths, sides RRLR), group 9 holds layers 0, 1 and 3 and keeps RL-L
       at t0 = -17 eighths, two or three crossings early with the correction. Group 10 holds the same
       copy as a ghost of equal rank, and rule 2 drops the copy of group 9
       only when the neighbour is the lower group, so the copy leaves beside
       the true four-layer primitive.
     - moderate
     - A neighbour's ghost of equal rank in the same bin that shares a hit
       drops the candidate whatever the group order (9, rule 2). The case
       above still leaves its copy, because group 10 forms the copy only
       with the layer 0 hit and cuts that job at the issue deadline.
     - model test neighbour_ghost (10 degrees, x0 = 40.84 half cells, layer
       2 hit last, copy dropped), which also records the case above.
   * - S4
     - The last hit of a track at crossing n + 16 waits behind another hit of
       its crossing and starts its four-layer job in cycle 2(n + 16) + 31, so
       the solution reaches bin n + 1 in cycle 2(n + 36) or 2(n + 36) + 1. The
       vote read bin n + 1 as the later neighbour of n in cycle 2(n + 36), so
       a three-layer solution of the same track in bin n leaves, and the
       four-layer one leaves at n + 1. The ghost entry written in that cycle
       is also too late for bin n, and the specification does not say whether
       the ghost test sees an entry written in the read cycle.
     - minor
     - Proposed: the late limit of bin b becomes 2(b + 35) - 1, so a bin is
       complete when it is first read, and the ghost test uses the list as it
       is after cycle 2C - 1 (8.5, 8.7). The first costs the solutions of bin
       t - 16 issued after 2t + 31.
     - not yet
   * - S5
     - In a two-link group the release order is not the crossing order. Link
       0 with four hits of crossing t in frames t to t + 3 gives them in
       cycles 2t + 23 to 2t + 26, and link 1 gives a hit of crossing t + 1 in
       cycle 2t + 25, so that hit is inserted first. Section 8.1 says no slot
       holds a crossing later than the new hit's, and in one cell the older
       hit displaces the newer one.
     - minor
     - Section 8.1 states the exception. The arithmetic takes a partner one
       crossing later, so no rule changes.
     - model test two_link_order and tb case tb_two_link_order (groups 7 and
       8 store a hit of crossing t + 1 before the last hit of crossing t, in
       the RTL as in the model). Model test busy_bit_exact runs groups 7 and
       8 at high occupancy against the predictor's own release order.
   * - S6
     - Section 8.1 gives 2(t + 16) as the last issue cycle of the hits ahead
       of a waiting hit, while section 8.7 gives 2t + 35 for a four-laterality
       job started at the deadline. Section 5 says that stored hits are
       invalidated at 40 crossings of age, while the store ages them at 30.
     - minor
     - Both statements are corrected (5, 8.1). Neither changes a rule.
     - model test ageing_window_edge for the store ageing at 30 crossings.
   * - S7
     - The block budget of section 8.8 adds up to 1,450 LUTs, but the store,
       hit queue, sequencer, operand fetch and job flags get 430 against 919
       measured in the two-slot engine after removing the 256 LUTs of window
       tests. The other 489 LUTs are credited to the slot choices and half of
       the store without a figure.
     - moderate
     - The one-slot engine was measured and section 8.8 gives its figure
       beside every block's budget. The budget is missed by 307 LUTs with one
       hit port and 406 with two.
     - runs/engine-one-slot (synthesis per block and out-of-context runs).
   * - S8
     - Three hits in one cell within the window give the first and the third
       the same parity, so a candidate holding the first and a neighbour
       candidate holding the third, one bin apart, share a hit in rule 2, and
       a three-layer candidate holding the third can match a ghost entry
       holding the first.
     - minor
     - None. It needs two tracks and a noise hit in one cell within 400 ns,
       and a wider tag costs bits in every bin and ghost entry.
     - not yet: model test slot_reuse_window covers two hits in a cell
       only.

4 Review of the Two-Part Release
================================

The release in two parts and the transport and port registers behind it
(Design Specification, 7.1 and 7.2) were reviewed against the requirements and
the sections of the Design Specification that they touch (5, 6.2, 7, 8.1, 8.2,
8.7, 11, 14.3 and 17.5), without the model or the RTL. Each case below was
worked cycle by cycle with a pop in cycle X reaching the hit queue in cycle
X + 2 and insertion in X + 3.

In phase 1 of crossing C a link's FIFO takes the hits of frames C - 11 to
C - 8 only, so at most four hits enter in one cycle and K release cycles bring
at most K + 3 hits. No more than four hits ever wait, the depth of 8 is never
reached, and the FIFO keeps crossing order and, within a crossing, frame order.
The bound of K + 4 hits in section 7.1 is loose but safe. Five hits of crossing
t on one link leave in cycles 2t + 23 to 2t + 27 and reach the groups in the
same cycles as with the single-stage release. At the count start S the early
part of crossing S - 1 and the late parts of S - 4 to S - 1 read frames from S
on but are never released, and crossing S first uses frames S to S + 3 in phase
1 of S + 11, so the first crossings showed no fault. The issue deadline and the
late rule depend on the hit's crossing alone. A hit of frame t + 4 inserted at
phase 0 of t + 14 has four job starts left (cycles 2t + 29 to 2t + 32) instead
of six, and what it cannot start is cut and counted as section 8.2 says. The
pop cycle, the two register cycles and the first insertion agree in sections
7.1, 7.2, 8.1 and 8.7, and the budget of section 11 still adds up to 40
crossings. The model tests release_backlog, release_count_start and
late_frame_deadline keep these cases. The faults found are listed in the
following table. None of them has changed the specification yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - In group 16 (link 1 on port a with cell 31, link 2 on port b with
       cells 32 to 34) link 2 carries five hits of crossing t in frames t to
       t + 4. Its FIFO gives them in cycles 2t + 23 to 2t + 27, so the fifth
       reaches the hit queue in cycle 2t + 29. A hit of crossing t + 2 in
       cell 31, frame t + 2, leaves link 1's FIFO in cycle 2t + 27 and reaches
       the queue in the same cycle on port a, ahead of it. The store then
       holds a crossing two later than the new hit, where section 8.1 allows
       one. The single-stage release gave the same order.
     - minor
     - Proposed: section 8.1 allows a slot up to two crossings later. At most
       two hits wait ahead of a late part, so two is the bound, and the
       partner arithmetic in -32 to 31 takes it.
     - model test two_link_order; tb case tb_two_link_order, in which the
       RTL presents both hits to groups 15 and 16 in cycle 2t + 29, port a
       first, and every candidate and counter matches the model.
   * - T2
     - A hit of crossing t sent in frame t + 4 is inserted at phase 0 of
       t + 14 at the earliest, after that cycle's ageing has removed crossing
       t - 16, so it never pairs with t - 16. Sections 8.1 and 11 count the
       latest hit at n + 16 as kept for bin n. Case: link 0 has five hits of
       crossing n + 12 and one hit each of n + 13 to n + 16 in frame h + 4,
       the last being the layer 3 hit of a track of bin n whose layer 0 hit
       is in crossing n. The single-stage release inserted that hit at phase
       0 of n + 29 and formed the four-layer job. Now its partner slot is
       invalid and the job is skipped.
     - minor
     - None. It needs a four-crossing backlog on one link and a track whose
       hits span 17 crossings, and keeping t - 16 for such a hit would need
       an ageing of 31 crossings for every hit. Proposed: section 8.1 states
       the case.
     - model test late_frame_window (the hit of frame n + 20 is stored at
       phase 0 of n + 30 without a four-layer job, the same hit sent in frame
       n + 16 is stored at n + 29 and forms it).
   * - T3
     - Section 14.3 clears the release FIFOs, stores, hit queues, jobs and
       bins at C0, but not the transport and port registers. A hit of
       crossing C0 - 12 popped in cycle 2C0 - 1 is in the transport register
       at the clear and reaches the hit queue in cycle 2C0 + 1. Only the
       model's reading in section 17.5 removes it. Neither section says
       whether a laterality issued in cycle 2C0 - 1 is applied to its bin in
       cycle 2C0 + 5, after the bins were cleared.
     - minor
     - Proposed: section 14.3 names the transport and port registers, the
       ghost lists and the parities, and states the outcome of solutions in
       the lane and the solution queue at the clear. The model and the RTL
       both drop those solutions.
     - model test resync_release_stages; tb case tb_resync_release, with
       hits in the hit queue, the port and transport registers and the FIFO
       at the clear and kept solutions of crossing C0 - 16 in the lane, every
       candidate and counter equal to the model.
   * - T4
     - A WIRE_ENABLE write that clears channel c of link 0 reaches the engine
       domain at phase 0 of crossing X. A hit of crossing X - 12 on channel c
       in frame X - 12 is taken with the early part in phase 1 of X - 1,
       before the write, so by section 7.1 and the Interface Specification
       (section 4.2, earlier hits use the old value) it is released. The
       reading of section 17.5 masks every hit whose release crossing t + 12
       is X or later, so it masks that hit.
     - minor
     - Fixed: sections 7.1 and 17.5 and the Interface Specification now
       take the enable bit in force as the frame is read, in phase 1 of
       crossing f + 7, which is where the link receiver of the RTL takes it,
       and the model follows. A write at X masks the hits of frames X - 7
       and later in either part of the release. The testbench refuses such
       writes, so the RTL side is read, not simulated.
     - model test wire_enable_early_part.
   * - T5
     - Section 7.1 states that the hits of frames t to t + 3 reach the
       engines in the cycles of a single-stage release at phase 0 of t + 12.
       A front end that sends the hit of crossing t + 1 in frame t + 1 and
       the hit of crossing t in frame t + 4, which section 6.3 allows, puts
       the late part of t ahead of the early part of t + 1 in phase 1 of
       t + 12. The hit of frame t + 1 then leaves in cycle 2t + 26 and
       reaches the hit queue in cycle 2t + 28, a cycle after the single-stage
       release.
     - minor
     - Proposed: section 7.1 limits the statement to a front end that sends
       its hits in crossing order, as the model's front end does.
     - model test release_out_of_order (the hit of frame t + 1 is stored in
       cycle 2t + 29).
