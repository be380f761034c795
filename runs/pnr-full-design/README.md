# Place-and-Route Runs of the Full Design, Grades 8 and 7

## 1 Result

The whole design, with the one-slot engines and the readout, Ethernet,
register, counter, rate and spy units, fits the LFE5U-85F and routes on speed
grades 8 and 7. Two netlists were run. The second, with three fixes taken from
the first's worst paths, reaches 77.85 MHz on the engine clock on grade 8,
seed 1, against 80 MHz, and 67.15 and 68.34 MHz on seeds 2 and 4. Seed 3 did
not finish routing. Grade 7 routes on both seeds, at 66.89 and 59.42 MHz. No
run meets every clock: eth_clk reaches 121.60 and 121.09 MHz on grade 8 seeds
1 and 2 and 126.97 MHz on seed 4, and the receive clock of link 0 misses on
seeds 1 and 2 and on grade 7. Packing needs 68,398 LUT cells (82 %), above
the planning limit of 75 %. The best result before these runs was 65.72 MHz
(Place-and-Route Run, One-Lane Engines).

## 2 Commands

The first netlist is that of commit d6e17ce and the second that of e1fecf9
(the RTL is unchanged from e1fecf9 up to the commit that carries this
record). Each was synthesized once and placed and routed with the flow's
nextpnr options, without the region floorplan:

```
make synth pack
make pnr SPEED=8 SEED=1            # seeds 1 to 4, and SPEED=7 seeds 1 and 2
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --placer static \
    --router router2 --json dtbx_top.json --lpf constraints/dtbx.lpf ...
```

The six runs of each netlist ran side by side and took 24 to 30 minutes each.
A netlist before both (without the engines' count register and the spy read
register) was placed with the region floorplan of flow/floorplan.py on grade
8 seeds 1 and 2 and grade 7 seed 1, and without it on grade 8 seeds 1 and 2.
With the regions the static placer was still in its strict legalisation with
20 % of the LUT cells overlapping after 35 minutes, and the three runs were
stopped. Without them, seed 1 routed at 54.85 MHz and seed 2 did not
converge.

The second netlist was also placed on grade 8, seeds 1 to 4, with one region
of 21 x 19 tiles for the release stage in the middle of the device (a
pre-place script outside the repository). The placer's estimate of the
engine clock fell on every seed, to 75.09, 68.79, 68.45 and 74.50 MHz
against 83.66, 73.30, 75.84 and 74.78 MHz without the region, so the runs
were stopped in routing and the flow keeps no region.

## 3 Utilization per Unit

The synthesized cells per unit of the first netlist (flow/utilization.py) are
compared with the requirements' estimates in the following table. The second
netlist differs by 31 LUT cells after packing. A LUT is a LUT4 or half of a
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
(flow/check_pnr.py summary of each run), for the second netlist and, in the
lower half, the first.

| Clock | Target MHz | 8 / 1 | 8 / 2 | 8 / 3 | 8 / 4 | 7 / 1 | 7 / 2 |
|---|---:|---:|---:|---:|---:|---:|---:|
| engine_clk | 80.00 | 77.85 | 67.15 | not routed | 68.34 | 66.89 | 59.42 |
| eth_clk | 125.00 | 121.60 | 121.09 | | 126.97 | 99.72 | 93.00 |
| eth_rx_clk | 125.00 | 147.89 | 143.84 | | 147.15 | 107.18 | 114.59 |
| rx_clk[0] | 80.00 | 73.38 | 76.63 | | 83.95 | 67.14 | 51.96 |
| rx_clk[1] | 80.00 | 98.41 | 97.60 | | 103.78 | 92.64 | 67.05 |
| rx_clk[2] | 80.00 | 108.13 | 102.89 | | 122.90 | 89.67 | 89.23 |
| engine_clk, first netlist | 80.00 | 68.28 | not routed | 59.83 | 66.85 | 52.85 | 55.56 |
| eth_clk, first netlist | 125.00 | 103.05 | | 115.83 | 109.10 | 95.49 | 93.29 |
| rx_clk[0], first netlist | 80.00 | 97.01 | | 85.98 | 90.11 | 63.60 | 60.36 |

start_clk meets its 40 MHz on every run (304 MHz or more). Every clock
crossing stayed within its bound on every run, the closest at 7.59 ns against
8 ns (engine_clk to eth_clk, grade 7 seed 1 of the second netlist). Hold was
not reported, because no run met setup.

## 5 Worst Paths

Routing takes 80 to 90 % of every worst path. In the first netlist the engine
clock ended on grade 8 seed 1 on the resync clear, which left the decoder as a
combinational next value and crossed the device to engine 22's own clear
register:

```
0.40  0.40 Source timing_rx.phase_next_..._TRELLIS_FF_Q.Q
3.24  5.42 Net timing_rx.resync_clear_next_LUT4_Z_C[1] (122,15) -> (85,48)
9.05 14.65 Net resync_clear_next (85,48) -> (64,81)
0.00 14.65 Source g_engine[22].fanout.clear_TRELLIS_FF_Q.M
0.94 ns logic, 13.71 ns routing
```

On its other runs it ended in the release stage, from a link's hit or the
wire-enable register through the mask look-up, the head choice and the pop
data into a group port register (18.00 ns on grade 7 seed 2, 7 ns of it to
reach a neighbouring tile). eth_clk ended in the register decode of regs_eth.

The second netlist loads the resync clear for the engines and the release
into a register of the decoder a cycle ahead, from the terms of that cycle,
with a simulation check that it equals them in every cycle. The link receiver
looks up the wire-enable bit with the hit, and regs_eth registers its address
decode with the request. The engine clock now ends inside the release stage on
every run, from the release FIFO state through the head choice to a group port
register across the device:

```
0.40  0.40 Source hit_release.g_link[1].since_TRELLIS_FF_Q_6.Q
2.15  6.71 Net hit_release.g_link[1].head_..._Z[0] (90,60) -> (91,59)
5.64 14.89 Net hit_release.pop_data[23] (88,57) -> (40,45)
0.00 14.89 Source hit_release.g_group[10].hit_a_TRELLIS_FF_Q_8.M
2.02 ns logic, 12.88 ns routing
```

eth_clk now ends in the bridge's reply buffer and request FIFO (8.2 ns on
grade 8), and on grade 7 in the derandomizer's read address into its block
RAM (5.30 ns of route across the device). The receive clock of link 0 still
ends inside the link receiver, whose cells the placer spreads over half the
device.

The picture (placement.png) shows the second netlist on grade 8, seed 1, one
colour per engine and per unit.

## 6 Fixes for the Next Run

1. The release's pop data reach all 24 port registers from one place. A
   second copy of the head choice beside each half of the engines, or a
   release stage placed at the centre of the engines, must shorten the
   route, because the ports have no spare cycle for a register stage.
2. The link receivers and the readout's derandomizer need to stay near
   their pins and their MAC: a region per link receiver, which the placer
   must be able to legalise, or a lower fill.
3. The fill must come down, because every path above is mostly detour routing
   at 82 % of the LUT cells. The engines miss their budget by 307 and 406
   LUTs (Engine with One Store Slot per Cell, Area and Out-of-Context Timing).

## 7 Not Checked

Hold, the I/O budgets, the bitstream and the other seeds of a passing netlist
were not reached. Seed 3 of the second netlist and seed 2 of the first did
not finish routing (router2 overuse rising after 55 and 152 iterations). The
region floorplan was tried only on the netlist before the first.
