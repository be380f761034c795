# Place-and-Route Runs after the Bin Ring and Vote Depth Cuts

## 1 Result

Every clock now meets its target, with no hold violation reported, on all
four grade-8 seeds of a821b81 (engine clock 94.34, 90.19, 83.41 and 90.70
MHz) and on grade 7 seed 1 (engine clock 81.41 MHz, eth_clk 128.92 MHz),
which becomes the committed seed. Grade 7 seed 2 missed the engine clock at
79.57 MHz, and seeds 3 and 4 met it (83.84 and 84.70 MHz) but missed eth_clk
(119.55 and 120.90 MHz), so grade 7 has no second seed yet.

The netlists that led there are described below. The bin ring writes its
block RAM copies and its ghost list a cycle after the apply, the vote's three
stages are cut to five or six LUT levels, and the long single-register routes
that the reports showed (the engine's count and phase, the Ethernet bridge's
request and write data, the release's transport valid, the resync clear, the
vote's phase, the register handshake) are copied or registered near their
loads. On ef36d51, the first netlist with the pipelined bin ring, grade 8
seeds 1 and 2 met every clock (engine clock 93.97 and 84.32 MHz), and
f5df5f4 met every clock on seeds 3 and 4 (85.04 and 85.68 MHz). a8f1d08 met
every clock on grade 8 seeds 2, 3 and 4 (84.88, 83.72 and 89.30 MHz), while
grade 7 still missed the engine clock (77.50 MHz on seed 1) and eth_clk
(123.81 MHz). 4c420a8 and a821b81 copy or register the last of the single
flip-flops on those paths (section 5), which closes grade 7 on seed 1.

## 2 Commands

Every netlist was synthesized once and placed and routed with the flow's
options, without regions, the runs of one netlist side by side with other
jobs on the machine:

```
make synth pack
make pnr SPEED=8 SEED=1            # the seeds and grades of section 4
```

The grade-8 seed-3 run of 2cf076e was started by hand with the same options
and `--router2-heatmap` added, to see where router2 spent its iterations. The
placement picture (placement.png) shows a821b81 on grade 8 seed 1, one colour
per engine and per unit.

## 3 Netlists and Area

Each netlist adds the following to the one before.

| Commit | Added | LUT cells |
|---|---|---:|
| 2cf076e | previous record (Place-and-Route Runs after the Transport Stage and the Area Cuts) | 57,038 (68 %) |
| 69e6391 | block RAM writes and ghost-list push a cycle after the apply, forwards of the pending words | 58,142 (70 %) |
| ef36d51 | lateness decided at the append, early candidate from the commit registers, vote stage 1 at five LUT levels, Ethernet bridge request from a register | 58,988 (71 %) |
| f5df5f4 | vote stages 2 and 3 at five and six LUT levels | 59,111 (71 %) |
| a31bea3 | the bin ring's count copy and the store ageing's phase copy in kept modules | 59,295 (71 %) |
| a8f1d08 | registered write data in the Ethernet registers, a load flag per group port in the release transport | 59,219 (71 %) |
| 4c420a8 | four copies of the early resync clear, three phase registers in the vote, the local request of the Ethernet registers from stage-1 flags | 59,214 (71 %) |
| a821b81 | registered acknowledge match and timer end in the register handshake | 59,210 (71 %) |

The units of a8f1d08 that changed are given in the following table, from the
flow's utilization report (a LUT is a LUT4 or half of a CCU2C) against
2cf076e.

| Unit | LUTs before | LUTs after | LUT RAMs | FFs before | FFs after |
|---|---:|---:|---:|---:|---:|
| Engine, one hit port | 1,467 | 1,543 | 20 | 1,013 | 1,062 |
| Bins inside it | 406 | 496 | 4 | 270 | 311 |
| Coincidence vote | 2,597 | 2,893 | 0 | 2,018 | 2,018 |
| Whole design | 51,252 | 53,337 | 603 | 38,148 | 39,354 |

Out of context (`make ooc UNIT=mt_engine`, two hit ports) the engine of
a31bea3, whose engine RTL a8f1d08 keeps, reaches 144.59 and 141.16 MHz on
grade 8 seeds 1 and 2 and 116.21 and 118.91 MHz on grade 7, against 106.7
MHz. The vote of bfa27eb reaches 153.21 and 165.81 MHz on grade 8 and 139.41
MHz on grade 7 seed 1 (136.46, 134.08 and 112.17 MHz before).

## 4 Timing

The routed figures of every clock (flow/check_pnr.py summary of each run) are
given in MHz in the following table. A dash marks a run that did not finish
routing. No run reported a hold violation.

| Netlist | Grade / seed | engine_clk | eth_clk | eth_rx_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] | Result |
|---|---|---:|---:|---:|---:|---:|---:|---|
| target | | 80.00 | 125.00 | 125.00 | 80.00 | 80.00 | 80.00 | |
| 2cf076e | 8 / 3 | 87.07 | 156.64 | 193.95 | 104.79 | 126.73 | 133.12 | met |
| 2cf076e | 7 / 1 | 73.58 | 123.92 | 158.68 | 99.95 | 110.05 | 105.27 | missed |
| 69e6391 | 8 / 1 | 86.12 | 139.72 | 200.12 | 108.90 | 102.76 | 128.01 | met |
| 69e6391 | 8 / 2 | 65.74 | 145.71 | 174.64 | 82.88 | 122.06 | 121.70 | missed |
| 69e6391 | 8 / 4 | 74.92 | 133.80 | 197.24 | 102.24 | 120.95 | 118.86 | missed |
| 69e6391 | 7 / 1 | 70.80 | 128.19 | 142.88 | 90.00 | 101.64 | 118.05 | missed |
| ef36d51 | 8 / 1 | 93.97 | 141.28 | 186.32 | 104.89 | 116.08 | 121.37 | met |
| ef36d51 | 8 / 2 | 84.32 | 126.52 | 189.65 | 105.40 | 97.21 | 140.92 | met |
| ef36d51 | 7 / 1 | 77.56 | 117.10 | 170.56 | 102.29 | 91.65 | 113.17 | missed |
| f5df5f4 | 8 / 3 | 85.04 | 141.68 | 177.90 | 102.24 | 108.67 | 138.75 | met |
| f5df5f4 | 8 / 4 | 85.68 | 162.23 | 184.40 | 111.16 | 128.87 | 115.26 | met |
| a8f1d08 | 8 / 1 | - | - | - | - | - | - | not routed, stopped at iteration 258 |
| a8f1d08 | 8 / 2 | 84.88 | 138.60 | 168.41 | 103.90 | 106.03 | 132.43 | met |
| a8f1d08 | 8 / 3 | 83.72 | 138.54 | 167.64 | 103.69 | 111.84 | 130.87 | met |
| a8f1d08 | 8 / 4 | 89.30 | 153.07 | 170.71 | 108.51 | 112.33 | 126.61 | met |
| a8f1d08 | 7 / 1 | 77.50 | 123.81 | 174.70 | 75.82 | 91.74 | 113.87 | missed |
| a8f1d08 | 7 / 2 | 72.46 | 120.37 | 133.89 | 97.66 | 102.89 | 104.46 | missed |
| 4c420a8 | 8 / 1 | 88.94 | 122.16 | 183.55 | 107.53 | 105.50 | 118.72 | missed |
| 4c420a8 | 8 / 2 | - | - | - | - | - | - | not routed, stopped at iteration 311 |
| 4c420a8 | 8 / 3 | 95.51 | 131.27 | 178.92 | 107.03 | 108.93 | 140.31 | met |
| 4c420a8 | 8 / 4 | 101.00 | 142.11 | 167.73 | 110.08 | 113.69 | 134.43 | met |
| 4c420a8 | 7 / 1 | 72.84 | 121.85 | 140.96 | 95.86 | 107.00 | 107.79 | missed |
| 4c420a8 | 7 / 2 | - | - | - | - | - | - | not routed, stopped at iteration 402 |
| a821b81 | 8 / 1 | 94.34 | 164.53 | 163.96 | 87.31 | 112.82 | 125.83 | met |
| a821b81 | 8 / 2 | 90.19 | 150.99 | 169.89 | 100.40 | 110.06 | 113.17 | met |
| a821b81 | 8 / 3 | 83.41 | 127.99 | 182.25 | 96.81 | 121.32 | 115.94 | met |
| a821b81 | 8 / 4 | 90.70 | 139.49 | 171.41 | 111.93 | 117.67 | 106.00 | met |
| a821b81 | 7 / 1 | 81.41 | 128.92 | 160.15 | 97.97 | 102.36 | 107.27 | met |
| a821b81 | 7 / 2 | 79.57 | 131.48 | 166.78 | 91.23 | 102.47 | 113.78 | missed |
| a821b81 | 7 / 3 | 83.84 | 119.55 | 158.43 | 103.64 | 96.96 | 116.35 | missed |
| a821b81 | 7 / 4 | 84.70 | 120.90 | 170.36 | 100.44 | 88.81 | 101.70 | missed |

