# Place-and-Route Runs after the Reset and Timing-Stream Repairs

## 1 Result

The timing decoder's realignment, the engine-reset output, the link counters
from frame S, the one-sided FIFO resets, the eth reset source, the STATUS
registers and the synchronized engine soft reset changed the netlist, so the
whole design was placed and routed again on both grades and all four seeds,
in three rounds. The last, c768f94, met every clock on all four grade-8 seeds
(engine clock 83.58, 90.35, 83.96 and 86.56 MHz), so grade 8 meets the
release rule with the committed seed 1. Grade 7 missed on every seed: the
engine clock reached 64.99, 74.24, 76.84 and 80.15 MHz and eth_clk 112.31,
120.70, 126.14 and 115.21 MHz, so no grade-7 seed met both.

Grade 7 missed on every seed of every round, including the committed seed 1,
which met every clock on a821b81 (runs/pnr-bin-ring-vote). No run reported a
hold violation, and every clock crossing stayed within its bound.

## 2 Commands

Each round is `make release` from a clean clone of the commit, which
synthesizes once and runs the eight grade and seed runs side by side, with
the flow's options and without regions:

```
git clone /work/main src && cd src
make -j9 release BUILD=...
```

The placement picture (placement.png) shows c768f94 on grade 8 seed 1, one colour per
engine and per unit.

## 3 Netlists and Area

Each netlist adds the following to the one before.

| Commit | Added | LUT cells |
|---|---|---:|
| a821b81 | previous record (Place-and-Route Runs after the Bin Ring and Vote Depth Cuts) | 59,210 (71 %) |
| 978064d | the repairs above, the registered handshake start, kept copies of the eth reset for the MAC, the registers and the spy | 59,470 (71 %) |
| 92b4624 | registered lock decision in the timing decoder, four kept copies of the release transport's data per link, kept copies of the eth reset for the MAC's request FIFO, bridge and transmitter | 59,553 (71 %) |
| c768f94 | event-counter sweep ORed in groups of eight, local copies of the write flag and the MDIO busy flag in the register unit | 59,549 (71 %) |

Synthesis of 92b4624 gives 53,667 LUTs, 603 LUT RAMs, 39,571 flip-flops and
154 block RAMs (flow utilization report), against 53,328, 603, 39,369 and
154 on a821b81. Synthesized alone, the three forms of the asynchronous FIFO
take 181, 120 and 132 LUT4 with the one-sided reset handshake, against 147,
112 and 121 before.

## 4 Timing

The routed figures of every clock (flow/check_pnr.py summary of each run) are
given in MHz in the following table.

| Netlist | Grade / seed | engine_clk | eth_clk | eth_rx_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] | Result |
|---|---|---:|---:|---:|---:|---:|---:|---|
| target | | 80.00 | 125.00 | 125.00 | 80.00 | 80.00 | 80.00 | |
| 978064d | 8 / 1 | 81.04 | 144.72 | 146.78 | 104.22 | 106.79 | 134.39 | met |
| 978064d | 8 / 2 | 75.95 | 152.39 | 172.92 | 104.77 | 108.89 | 137.72 | missed |
| 978064d | 8 / 3 | 89.09 | 120.83 | 178.09 | 110.74 | 110.49 | 110.79 | missed |
| 978064d | 8 / 4 | 80.17 | 143.04 | 169.12 | 110.99 | 111.16 | 125.79 | met |
| 978064d | 7 / 1 | 75.52 | 119.59 | 168.01 | 78.90 | 94.35 | 117.54 | missed |
| 978064d | 7 / 2 | 70.28 | 132.26 | 144.53 | 97.00 | 102.05 | 102.83 | missed |
| 978064d | 7 / 3 | 75.06 | 104.21 | 153.42 | 99.79 | 110.61 | 98.66 | missed |
| 978064d | 7 / 4 | 66.75 | 137.46 | 157.11 | 96.26 | 98.73 | 112.66 | missed |
| 92b4624 | 8 / 1 | 83.19 | 140.85 | 188.22 | 105.06 | 101.81 | 126.63 | met |
| 92b4624 | 8 / 2 | 93.36 | 118.72 | 179.44 | 101.91 | 115.82 | 134.68 | missed |
| 92b4624 | 8 / 3 | 84.13 | 113.88 | 157.75 | 111.50 | 126.50 | 140.27 | missed |
| 92b4624 | 8 / 4 | 80.45 | 143.27 | 147.69 | 99.15 | 112.92 | 123.08 | met |
| 92b4624 | 7 / 1 | 75.92 | 129.40 | 158.10 | 87.21 | 98.38 | 108.05 | missed |
| 92b4624 | 7 / 2 | 78.51 | 117.94 | 152.37 | 95.96 | 97.62 | 122.34 | missed |
| 92b4624 | 7 / 3 | 83.52 | 115.23 | 134.12 | 92.40 | 100.63 | 119.50 | missed |
| 92b4624 | 7 / 4 | 78.85 | 114.36 | 150.90 | 91.37 | 101.24 | 124.50 | missed |
| c768f94 | 8 / 1 | 83.58 | 136.67 | 166.14 | 109.28 | 107.91 | 123.52 | met |
| c768f94 | 8 / 2 | 90.35 | 130.34 | 203.67 | 128.77 | 102.80 | 130.23 | met |
| c768f94 | 8 / 3 | 83.96 | 133.74 | 161.76 | 108.92 | 129.08 | 132.17 | met |
| c768f94 | 8 / 4 | 86.56 | 145.39 | 156.01 | 101.60 | 101.82 | 132.08 | met |
| c768f94 | 7 / 1 | 64.99 | 112.31 | 150.78 | 88.99 | 102.04 | 110.14 | missed |
| c768f94 | 7 / 2 | 74.24 | 120.70 | 154.01 | 100.25 | 92.50 | 110.38 | missed |
| c768f94 | 7 / 3 | 76.84 | 126.14 | 140.59 | 104.19 | 103.49 | 109.30 | missed |
| c768f94 | 7 / 4 | 80.15 | 115.21 | 157.33 | 89.63 | 94.18 | 114.44 | missed |

