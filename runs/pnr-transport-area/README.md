# Place-and-Route Runs after the Transport Stage and the Area Cuts

## 1 Result

Five netlists were placed and routed in turn, each with the fixes taken from
the worst paths of the one before. The release's transport stage took the
release stage off the worst paths, and the area cuts of the engines, the vote,
the counters, the rate counters, the spy and the link receivers brought the
design from 82 % to 68 % of the LUT cells, below the planning limit of 75 %.
The netlist of ddb8e75 met every clock on grade 8 seed 4 (engine clock
82.33 MHz), with no hold violation reported, the first full run that closes.
It missed on seed 1 (74.34 MHz), and seeds 2 and 3 did not finish routing.
The netlist of 9b286fe met every clock except the engine clock on all four
grade-8 seeds (72.93 to 78.03 MHz) and on grade 7 seed 1, where eth_clk and
every receive clock now meet as well and the engine clock reached 72.07 MHz.
The last netlist (421dade) relays the count to the engines and registers the
engine-domain register decode. It routed on grade 8 seeds 1 and 4 at 78.08
and 77.53 MHz and on grade 7 seed 1 at 73.58 MHz, the best grade-7 figure so
far, with every other clock met on grade 8 and eth_clk at 123.92 MHz on grade
7. Its worst paths are now the
engines' bin ring and the vote's first stage. No netlist has yet met the
engine clock on two seeds.

## 2 Commands

Every netlist was synthesized once and placed and routed with the flow's
options, without regions, the runs of one netlist side by side:

```
make synth pack
make pnr SPEED=8 SEED=1            # seeds 1 to 4, and SPEED=7 seeds 1 and 2
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 4 --placer static \
    --router router2 --json dtbx_top.json --lpf constraints/dtbx.lpf ...
```

A run took 17 to 25 minutes. The netlists are those of the commits in the
following table, with what each added to the one before.

| Commit | Added | LUT cells |
|---|---|---:|
| e1fecf9 | previous record (Place-and-Route Runs of the Full Design) | 68,398 (82 %) |
| 0afbd55 | release in two parts and transport stage | 68,018 (81 %) |
| 8ac2b95 | due targets from the release's own count, engine, vote, ECC and event-counter area cuts | 62,712 (75 %) |
| ddb8e75 | rate counters, spy, link receiver run register and area, Ethernet clocks, engine grade-7 paths | 56,814 (68 %) |
| 9b286fe | engine sequencer and lane paths, spy read register | 56,648 (68 %) |
| 421dade | count relays, registered register decode of the engine domain | 57,038 (68 %) |

## 3 Utilization per Unit

The synthesized cells per unit of 9b286fe (flow/utilization.py) are compared
with the requirements' estimates in the following table. A LUT is a LUT4 or
half of a CCU2C, and a LUT RAM is a 16 x 4 distributed RAM, which nextpnr
packs into six LUT cells.

| Unit | Count | LUTs | LUT RAMs | FFs | Block RAMs | Estimate LUTs | Estimate RAMs |
|---|---:|---:|---:|---:|---:|---:|---:|
| Link receiver (with crossing FIFO) | 3 | 3,972 | 0 | 2,211 | 3 | 2,400 | 3 |
| Window store and mean-timer engine, one hit port | 20 | 29,000 | 400 | 20,260 | 100 | | |
| Window store and mean-timer engine, two hit ports | 4 | 6,124 | 96 | 4,068 | 20 | | |
| Engines together | 24 | 35,124 | 496 | 24,328 | 120 | 34,800 | 60 |
| Release and router | 1 | 1,080 | 0 | 1,059 | 0 | (in the stores) | |
| Coincidence vote | 1 | 2,597 | 0 | 2,018 | 0 | 3,500 | 4 |
| Primitive formatter and transmitter | 1 | 217 | 0 | 257 | 0 | 900 | 2 |
| Readout latency buffer and event builder | 1 | 2,192 | 107 | 1,865 | 13 | 2,500 | 24 |
| RGMII MAC and bridge, eth registers | 1 | 2,679 | 0 | 2,227 | 4 | 3,500 | 8 |
| Wire rate counters and spy | 1 | 901 | 0 | 1,680 | 11 | 2,600 | 16 |
| Engine-domain registers and event counters | 1 | 1,466 | 0 | 2,121 | 3 | | |
| Timing receiver, resets, engine fan-out | 1 | 633 | 0 | 334 | 0 | | |
| Total | | 50,862 | 603 | 38,100 | 154 | 50,200 | 117 |