start_clk met its 40 MHz on every run. a31bea3 was not routed: its runs were
stopped for those of a8f1d08, which differs from it only in the Ethernet
registers and the release transport. Every clock crossing of the eight runs
of a821b81 stayed within its bound. The closest were 7.92 ns against 8 ns
(engine_clk to eth_clk, grade 7 seed 4) and, on the runs that met every
clock, 6.63 ns (the same crossing, grade 7 seed 1) and 6.62 ns (eth_clk to
engine_clk, grade 8 seed 2).

## 5 Worst Paths, Causes and Fixes

On 2cf076e the engine clock ended in the bin ring's apply: from the solution
register through the valid bit, the rank LUT RAM and the comparison into the
rank and hit block RAMs and the 80 enables of the ghost list, with routes of
up to 5.30 ns between the engine's block RAM rows. 69e6391 writes the block
RAMs and pushes the ghost list a cycle later from commit registers, forwards
the pending words into the readout, and compares a pending ghost entry in
place of the one it replaces. Its grade-8 seed-2 run then ended in the rest
of the apply:

```
0.40  sol_bin -> age subtraction (2 CCU2C) -> late -> apply -> raise
3.61  raise ... (66,43) -> (74,54)
1.51  -> (81,54) early candidate register                 15.21 ns
```

