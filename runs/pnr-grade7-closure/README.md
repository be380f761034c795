# Place-and-Route Runs of the Grade-7 Closure

## 1 Result

2c94132 meets every clock on all eight runs, seeds 1 to 4 on grade 8 and on
grade 7, with no hold violation and every clock crossing within its bound, so
`make release` passes on both grades with the committed seed 1. On grade 7
the engine clock reaches 86.88, 91.31, 80.85 and 87.34 MHz and eth_clk 138.50,
127.21, 137.06 and 127.70 MHz. The netlist of 670148d, which the run record
of the reset repairs left unplaced, gave the same figures as c768f94 there,
missing grade 7 on every seed (engine 64.99 to 80.15 MHz).

Three changes did most of the work: fixed sites for each engine's five block
RAMs, a registered head choice in the release, and a reset tree in which
every engine-domain unit has its own copy of the engine reset.

## 2 Commands

Each full round is `make release` from a clean clone of its commit, which
synthesizes once and runs the eight grade and seed runs side by side:

```
git clone /work/main src && cd src
make -j9 release BUILD=...
```

c13f08b was synthesized with `make synth` and placed with the flow's
nextpnr options, six runs with `--pre-place flow/floorplan_brams.py` and two
without, before the flow took the script as its default. The placement
picture (placement.png) shows 2c94132 on grade 7 seed 1, one colour per engine
and per unit.

## 3 Netlists

Each netlist adds the following to the one before.

| Commit | Added |
|---|---|
| 670148d | the head of the reset repairs (same netlist as c768f94) |
| 769d57a | spy source without reset, lane lock run overlapping the delay's move, registered release choice formed from the next queue state, registered orbit-word flag in the timing decoder |
| c13f08b | release choice formed from the present queue with the clear and count start applied last |
| 49855b3 | engine block RAM sites in the flow; eth_clk repairs in the register unit, spy, bridge and request FIFO |
| d71561e | registered issue of the register handshake |
| 2c94132 | engine reset tree |

2c94132 synthesizes to 53,827 LUTs, 603 LUT RAMs, 39,701 flip-flops and 154
block RAMs (flow utilization report), and packs into 59,713 LUT cells (71 %).

## 4 Timing

The routed figures of every clock are given in MHz in the following table.
start_clk met its 40 MHz on every run.