nextpnr reported the following after packing 9b286fe.

```
  LUT4s                54480      83640     65%
  TRELLIS_COMB         56648      83640     68%
  TRELLIS_FF           38100      83640     46%
  TRELLIS_RAMW           603      10455      6%
  DP16KD                 154        208     74%
```

## 4 Timing

The routed figures of every clock (flow/check_pnr.py summary of each run) are
given in MHz in the following table. A dash marks a run that did not finish
routing: router2's overuse fell to a few hundred wires in about 30
iterations and then rose again for 30 more, and the run was stopped.

| Netlist | Grade / seed | engine_clk | eth_clk | eth_rx_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] |
|---|---|---:|---:|---:|---:|---:|---:|
| target | | 80.00 | 125.00 | 125.00 | 80.00 | 80.00 | 80.00 |
| 0afbd55 | 8 / 1 | 74.68 | 115.04 | 138.91 | 76.79 | 95.71 | 108.42 |
| 0afbd55 | 8 / 2 | 77.16 | 123.95 | 121.58 | 72.88 | 83.95 | 104.70 |
| 0afbd55 | 7 / 1 | 70.40 | 96.46 | 103.94 | 68.99 | 89.29 | 99.24 |
| 8ac2b95 | 8 / 2 | 77.37 | 129.89 | 145.77 | 79.13 | 99.53 | 101.36 |
| 8ac2b95 | 7 / 1 | 66.60 | 83.79 | 129.70 | 68.91 | 67.79 | 93.26 |
| 8ac2b95 | 7 / 2 | 67.66 | 92.63 | 145.43 | 59.73 | 101.58 | 93.25 |
| ddb8e75 | 8 / 1 | 74.34 | 135.65 | 176.55 | 113.08 | 105.78 | 120.96 |
| ddb8e75 | 8 / 4 | 82.33 | 131.75 | 166.39 | 100.01 | 113.62 | 124.18 |
| ddb8e75 | 7 / 1 | 69.81 | 119.53 | 142.69 | 93.02 | 100.60 | 106.13 |
| 9b286fe | 8 / 1 | 72.93 | 144.22 | 205.47 | 88.48 | 95.42 | 120.11 |
| 9b286fe | 8 / 2 | 77.39 | 134.16 | 191.64 | 114.63 | 91.87 | 118.62 |
| 9b286fe | 8 / 3 | 78.03 | 153.35 | 185.63 | 104.38 | 110.96 | 110.89 |
| 9b286fe | 8 / 4 | 77.70 | 139.10 | 170.59 | 112.71 | 124.46 | 120.67 |
| 9b286fe | 7 / 1 | 72.07 | 125.72 | 160.46 | 85.04 | 97.06 | 103.00 |
| 421dade | 8 / 1 | 78.08 | 142.27 | 196.54 | 94.79 | 103.57 | 129.68 |
| 421dade | 8 / 4 | 77.53 | 135.56 | 186.74 | 105.75 | 116.12 | 111.11 |
| 421dade | 7 / 1 | 73.58 | 123.92 | 158.68 | 99.95 | 110.05 | 105.27 |

Not routed: 8ac2b95 grade 8 seed 1 (stopped at iteration 88), ddb8e75 grade 8
seeds 2 and 3 and grade 7 seed 2, 9b286fe grade 7 seed 2, and 421dade grade 8
seeds 2 and 3 and grade 7 seed 2 by the time this record was written (seed 3
held one overused wire from iteration 160 on, with a placer estimate of
83.70 MHz). start_clk met its
40 MHz on every run, every clock crossing stayed within its bound (on
ddb8e75 grade 8 seed 4 the closest was 5.90 ns against 8 ns, rx_clk[0] to
eth_clk), and no run reported a hold violation.