ef36d51 decides lateness as the solution is appended, from the job's
crossing (only a three-layer solution in bin t - 16 can be late, Design
Specification, section 8.7; a simulation check compares the decision with the
bin's age at every apply), and takes the solution applied with the read of
bin n from the commit registers in phase 0, so the comparison ends at flags.
The bin ring left the worst paths of every later run. The vote's first stage
(seven LUTs, 12.90 ns on 2cf076e) was cut to five levels in the same
netlist, and its second and third stages from eight and nine levels to five
and six in f5df5f4.

The remaining worst paths are single registers that drive loads across the
device:

```
2cf076e 8/3   engine 8 cross_phase -> hit insertion          5.92 ns route, 11.49 ns
2cf076e 7/1   eth_bridge request_good -> 140 reply enables    4.81 ns route, 8.07 ns
ef36d51 7/1   release moved_valid[1] -> port of group 8      11.40 ns route, 12.89 ns
ef36d51 7/1   eth bus_wdata -> soft-reset write              3.65 + 2.45 ns routes, 8.54 ns
ef36d51 8/1   resync_clear_next -> engine 19 clear           10.25 ns route, 10.64 ns
ef36d51 8/2   vote cross_phase -> dropped flag 23            10.77 ns route, 11.86 ns
f5df5f4 8/4   timing pins -> decoder lock -> orbit count     6 LUTs, 11.67 ns
```

The engine's count and phase served both the store, the hit insertion and
the bin ring, which the placer spreads between block RAM rows, so a31bea3
gives the bin ring and the store ageing their own copies. These sit in kept
modules (mt_count, and mt_phase, later an instance of copy_register), because
synthesis had merged registers marked (* keep *) back into one. The Ethernet bridge takes a good request a cycle
after its end mark from a register, the Ethernet registers take a registered
copy of the bridge's held write data, and the release transport gives every
group port its own load flag (a8f1d08).

On a8f1d08 grade 7 the engine clock still ended in single flip-flops (the
transport data at 12.44 ns on seed 1, the resync clear at 13.34 ns on seed 2),
and eth_clk in the register decode and the register handshake (8.08 and 8.31
ns). 4c420a8 gives the engines four kept copies of the early resync clear,
one per six engines, gives the vote three kept phase registers, forms the
local request of the Ethernet registers from the stage-1 flags, and drops
the orbit count's clear at the first lock, which a simulation check shows is
already zero. Synthesis had merged registers marked (* keep *), so every copy
is an instance of a kept module (copy_register). On 4c420a8 grade 8 seed 1
the eth clock then ended in the register handshake:

```
0.40  ack toggle register (124,89)
      toggle, tag match, request state          4 LUTs
2.93  -> reply data (101,87)                   8.19 ns
```

a821b81 registers the acknowledge match and the timer's end, one cycle
later, so an acknowledge in the timer's last cycle still wins over the
timeout. Its worst engine-clock paths are inside the engines (the lane's
sums on grade 8 seed 1, the ghost list's age compare behind the bin ring's
count copy on grade 7 seed 2 at 12.57 ns) and the decoder's lock path on
grade 8 seeds 2 and 3. The transport data stay one register per link.

Grade 7 seeds 3 and 4 of a821b81 end eth_clk in two more single flip-flops:

```
7 / 3   regs_eth request -> link start -> request holding registers   4.68 ns route, 8.36 ns
7 / 4   eth_rst -> eth_core toggle synchronizer                        7.45 ns route, 8.27 ns
```

The link start can be registered from the stage-1 flags as the local request
is, and the eth reset needs copies beside its loads. Neither is in this
netlist.

## 6 Routing Time

router2 finished every run listed, but some take long: the heatmap run of
2cf076e held one to thirty overused wires from iteration 60 to 298 before it
converged. The overuse sat around the vote and the event counters in the
middle of the device ((54, 49) to (56, 53) on iteration 63), where the
candidates of all 24 engines meet. The runs of the previous record that were
stopped at around iteration 160 may have finished the same way. Grade 8 seed
1 of a8f1d08 did not: its overuse fell to 33 wires by iteration 189 and rose
to 943 by iteration 258, where the run was stopped. Grade 8 seed 2 and grade 7
seed 2 of 4c420a8 went the same way (overuse down to 28 and 24 wires, then up
to 1,297 and 129 by iterations 311 and 402). Every run of a821b81 routed,
within 97 to 157 iterations.

## 7 Not Checked

The bitstream, the I/O timing budgets, and hold beyond nextpnr's own report
were not checked. The routed JSON and logs stay outside the repository.
Commit 2087f59, after these runs, makes the store ageing's phase copy an
instance of copy_register with the inverter outside it instead of the
separate mt_phase module. Its netlist was synthesized out of context and run
through the short list, but not placed and routed on the full device.
