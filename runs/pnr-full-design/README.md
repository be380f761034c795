# Place-and-Route Runs of the Full Design, Grades 8 and 7

## 1 Result

The whole design, with the one-slot engines and the readout, Ethernet,
register, counter, rate and spy units, fits the LFE5U-85F and routes on speed
grade 8 (seeds 1, 3 and 4) and, for the first time, on speed grade 7 (seeds 1
and 2). No run meets the 80 MHz engine clock. The best is 68.28 MHz on grade
8, seed 1, against 65.72 MHz for the best run before (Place-and-Route Run,
One-Lane Engines). eth_clk misses 125 MHz on every run, and on grade 7 two of
the receive clocks miss 80 MHz too. Packing needs 68,429 LUT cells (82 %),
above the planning limit of 75 %. Seed 2 of grade 8 had not finished routing
when the record was written (469 overused wires after 152 router2
iterations, rising).

## 2 Commands

Every run used the netlist of commit d6e17ce (the RTL is unchanged up to the
commit that carries this record), synthesized once, and the flow's nextpnr
options without the region floorplan:

```
make synth pack
make pnr SPEED=8 SEED=1 FLOORPLAN=      # seeds 1 to 4, and SPEED=7 seeds 1 and 2
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --placer static \
    --router router2 --json dtbx_top.json --lpf constraints/dtbx.lpf ...
```

The six runs ran side by side and took 24 to 28 minutes each. An earlier
netlist of the same units (before the engines' count copy and the spy read
register) was placed with the region floorplan of flow/floorplan.py on grade 8
seeds 1 and 2 and grade 7 seed 1, and without it on grade 8 seeds 1 and 2.
With the regions the static placer was still in its strict legalisation with
20 % of the LUT cells overlapping after 35 minutes, and the three runs were
stopped. Without them, seed 1 routed at 54.85 MHz and seed 2 did not converge.

## 3 Utilization per Unit

The synthesized cells per unit (flow/utilization.py) are compared with the
requirements' estimates in the following table. A LUT is a LUT4 or half of a
CCU2C, and a LUT RAM is a 16 x 4 distributed RAM.

| Unit | Count | LUTs | LUT RAMs | FFs | Block RAMs | Estimate LUTs | Estimate RAMs |
|---|---:|---:|---:|---:|---:|---:|---:|
| Link receiver (with crossing FIFO) | 3 | 4,086 | 0 | 2,151 | 3 | 2,400 | 3 |
| Window store and mean-timer engine, one hit port | 20 | 34,300 | 400 | 20,080 | 100 | | |
| Window store and mean-timer engine, two hit ports | 4 | 7,156 | 96 | 4,032 | 20 | | |
| Engines together | 24 | 41,456 | 496 | 24,112 | 120 | 34,800 | 60 |
| Release and router | 1 | 1,210 | 0 | 959 | 0 | (in the stores) | |
| Coincidence vote | 1 | 3,438 | 0 | 2,124 | 0 | 3,500 | 4 |
| Primitive formatter and transmitter | 1 | 217 | 0 | 257 | 0 | 900 | 2 |
| Readout latency buffer and event builder | 1 | 2,286 | 107 | 1,849 | 13 | 2,500 | 24 |
| RGMII MAC and bridge, eth registers | 1 | 2,654 | 0 | 2,150 | 3 | 3,500 | 8 |
| Wire rate counters and spy | 1 | 2,744 | 0 | 2,269 | 11 | 2,600 | 16 |
| Engine-domain registers and event counters | 1 | 2,995 | 0 | 2,075 | 2 | | |
| Timing receiver, resets, engine fan-out | 1 | 648 | 0 | 333 | 0 | | |
| Total | | 61,735 | 603 | 38,279 | 152 | 50,200 | 117 |

The event counters keep all 165 engine-domain counters in block RAM behind
8-bit pre-counters and a sweep. nextpnr reported the following after packing.

```
  LUT4s                65353      83640     78%
  TRELLIS_COMB         68429      83640     82%
  TRELLIS_FF           38279      83640     46%
  TRELLIS_RAMW           603      10455      6%
  DP16KD                 152        208     73%
```

## 4 Timing

The routed figures of every clock are given in the following table
(flow/check_pnr.py summary of each run).