## 5 Worst Paths, Causes and Fixes

The first transport netlist (0afbd55) ended on every run in a path from the
timing pins through the decoder's next count into a carry chain of the
release, which formed its five due targets from that next count:

```
0.50  0.50 Source ttc$tr_io$IOL.RXDATA1
3.25  3.75 Net timing_rx.bits[0] (126,14) -> (119,62)
1.31  9.58 Net count_next[4] (112,65) -> (109,64)
      ... hit_release.g_link[0].in_due ... carry chain ... (13.39 ns)
```

The targets now follow the release's own count register (911220f). On
8ac2b95 the worst paths were inside the engines (the bin ring's apply into
the rank block RAM, the lane's numerator into the quotient block RAM placed 62
columns away) and the decoder's start logic on grade 7. On ddb8e75 grade 8
seed 4 the engine clock ended in engine 9's ghost-list push at 12.15 ns, and
the eth_clk on grade 7 in a spy capture buffer's block RAM output (5.05 ns)
read through two LUTs of another unit, which 9b286fe registers first. On
9b286fe every eth and receive clock met, and the engine clock ended in four
places:

```
grade 8 seed 1   timing_rx.cross_count -> engine 19 count copy     13.32 ns of one route
grade 8 seed 4   timing_rx.cross_count -> engine 9 count copy      12.48 ns of one route
grade 8 seed 3   regs_engine address decode -> WIRE_ENABLE enables 7.35 ns on the last net
grade 8 seed 2   vote stage 1, shared-cell test, rank, key reset  12.92 ns, 7 LUTs
grade 7 seed 1   engine 2 bin ring apply -> rank block RAM data    13.88 ns
```

The decoder's count reached all 24 engines over one route each, up to 70
columns, so 421dade passes it through four relays of six engines each and
lets the engine form its current count from a copy three cycles old. The
engine-domain register decode is now registered before it drives the 192
enables of the wire mask, which a register write has the cycles for. Neither
path appears on 421dade, whose engine clock ends here:

```
grade 8 seed 1   engine 0 bin ring apply -> ghost-list push enables    12.81 ns
                 (sol_bin (49,77) -> rank LUT RAM (49,27), 5.30 ns of one route)
grade 8 seed 4   vote stage 1, shared-cell test, rank, key reset      12.90 ns
grade 7 seed 1   engine 10 bin ring apply -> hit block RAM address     13.59 ns
```

The bin ring's apply reads the rank LUT RAM, compares and feeds both the rank
block RAM and the ghost list in one cycle, and the placer spreads an engine's
cells between its block RAM rows.

## 6 Regions

flow/floorplan_links.py keeps each link's receive-clock flip-flops and lane
LUTs in a region beside its pins. On 0afbd55 the static placer did not
legalise with it (10 % of the LUT cells still overlapping after 15 minutes),
as with the engine regions before, and the run was stopped. The heap placer
with the engine regions of flow/floorplan.py did not finish its analytical
placement in 35 minutes on 8ac2b95. The receive clocks met once the
receiver's own run register kept its state logic beside the lanes
(runs/link-receiver-timing), so no region is used.

## 7 Next Fixes

1. The vote's first stage (shared-cell test, rank comparison and key reset,
   seven LUTs) has no spare cycle inside the two crossings of the latency
   budget; the stage must be cut by moving the shared-cell tests ahead of
   the input register, or a cycle found in the transmitter.
2. The bin ring's apply (rank LUT RAM, comparison, new rank) writes the rank
   block RAM in the same cycle, and the ghost-list push loads 19 flip-flops
   from the same comparison. A write one cycle later with a forward of the
   pending entry keeps the behaviour.
3. Seeds that do not finish routing need the congestion report of router2
   (`--router2-heatmap`) read before another attempt.

## 8 Not Checked

The bitstream, the I/O timing budgets, and hold beyond nextpnr's own report
were not checked. The routed JSON and logs stay outside the repository. The
picture (placement.png) shows ddb8e75 on grade 8 seed 4, one colour per engine
and per unit.