| Netlist | Run | engine_clk | eth_clk | eth_rx_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] | Result |
|---|---|---:|---:|---:|---:|---:|---:|---|
| target | | 80.00 | 125.00 | 125.00 | 80.00 | 80.00 | 80.00 | |
| 670148d | 8 / 1 | 83.58 | 136.67 | 166.14 | 109.28 | 107.91 | 123.52 | met |
| 670148d | 8 / 2 | 90.35 | 130.34 | 203.67 | 128.77 | 102.80 | 130.23 | met |
| 670148d | 8 / 3 | 83.96 | 133.74 | 161.76 | 108.92 | 129.08 | 132.17 | met |
| 670148d | 8 / 4 | 86.56 | 145.39 | 156.01 | 101.60 | 101.82 | 132.08 | met |
| 670148d | 7 / 1 | 64.99 | 112.31 | 150.78 | 88.99 | 102.04 | 110.14 | missed |
| 670148d | 7 / 2 | 74.24 | 120.70 | 154.01 | 100.25 | 92.50 | 110.38 | missed |
| 670148d | 7 / 3 | 76.84 | 126.14 | 140.59 | 104.19 | 103.49 | 109.30 | missed |
| 670148d | 7 / 4 | 80.15 | 115.21 | 157.33 | 89.63 | 94.18 | 114.44 | missed |
| 769d57a | 8 / 1 | 77.79 | 148.59 | 171.59 | 103.09 | 122.14 | 114.78 | missed |
| 769d57a | 8 / 2 | 71.24 | 137.61 | 198.29 | 107.24 | 93.70 | 125.77 | missed |
| 769d57a | 8 / 3 | 72.41 | 103.85 | 161.94 | 113.84 | 124.63 | 121.05 | missed |
| 769d57a | 8 / 4 | 81.89 | 129.60 | 172.38 | 104.96 | 106.93 | 130.96 | met |
| 769d57a | 7 / 1 | 65.07 | 133.19 | 135.06 | 98.31 | 111.72 | 109.00 | missed |
| 769d57a | 7 / 2 | 71.55 | 113.78 | 162.95 | 78.33 | 110.62 | 114.51 | missed |
| 769d57a | 7 / 3 | | | | | | | not routed |
| 769d57a | 7 / 4 | 71.12 | 110.27 | 148.54 | 80.87 | 105.84 | 114.47 | missed |
| c13f08b, sites | 8 / 1 | 100.85 | 139.57 | 185.53 | 128.29 | 138.60 | 103.93 | met |
| c13f08b, sites | 8 / 2 | 97.27 | 151.91 | 187.02 | 127.15 | 127.71 | 132.42 | met |
| c13f08b, sites | 7 / 1 | 81.74 | 123.56 | 147.04 | 119.56 | 94.51 | 95.20 | missed |
| c13f08b, sites | 7 / 2 | 90.39 | 110.91 | 153.75 | 100.31 | 96.81 | 95.21 | missed |
| c13f08b, sites | 7 / 3 | 90.05 | 119.39 | 159.08 | 93.34 | 110.29 | 92.06 | missed |
| c13f08b, sites | 7 / 4 | 83.29 | 132.31 | 151.95 | 119.92 | 107.32 | 89.76 | met |
| c13f08b, no sites | 7 / 1 | 78.52 | 130.72 | 157.63 | 94.82 | 88.98 | 102.27 | missed |
| c13f08b, no sites | 7 / 2 | 79.47 | 128.90 | 128.95 | 92.16 | 101.32 | 117.51 | missed |
| 49855b3 | 8 / 1 | 100.60 | 153.92 | 151.98 | 134.59 | 110.61 | 112.49 | met |
| 49855b3 | 8 / 2 | 100.53 | 141.42 | 183.12 | 114.29 | 115.77 | 110.45 | met |
| 49855b3 | 8 / 3 | 102.54 | 140.59 | 195.77 | 128.12 | 116.21 | 112.71 | met |
| 49855b3 | 8 / 4 | 96.82 | 151.49 | 179.34 | 131.68 | 123.90 | 115.06 | met |
| 49855b3 | 7 / 1 | 82.52 | 125.58 | 162.34 | 114.76 | 109.28 | 94.84 | met |
| 49855b3 | 7 / 2 | 82.63 | 124.94 | 155.52 | 116.88 | 97.90 | 99.84 | missed |
| 49855b3 | 7 / 3 | 78.86 | 119.29 | 144.51 | 110.20 | 109.82 | 101.50 | missed |
| 49855b3 | 7 / 4 | 89.64 | 132.89 | 162.21 | 117.18 | 116.73 | 106.33 | met |
| d71561e | 8 / 1 | 99.02 | 149.39 | 198.45 | 130.55 | 120.50 | 114.72 | met |
| d71561e | 8 / 2 | 99.86 | 141.78 | 158.98 | 130.01 | 113.19 | 112.65 | met |
| d71561e | 8 / 3 | 75.71 | 164.42 | 163.24 | 135.03 | 121.54 | 100.26 | missed |
| d71561e | 8 / 4 | 104.89 | 162.02 | 180.73 | 133.80 | 120.48 | 107.04 | met |
| d71561e | 7 / 1 | 61.46 | 136.24 | 164.61 | 111.20 | 113.84 | 87.31 | missed |
| d71561e | 7 / 2 | 85.51 | 139.78 | 135.14 | 120.24 | 103.83 | 89.09 | met |
| d71561e | 7 / 3 | 84.41 | 128.01 | 147.91 | 118.67 | 109.97 | 102.53 | met |
| d71561e | 7 / 4 | 69.56 | 123.18 | 148.24 | 119.15 | 100.82 | 95.14 | missed |
| 2c94132 | 8 / 1 | 96.67 | 152.72 | 197.36 | 109.18 | 107.85 | 101.99 | met |
| 2c94132 | 8 / 2 | 97.66 | 126.63 | 172.50 | 126.74 | 114.82 | 113.58 | met |
| 2c94132 | 8 / 3 | 86.39 | 164.96 | 172.68 | 141.86 | 127.68 | 104.90 | met |
| 2c94132 | 8 / 4 | 101.51 | 162.00 | 166.97 | 125.22 | 123.62 | 117.86 | met |
| 2c94132 | 7 / 1 | 86.88 | 138.50 | 164.72 | 116.74 | 108.23 | 93.48 | met |
| 2c94132 | 7 / 2 | 91.31 | 127.21 | 150.92 | 105.44 | 109.12 | 100.90 | met |
| 2c94132 | 7 / 3 | 80.85 | 137.06 | 126.58 | 118.96 | 116.04 | 98.91 | met |
| 2c94132 | 7 / 4 | 87.34 | 127.70 | 146.13 | 105.64 | 109.18 | 89.58 | met |

The 769d57a grade-7 seed 3 run did not route: router2's overuse fell to 32
wires by iteration 186 and then rose to over 16,000 by iteration 359, where
the run was stopped. On 2c94132 the closest clock crossing was 4.93 of 8 ns
(engine_clk to eth_clk, grade 7 seed 1), and the release report gives:

```
Grade 8: PASS (committed seed passes, another seed passes)
Grade 7: PASS (committed seed passes, another seed passes)
Release: PASS
```

## 5 Causes and Fixes