| Clock | Target MHz | 8 / 1 | 8 / 3 | 8 / 4 | 7 / 1 | 7 / 2 |
|---|---:|---:|---:|---:|---:|---:|
| engine_clk | 80.00 | 68.28 | 59.83 | 66.85 | 52.85 | 55.56 |
| eth_clk | 125.00 | 103.05 | 115.83 | 109.10 | 95.49 | 93.29 |
| eth_rx_clk | 125.00 | 147.36 | 130.46 | 142.92 | 139.86 | 121.43 |
| rx_clk[0] | 80.00 | 97.01 | 85.98 | 90.11 | 63.60 | 60.36 |
| rx_clk[1] | 80.00 | 93.22 | 90.16 | 97.15 | 74.31 | 77.20 |
| rx_clk[2] | 80.00 | 95.19 | 105.40 | 98.47 | 86.24 | 97.21 |
| start_clk | 40.00 | 339.67 | 402.90 | 378.64 | 311.04 | 310.37 |

Every clock crossing stayed within its bound on every run (worst 6.04 ns
against 8 ns, rx_clk[0] to eth_clk on grade 8 seed 1). Hold was not reported,
because no run met setup.

## 5 Worst Paths

Routing takes 80 to 90 % of every worst path. On grade 8 seed 1 the engine
clock ends on the resync clear, which leaves the decoder as the combinational
next value and crosses the device to engine 22's own clear register:

```
0.40  0.40 Source timing_rx.phase_next_..._TRELLIS_FF_Q.Q
3.24  5.42 Net timing_rx.resync_clear_next_LUT4_Z_C[1] (122,15) -> (85,48)
9.05 14.65 Net resync_clear_next (85,48) -> (64,81)
0.00 14.65 Source g_engine[22].fanout.clear_TRELLIS_FF_Q.M
0.94 ns logic, 13.71 ns routing
```

On seeds 3 and 4 and on both grade 7 runs it is the release stage: a link's
hit or the wire-enable register, the mask look-up, the head choice and the
pop data, into a group port register.

```
0.46  0.46 Source regs_engine.wire_enable_TRELLIS_FF_Q_5.Q
7.03  7.49 Net wire_enable[130] (81,75) -> (81,75)
1.86 12.67 Net hit_release.g_link[2].in_enable (81,72) -> (74,62)
2.29 18.00 Net hit_release.pop_data[32] (72,63) -> (64,54)
0.00 18.00 Source hit_release.g_group[18].hit_a_TRELLIS_FF_Q_2.M
2.33 ns logic, 15.67 ns routing
```

The 7 ns to reach a neighbouring tile shows the congestion. eth_clk ends in
the register decode of regs_eth, from the bridge's address register through
five LUT levels (8.6 ns routing on grade 7). On grade 7 the receive clock of
link 0 ends inside the link receiver, whose cells the placer spread from
column 5 to column 67 (15.5 ns routing).

The earlier netlist's worst path (54.85 MHz) ran from the decoder's
combinational next count to engine 11, and its eth_clk path from the spy's
block RAM output through the source choice (99.54 MHz). The engines now take
the decoder's count through a register of their own and advance it by one,
and the spy registers its read data, which removed both.

The picture (placement.png) shows grade 8, seed 1, one colour per engine and
per unit.

## 6 Fixes for the Next Run

1. The resync clear needs the count's treatment: a value known two cycles
   ahead, registered in each engine. The decoder knows it that early only if
   the clear waits one crossing more after a resync word decoded at the end of
   an orbit (first orbit start at or after k + 4 instead of k + 3), which is a
   change of the Design Specification, section 14.3, and of the model.
2. The release's mask look-up must leave the path from the link read to the
   port registers: the wire-enable bits registered beside the release and the
   mask decision registered with the frame, within the cycle budget of the
   release.
3. regs_eth must register its address decode, which costs one eth cycle per
   register operation.
4. The fill must come down, because every path above is mostly detour routing
   at 82 % of the LUT cells. The engines miss their budget by 307 and 406
   LUTs (Engine with One Store Slot per Cell, Area and Out-of-Context Timing).

## 7 Not Checked

Hold, the I/O budgets, the bitstream and the other seeds of a passing netlist
were not reached. Seed 2 of grade 8 did not finish routing. The region
floorplan was tried only on the earlier netlist.
