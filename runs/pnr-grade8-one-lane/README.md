# Place-and-Route Run, One-Lane Engines, Speed Grade 8

## 1 Result

The whole design with the one-lane engines fits the LFE5U-85F and routes on
speed grade 8. It is the first complete place-and-route of the full design.
Packing needs 78,612 LUT cells of 83,640 (94 %), above the planning limit of
75 %. Every clock except the engine clock meets its constraint. The engine
clock reaches 65.72 MHz against 80 MHz, and its worst path runs from the
release stage's shared router register through the group-port decode, across
the device to engine 16, and on through the engine's hit-queue take and
overflow logic. The run took 28 minutes (placement 13, routing 14).

## 2 Commands

The run used the RTL of commit e5c477d, synthesized with the flow's script.

```
make pnr SPEED=8 SEED=1        # synth_ecp5 -nodsp -nowidelut -noflatten, then
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --placer static \
    --json dtbx_top.json --lpf constraints/dtbx.lpf --textcfg dtbx_top.config \
    --write routed.json --report report.json
```

The same netlist was also placed with the default analytic placer (HeAP) and
seed 1. Its placement estimate was 49.4 MHz, against 56.7 MHz for the static
placer, and its router still had 41,425 arcs left to legalize after 26
minutes, so that run was stopped.

## 3 Utilization per Unit

The synthesized cells per unit are compared with the requirements' estimates
in the following table. A LUT is a LUT4 or half of a CCU2C, and a LUT RAM is a
16 x 4 distributed RAM.

| Unit | Count | LUTs | LUT RAMs | FFs | Block RAMs | Estimate LUTs | Estimate RAMs |
|---|---:|---:|---:|---:|---:|---:|---:|
| Link receiver (with crossing FIFO) | 3 | 4,980 | 0 | 2,193 | 3 | 2,400 | 3 |
| Window store and mean-timer engine | 24 | 57,840 | 480 | 26,424 | 120 | 34,800 | 60 |
| Release and router | 1 | 1,036 | 0 | 447 | 0 | (in the stores) | |
| Coincidence vote | 1 | 3,231 | 0 | 893 | 0 | 3,500 | 4 |
| Primitive formatter and transmitter | 1 | 221 | 0 | 240 | 0 | 900 | 2 |
| Timing receiver, resets, RGMII I/O | 1 | 656 | 0 | 317 | 0 | | |
| Latency buffer, event builder, RGMII MAC, counters | | not built | | | | 8,600 | 48 |
| Total | | 67,964 | 480 | 30,514 | 123 | 50,200 | 117 |

Each engine has 2,410 LUTs and 20 LUT RAMs, or 2,508 LUT4s in nextpnr's own
count, which takes six for a LUT RAM. Of those, the lane has 685, the store,
hit queue and sequencer about 1,010, job formation 382 and the bin ring with
its ghost list 431. nextpnr reported the following after packing.

```
Info:     Total LUT4s:     70844/83640    84%
Info: 	              DP16KD:     123/    208    59%
Info: 	          TRELLIS_FF:   30514/  83640    36%
Info: 	        TRELLIS_COMB:   78612/  83640    93%
Info: 	        TRELLIS_RAMW:     480/  10455     4%
```

The packed LUT cells exceed the LUT4 count by 11 %, in the engines as in the
whole design, so the engine's figure for the device is about 2,800 cells.

## 4 Timing

The routed figures of every clock are given in the following table
(flow/check_pnr.py summary).

| Clock | Target MHz | Fmax MHz |
|---|---:|---:|
| engine_clk | 80.00 | 65.72 |
| rx_clk[0] | 80.00 | 124.29 |
| rx_clk[1] | 80.00 | 135.69 |
| rx_clk[2] | 80.00 | 140.04 |
| eth_rx_clk | 125.00 | 313.87 |
| eth_clk | 125.00 | 863.56 |
| start_clk | 40.00 | 392.16 |

The worst engine-clock path, shortened:

```
0.40  0.40 hit_release.routed_TRELLIS_FF_Q_38.Q
0.18  5.22 hit_release.grp_a_valid_LUT4_Z_17.F
0.18  8.19 g_engine[16].engine.hit_b_valid_LUT4_B_1_D_LUT4_Z_C_LUT4_Z.F
0.29 11.27 g_engine[16].engine.hit_b_valid_LUT4_B_Z_CCU2C_CIN$CCU2_COMB1.F
0.18 12.72 g_engine[16].engine.ev_overflow_TRELLIS_FF_Q_DI_LUT4_Z.F
0.00 15.22 g_engine[16].engine.overflow_backlog_TRELLIS_FF_Q_2.DI
```

After routing, fewer than 500 endpoints have negative slack (the slack
histogram's two lowest bins, -2.7 to 0 ns), so the failure is a few paths and
not the whole engine clock. The clock-domain crossings stay within 4.34 ns
against the 12.5 ns bound. No hold violation was reported. The eth_clk net had
no FREQUENCY line of its own in the LPF, so the summary flagged it although
nextpnr timed it at 125 MHz from the port.

Out of context (`make ooc`, grade 8, 106.7 MHz target, a third above the
engine clock) the two units that the plan names reach the figures of the
following table at the same commit.

| Unit | Seed 1 | Seed 2 | LUT cells |
|---|---:|---:|---:|
| Mean-timer engine (mt_engine) | 98.84 MHz | 100.91 MHz | 2,798 |
| Coincidence vote | 123.75 MHz | 134.90 MHz | 3,377 |

The engine fails its target, limited by three adders in series in lane stage
issue+2 (base, triple, numerator and the shift check). The vote passes.

## 5 Placement

The picture shows the placement of seed 1, one colour per engine, links in
white, the vote in red, the release stage in yellow (placement.png, 4 pixels
per tile). The engines are placed as compact regions without region
constraints, with the vote in the middle of the lower half.

## 6 Fixes for the Next Run

1. A register per group port in the release stage, loaded with the decoded
   hit, so the path across the device has no logic before the engine. The
   ports stay valid one cycle after the pop, so no rule changes.
2. A FREQUENCY line for the eth_clk net.
3. The engine's own paths: out of context it reaches 98.8 and 100.9 MHz
   against the 106.7 MHz target, limited by three adders in series in lane
   stage issue+2. Its LUT cells must also come down, towards 2,300 per
   engine, for the device to hold the design below 85 %.

## 7 Not Checked

Only seed 1 was routed. Grade 7, the other seeds, hold at the fast corner, the
I/O budgets and the bitstream of this netlist were not run. The readout, MAC,
bridge, counters and spy are not built, so their area is not in the figures.
