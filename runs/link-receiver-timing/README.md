# Link Receiver Receive-Clock Paths and Area

## 1 Result

Every receive-clock register of the link receiver now feeds either logic of
the receiver alone or, as an output register, the units outside it. The run
state, the only state signal that left the receiver as a combinational term,
has an output register of its own. The deskew and the frame check term each
gained a register stage, and the receiver's area fell from 1,576 to 1,427 LUT
cells out of context (1,408 to 1,323 LUTs in synthesis). Every output of the
receiver is unchanged cycle for cycle. Out of context the receive clock rose
from 118 to 140 MHz to 132 to 152 MHz on grades 8 and 7. In the full
design the receive clock of link 0 now meets 80 MHz on the three seeds that
routed (95.08 and 107.05 MHz on grade 8, 85.55 MHz on grade 7), where it
missed on grade 8 seed 2 and on grade 7 before. The engine clock and eth_clk
still miss.

## 2 Cause

In the full-design runs of Place-and-Route Runs of the Full Design, Grades 8
and 7, the receive clock of link 0 missed 80 MHz (73.38 and 76.63 MHz on grade
8, 67.14 and 51.96 MHz on grade 7). The worst path left the lane's lock
register at the link pins, crossed to column 111 into the next-state logic of
the link state, came back to column 24 and ended at the enable of an extract
age register at column 53:

```
0.46  Source g_link[0].link_rx.lane[1].data_lane.locked_TRELLIS_FF_Q.Q      (6,9)
7.76  Net g_link[0].link_rx.extract_age[0]_TRELLIS_FF_Q_DI_LUT4_Z_D[1]     (6,9) -> (111,62)
0.21  Source g_link[0].link_rx.rx_link_run_LUT4_Z_D_TRELLIS_FF_Q_1_DI_LUT4_Z.F
6.21  Net g_link[0].link_rx.rx_link_run_LUT4_Z_D_TRELLIS_FF_Q_1_DI          (111,62) -> (24,27)
3.41  Net ..._DI_LUT4_D_Z                                                     (24,27) -> (53,59)
      Sink g_link[0].link_rx.extract_age[1]_TRELLIS_FF_Q_3.CE  (19.25 ns)
```

The run state (rx_link_run) was a gate on the two link-state flip-flops. Its
loads are the wire rate counters, the spy and the engine-side synchronizer,
all far from the pins, so the placer pulled the gate, the state flip-flops and
their next-state logic towards them, and the receiver's own paths through the
state crossed the device twice.

## 3 Changes

The changes are listed in the following table. None of them changes an output
of the receiver in any cycle.

| Change | Gain | Why the outputs are unchanged |
|---|---|---|
| rx_link_run is a register loaded with the next link state's run term | the state logic has only local loads | the register equals the old gate in every cycle, reset included |
| Skews and their minimum registered, ages formed behind the register | the deskew path from the lane offsets split in two | ages are taken only with every lane locked, and a locked lane's offset has not changed for at least 63 lane strobes |
| Frame check term loaded from the present keystream every cycle | the CRC tree leaves the keystream's own path | only a taken frame uses the check term, frames are taken on alternate cycles, and the keystream changes only in the cycle after a take or while the link is not running |
| Separate scrambler state removed | none in area (synthesis had merged it) | the last 23 keystream bits are the next generator state |
| Constant comparisons written as bit tests (lane tap window, dwell start, run estimate, late rule, expected frame) | 18 LUTs per lane, about 28 per receiver on the read side | same logic, proved for the lane |

No logic is repeated per lane that a link could share without serializing
the training or moving a lane's lock by a cycle, as Link Receiver Area and
Out-of-Context Timing, section 3, found before. No register is wider than
its range needs: the lane counters reach 255 frames and 63 runs, the taps
127, and the extract age 10. The lane word select costs 21 LUTs of the 209 of
a lane, and the training and delay stepping the rest. On the read side the
wire-enable look-up is a 64 to 1 multiplexer of about 50 LUTs per receiver,
which is kept there for the engine clock.

## 4 Area

The figures per module of the following table come from the flow's synthesis
script (`flow/synth.tcl`, hierarchy kept) in the out-of-context runs of
section 5, and the full design's synthesis gives the same receiver figures. A LUT is a LUT4 or half of a CCU2C.