Block RAM sites. In the 670148d runs the placer scattered the five block
RAMs of one engine over a whole row (engine 2 on grade 7 seed 1: columns 6,
28, 84, 89 and 105 of row 46), and that seed's worst path was a quotient
table read routed 7.49 ns to its lane (15.39 ns). flow/floorplan_brams.py
gives each engine's tables adjacent sites in the middle of its span of a
row, in four bands of six in group order, and leaves every other cell free.
The placed wire length fell from 373,209 and 405,872 to 291,044 and 289,392
on grade 7 seeds 1 and 2 of the same netlist, and c13f08b met the engine
clock on all four grade-7 seeds with the sites and missed on both seeds
without them.

Release head choice. On three grade-8 seeds of 670148d the engine clock ended
in the release's head choice, eight LUT levels from the queue registers to
the transport copies (11.55 to 11.96 ns). 769d57a registered the choice,
formed from the next queue state, and the clear and count start then began an
eight-level path to the choice register:

```
769d57a 8/2  timing_rx.sync_ok -> 4.88 ns route -> since_next -> pick   14.04 ns
769d57a 8/1  resets.engine_rst -> 4.46 ns route -> queued_next -> pick  12.85 ns
```

c13f08b forms the choice from the present queue (entries left keep their
order through the move, and an entering frame is chosen only when none is
left) and applies the clear and count start last. A simulation check
compares the registered choice with the choice of the queue in every cycle.

eth_clk. Grade-7 seeds ended in the ETH_COUNT select flag (5.18 ns route
before four LUT levels), the spy buffer's 5.05 ns clock-to-out, the request
FIFO's pop decision passed between FIFO and bridge, the bus address to the
spy buffers (7.44 ns route) and the register handshake's issue (5.42 ns
route behind three LUT levels). 49855b3 and d71561e give the counters their
own read and clear flags, read the spy through the block RAM's output
register with a kept index register per buffer, let the FIFO pop on the
bridge's loading level, and register the handshake issue a cycle ahead. No
register or port sees a different cycle.

Reset tree. With those paths gone, single reset nets were left, each routed
across the device to reset pins:

```
49855b3 7/3  resets.engine_rst_set (tx_rst) -> fanout LSR of engine 0   11.86 ns route
49855b3 7/1  resets.engine_rst -> link FIFO flip-flop LSR              11.30 ns route
d71561e 7/1  resets.engine_rst -> vote clear                           13.92 ns route, 15.92 ns
d71561e 7/4  resets.engine_rst_set -> fanout LSR                       13.56 ns route
```

2c94132 gives every engine-domain unit a kept copy of the engine reset's last
stage and sets the copies from six kept copies of tx_rst. The worst grade-7
engine paths of 2c94132 are a link FIFO read (11.51 ns), an engine's store
column (10.95 ns), tx_rst to the remaining reset pins of the resets unit
and transmitter framing (12.37 ns on seed 3) and a bin ring compare
(11.45 ns); eth_clk ends in the eth reset copy of the MAC's I/O (7.22 to
7.86 ns) and the bus address to a spy index register (7.30 ns).

## 6 Out-of-Context Runs of the Ethernet Units

The eth_clk repairs were timed out of context on grade 7 with `make ooc
UNIT=... SPEED=7` at the default target (eth_clk 166.72 MHz), seeds 1 and 2,
before and after the change, without the spy's index register and the
registered handshake issue. eth_mac itself cannot run out of context, because
nextpnr places its ODDRX1F cells only at top-level outputs, so eth_core
was used. The figures in MHz are given in the following table.

| Unit | Before, seeds 1 / 2 | After, seeds 1 / 2 |
|---|---|---|
| eth_core, eth_clk | 176.06 / 180.80 | 190.84 / 190.44 |
| eth_core, eth_rx_clk | 194.59 / 208.46 | 209.56 / 199.24 |
| regs_eth | 191.64 / 192.34 | 220.90 / 224.57 |
| spy, eth_clk | 162.42 / 164.50 (missed) | 306.47 / 310.56 |

## 7 Not Run or Not Checked

The out-of-context runs of the release, decoder and engine were not repeated
after these changes; those of the Ethernet unit, register unit and spy were
run before the index register and the handshake issue were added. tx_rst still
drives the asynchronous resets of the clock monitors and the transmitter
framing directly and is the closest engine path on grade 7 seed 3 (12.37 of
12.5 ns). The set copies release a cycle after tx_rst; a simulation check
compares every reset copy with engine_rst, and the short and long testbench
cases did not trip it, but the check does not cover the cycles while the
engine clock is stopped. No region constraint other than the block RAM sites
was used. 77afca4, which names the release's due flags once and moves a
simulation check, was not placed and routed; its hit_release was proved
equal to that of 2c94132 with yosys equiv_induct.
