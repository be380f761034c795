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
resources and pins. A second review of the plan added five cases. Every fault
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
     - model test five_job_burst; tb case tb_two_tracks (drops compared with
       the model); latency check in every tb case.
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
       tb_reset_rx, tb_reset_engine.
   * - 8
     - A late acknowledge answers the next register request.
     - serious
     - Tagged requests and acknowledges, withdrawn requests, stale
       acknowledges discarded (Interface Specification, 2).
     - not yet: the register bridge is not built.
   * - 9
     - The RGMII receive clock and the timing pair cannot close.
     - serious
     - Receive clock on the LRC PLL input, DELAYF trained on the timing pair.
     - not yet: the RGMII and timing-pair budgets need routed delays and the
       MAC.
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
     - model test event_primitives; RTL not built yet.
   * - 13
     - Spy and rate counters see only decoded, masked hits.
     - moderate
     - Counters and spy in rx_k before the mask (13).
     - model test masked_rate; RTL not built yet.
   * - 14
     - Five hits of one crossing on one link overflow the buffer slots.
     - moderate
     - One slot per link per frame, hits kept by time (12).
     - model test five_hits_one_link; RTL not built yet.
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
     - model test ghost_wrong_laterality; tb case tb_clean_tracks.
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
     - tb cases tb_reset_rx and tb_reset_engine for the link FIFOs; the
       eth_rx and event FIFOs are not built yet.