| Module | Count | LUTs before (d788ad2) | LUTs after | FFs before | FFs after |
|---|---:|---:|---:|---:|---:|
| link_lane | 4 | 227 | 209 | 87 | 87 |
| link_rx, outside the lanes and FIFO | 1 | 381 | 368 | 206 | 221 |
| async_fifo (one DP16KD) | 1 | 119 | 119 | 168 | 168 |
| Receiver | 1 | 1,408 | 1,323 | 722 | 737 |
| Three receivers | 3 | 4,224 | 3,969 | 2,166 | 2,211 |

The three receivers stay above the requirements' estimate of 2,400 LUTs.

## 5 Out-of-Context Timing

`make ooc UNIT=link_rx` stops in packing on the lane's DELAYF, which nextpnr
places only next to a top-level pin. The runs below therefore used copies of
the sources in which the DELAYF is a wire with a 7-bit tap counter on the rx
clock for its CFLAG, and the IDDRX2F is a four-bit shift register on the edge
clock loaded on the rx clock. Each ran the flow's target in its copy
(`make ooc UNIT=link_rx SPEED=s SEED=n`, 106.7 MHz, edge clock at twice
that). The stand-ins add 48 LUTs and 60 flip-flops. For the sources before
the change they give 1,576 LUT cells, where the stand-ins of Fourth Lost
Frame of a Link Loss, section 5, gave 1,572. The results are given in the
following table.

| Source | Grade | Seed | clk (MHz) | rx_sclk (MHz) | rx_eclk (MHz) | LUT cells | FFs |
|---|---:|---:|---:|---:|---:|---:|---:|
| d788ad2 | 8 | 1 | 144.95 | 134.12 | 1282.05 | 1,576 | 782 |
| d788ad2 | 8 | 2 | 145.92 | 140.41 | 1052.63 | 1,576 | 782 |
| d788ad2 | 7 | 1 | 118.98 | 119.47 | 940.73 | 1,576 | 782 |
| d788ad2 | 7 | 2 | 129.85 | 117.98 | 1109.88 | 1,576 | 782 |
| a0123a2 | 8 | 1 | 153.47 | 151.68 | 1023.54 | 1,427 | 797 |
| a0123a2 | 8 | 2 | 150.92 | 147.28 | 1283.70 | 1,427 | 797 |
| a0123a2 | 7 | 1 | 136.93 | 138.77 | 947.87 | 1,427 | 797 |
| a0123a2 | 7 | 2 | 134.73 | 132.49 | 770.42 | 1,427 | 797 |

Before the change the worst rx path of all four runs ran from a lane offset
through the deskew into an extract age (8.37 ns on grade 7, seed 1). After it,
all four start in the stand-in's tap counter and pass its carry-chain compare
for CFLAG before the lane's state logic (7.21 ns on grade 7, seed 1):

```
Info:   clk-to-q  0.46  0.46 Source lane[2].data_lane.delay.taps_TRELLIS_FF_Q_5.Q
Info:      logic  0.21  3.21 Source lane[2].data_lane.delay.CFLAG_LUT4_Z.F
Info:      setup  0.00  7.21 Source lane[2].data_lane.delay_limit_LUT4_A_D_LUT4_Z_2_B_TRELLIS_FF_Q_1.CE
Info: Max frequency for clock 'rx_sclk': 138.77 MHz (PASS at 106.70 MHz)
```

In the device this path starts at the DELAYF's own CFLAG output, whose timing
the stand-in does not model. Both sources were therefore also run on grade 7,
seed 1, with the stand-in's CFLAG taken from a flip-flop, and the results are
given in the following table.

| Source | rx_sclk (MHz) | clk (MHz) | Worst rx path |
|---|---:|---:|---|
| d788ad2 | 117.19 | 121.55 | lane word through the CRC into the FIFO's block RAM, 8.53 ns |
| a0123a2 | 138.26 | 132.24 | lane offset through the skews into the registered minimum, 7.23 ns |

## 6 Full-Design Place and Route

The whole design at a0123a2 was synthesized once and placed and routed with
the flow's options (`make synth`, then `make pnr SPEED=s SEED=n`). Packing
gives 67,555 LUT cells (81 %). Grade 8 seed 1 and grade 7 seed 1 did not
finish routing. On grade 8 seed 1, router2 brought the overused wires down to
17 and then let them rise to 3,768 after 249 iterations, and on grade 7 seed
1 they fell to 129 and rose to 4,802 after 97 iterations. Both were stopped
after 46 minutes, and grade 8 seeds 2 and 4 and grade 7 seed 2 were run
instead. The routed figures (flow/check_pnr.py summary) are compared in the
following table with those of the second netlist (e1fecf9) of Place-and-Route
Runs of the Full Design, Grades 8 and 7. Apart from the receiver, the two
netlists differ only in the lane lock hold of Fourth Lost Frame of a Link
Loss and in a rewritten comparison of the bin ring with the same logic.