start_clk met its 40 MHz on every run. The closest clock crossing was 6.72 ns
against its 8 ns bound (engine_clk to eth_clk, the STATUS synchronizer's
sync_ok bit, 92b4624 grade 7 seed 2); on c768f94 it was 6.78 ns (the eth
reset monitor's hold into the eth reset synchronizer, grade 7 seed 3). The
bitstream packed on every run that met every clock (flow/release.py).

## 5 Worst Paths, Causes and Fixes

On 978064d the engine clock ended in three places:

```
8/1, 8/2, 7/1  timing pins -> word decode -> lock -> count start -> count   17 steps, 12.34 to 13.24 ns
8/4, 7/4       release transport data of a link -> a group port             12.08 and 14.52 ns route
7/3            event counter sweep position -> masked OR tree               8.62 ns route, 13.32 ns
7/2            link FIFO head -> link read logic                            6.28 ns route, 14.23 ns
```

and eth_clk in the copy of the eth reset that served the whole MAC (7.09 and
8.06 ns of route to the transmitter and to the request FIFO's open flag on
grade 7 seeds 1 and 3) and in the register decode (grade 8 seed 3). The
decoder's lock path was 11.2 to 11.9 ns before the realignment repair; it
now also loads the count only when sync_ok is clear. 92b4624 registers the
lock decision and loads the counters a cycle later with one more cycle
counted, gives the release transport a kept data register for every three
group ports of a link and one for its second ports (copy_word), and gives
the MAC's request FIFO, bridge and transmitter their own kept reset copies.

On 92b4624 the decoder and the transport routes left the worst paths. The
engine clock then ended in the release's head choice, which now reaches the
transport copies by the ports instead of a register beside it:

```
7/1   since -> oldest -> pick -> head -> transport copy   8 LUTs, 2.68 ns last route, 13.17 ns
7/2   the same                                                                      12.74 ns
7/4   the same                                                                      12.68 ns
8/4   tx_rst -> per-engine reset copy (asynchronous set)  11.75 ns route, 12.43 ns, met
```

and eth_clk in routes from the MAC's bridge and MDIO unit into the register
unit:

```
8/2   mdio busy -> register unit command decision          5.70 ns route, 8.42 ns
8/3   bridge write flag -> soft-reset write decision        4.93 ns route, 8.78 ns
7/2   ETH_COUNT select flag -> reply data                   5.11 ns route, 8.48 ns
7/4   bridge entry type -> done -> word count enable        3.84 + 2.50 ns routes, 8.74 ns
```

c768f94 copies the write flag and the MDIO busy flag into the register unit,
and ORs the event counters' masked pre-counters in groups of eight, so two
LUT levels instead of four follow their long routes. On c768f94 those paths
left the grade-8 reports, whose worst engine paths are the release's head
choice (11.55 to 11.96 ns) and the bin ring's commit distance behind the
count copy (11.07 ns). Grade 7 ends in a different place on every seed:

```
7/1   engine 2 quotient block RAM -> lane t0 check       4.85 ns clock-to-out, 7.49 ns route, 15.39 ns
7/2   release queued -> clear gate -> late entry          4.13 ns route, 13.47 ns
7/3   decoder orbit crossing -> command decode            6.72 ns route, 13.01 ns
7/4   eth request FIFO open flag -> bridge                8.68 ns (eth_clk; engine clock met)
7/1   ETH_COUNT select flag -> reply data                 5.18 ns route, 8.90 ns (eth_clk)
7/2   spy capture block RAM -> read word                  5.05 ns clock-to-out, 3.24 ns route, 8.29 ns (eth_clk)
```

Each of these is a single long route between units that the placer spreads
over the device, and none repeats on a second seed.

The per-engine reset copies take tx_rst as their asynchronous set. When
tx_rst falls their input, engine_sync[1], is still set for two cycles, so a
late release of the set cannot change them; nextpnr times the path as a
setup path all the same.

## 6 Not Run or Not Checked

The head choice of the release was not shortened: it picks the oldest of six
ring entries in eight LUT levels, and the transport copies moved the long
route behind it. A release stage in front of the transport would add a
cycle to the latency budget and was not tried. No nextpnr region was used.
The out-of-context runs of the changed units were not repeated. 550d213,
which builds the per-engine reset and clear registers from the kept
reset_copy and copy_register modules with the same logic, was not placed
and routed.
