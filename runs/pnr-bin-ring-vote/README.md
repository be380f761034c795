# Place-and-Route Runs after the Bin Ring and Vote Depth Cuts

## 1 Result

The engine clock now meets 80 MHz on several grade-8 seeds of one netlist.
The bin ring writes its block RAM copies and its ghost list a cycle after the
apply, the vote's three stages are cut to five or six LUT levels, and the
long single-register routes that the reports showed (the engine's count and
phase, the Ethernet bridge's request and write data, the release's transport
valid) are copied or registered near their loads. On ef36d51, the first
netlist with the pipelined bin ring, grade 8 seeds 1 and 2 met every clock
(engine clock 93.97 and 84.32 MHz), and f5df5f4 met every clock on seeds 3
and 4 (85.04 and 85.68 MHz). The final netlist a8f1d08 meets every clock on
grade 8 seeds 2, 3 and 4 (engine clock 84.88, 83.72 and 89.30 MHz), and seed
4 becomes the committed seed. Grade 7 still misses the engine clock (77.50
MHz on a8f1d08 seed 1, 77.56 on ef36d51) and eth_clk (123.81 MHz).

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
placement picture (placement.png) shows a8f1d08 on grade 8 seed 4, one colour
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

start_clk met its 40 MHz on every run. a31bea3 was not routed: its runs were
stopped for those of a8f1d08, which differs from it only in the Ethernet
registers and the release transport.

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
modules (mt_count, mt_phase), because synthesis had merged registers marked
(* keep *) back into one. The Ethernet bridge takes a good request a cycle
after its end mark from a register, the Ethernet registers take a registered
copy of the bridge's held write data, and the release transport gives every
group port its own load flag (a8f1d08). The resync clear, the vote's phase
and the decoder's lock are not yet changed.

## 6 Routing Time

router2 finished every run listed, but some take long: the heatmap run of
2cf076e held one to thirty overused wires from iteration 60 to 298 before it
converged. The overuse sat around the vote and the event counters in the
middle of the device ((54, 49) to (56, 53) on iteration 63), where the
candidates of all 24 engines meet. The runs of the previous record that were
stopped at around iteration 160 may have finished the same way. Grade 8 seed
1 of a8f1d08 did not: its overuse fell to 33 wires by iteration 189 and rose
to 943 by iteration 258, where the run was stopped.

## 7 Not Checked

The bitstream, the I/O timing budgets, and hold beyond nextpnr's own report
were not checked. The routed JSON and logs stay outside the repository.