| Clock | Target MHz | 8 / 2 before | 8 / 2 after | 8 / 4 before | 8 / 4 after | 7 / 2 before | 7 / 2 after |
|---|---:|---:|---:|---:|---:|---:|---:|
| rx_clk[0] | 80.00 | 76.63 | 95.08 | 83.95 | 107.05 | 51.96 | 85.55 |
| rx_clk[1] | 80.00 | 97.60 | 104.78 | 103.78 | 113.69 | 67.05 | 98.21 |
| rx_clk[2] | 80.00 | 102.89 | 115.77 | 122.90 | 115.01 | 89.23 | 98.65 |
| engine_clk | 80.00 | 67.15 | 78.13 | 68.34 | 70.02 | 59.42 | 59.16 |
| eth_clk | 125.00 | 121.09 | 123.21 | 126.97 | 124.42 | 93.00 | 105.62 |

Every clock crossing stayed within its bound, the closest at 6.29 ns against
12.5 ns (rx_clk[2] to engine_clk, grade 7 seed 2). The worst path of rx_clk[0]
on grade 7 seed 2 now crosses the device once, from a lane word near the pins
to the crossing FIFO's block RAM, which the placer puts at column 93, and the
frame checks follow the RAM:

```
0.46  0.46 Source g_link[0].link_rx.lane[0].data_lane.word_TRELLIS_FF_Q_2.Q
3.86  4.32 Net g_link[0].link_rx.lane_word[0][3] (16,65) -> (89,65)
0.21 10.30 Source g_link[0].link_rx.bad_LUT4_Z.F
0.13 11.69 Source g_link[0].link_rx.crossing_fifo.memory.0.0.DIB13
2.26 ns logic, 9.43 ns routing
```

On grade 8 seed 2 the worst path runs from decode_now to the frame count
(10.52 ns), whose low bits go into the FIFO entry, and on seed 4 from a lane
word to the block RAM (9.34 ns). The block RAM, which the read side shares, is
now what draws the receiver's decode logic away from the pins. A register in
front of the RAM's write port would cut this route, but it delays every entry
by an rx cycle on its way to the read side, so it needs its own argument
against the read schedule and was not made.

## 7 Verification

The checks are listed in the following table. Lint and the testbench were run
on a0123a2 (short cases with JOBS=2 instead of 3, which only sets the
build's threads).

| Check | Command | Result |
|---|---|---|
| Lint | `make lint` | clean |
| Short testbench cases | `make -C tb BUILD=... JOBS=2 short` | 28 passed, 0 failed |
| Loss counters | `make -C tb BUILD=... CASE=tb_eth_counters_spy run` | passes |
| Long testbench cases | `make -C tb BUILD=... long` | 6 passed, 0 failed |
| Lane equivalence | Yosys `equiv_make`, `equiv_simple -seq 2`, `equiv_induct` against the lane of d788ad2 | 168 of 168 signals proved |
| Receiver beside the previous receiver | the short and long cases on a copy of the design | 28 and 6 passed, no output differed |

The lane proof fails as it should on a lane whose dwell start compares with 2
instead of 3 (1 of 168 signals unproved). The link_rx changes add registers
without a counterpart in the previous receiver, which such a proof cannot
match, so the receiver was checked by simulation instead. In a copy of the design that is not kept in the repository, each of
the three receivers ran beside the receiver of d788ad2 with the same inputs,
and every output of both was compared on every rx and engine clock edge, with
a stop on the first difference. The 28 short cases passed without a
difference, through training, lock loss and relock, clock stops, rx resets and
phase drift, and so did the 6 long cases. A planted fault that loads the run
register from the present state instead of the next one stopped tb_link_drop
at the first run of link 0.

## 8 Not Checked

The comparison beside the previous receiver is not part of the repository.
Hold, the I/O cells' own timing and the clock crossings are not timed out of
context. In the full design, grade 8
seed 1 and grade 7 seed 1 did not route, hold was not reported because no run
met every clock, and the figures before the change are those of the earlier
record, not runs of this branch's base.
