# Counter, Rate and Spy Area

## 1 Result

The engine-domain event counters, the three wire-rate units and the spy drop
from 5,446 to 2,074 LUTs together, with the same behaviour at every port and
register. Flip-flops go from 3,987 to 3,316 and block RAMs from 13 to 14 (the
LFSR step table). Out of context every clock is faster than before on both
speed grades. The spy's eth clock still misses its out-of-context target of
166.72 MHz on grade 7, as it did before (section 4).

## 2 Area per Unit

Each unit was synthesized alone with the flow's script and counted with
`flow/utilization.py` (a LUT is a LUT4 or half of a CCU2C). The figures are
given in the following table, before at 004f2ea and after at f39a028.

| Unit | Count | LUTs before | LUTs after | FFs before | FFs after | RAMs before | RAMs after |
|---|---:|---:|---:|---:|---:|---:|---:|
| event_counters | 1 | 2,702 | 1,173 | 1,718 | 1,764 | 2 | 3 |
| wire_rates | 3 | 690 | 165 | 547 | 298 | 1 | 1 |
| spy | 1 | 674 | 406 | 628 | 658 | 8 | 8 |
| All instances | 5 | 5,446 | 2,074 | 3,987 | 3,316 | 13 | 14 |

Of the 1,173 LUTs left in event_counters, 884 select the pre-counter in turn
and 164 are the LFSR feedback. The rest is the sweep.

The whole design was synthesized with `make synth` before and after. The
totals of its utilization report are given in the following table. The
3,376 LUTs saved are 4.0 % of the device's 83,640.

| Design | LUTs | LUT RAMs | FFs | Block RAMs |
|---|---:|---:|---:|---:|
| dtbx_top at 004f2ea | 61,416 | 603 | 38,298 | 152 |
| dtbx_top at f39a028 | 58,040 | 603 | 37,627 | 153 |

## 3 Changes

1. Event counters. A one-bit pre-counter is an 8-bit LFSR with the event as
   clock enable (one LUT for the feedback instead of a 4-cell carry chain).
   The sweep turns the sampled state into a step count through a 256-entry
   table in one block RAM, built at elaboration from the same step function,
   and takes the difference to the last sample modulo 255. That difference is
   exact while fewer than 255 events fall between two samples of a counter,
   and at most 165 do, since the sweep visits each counter once every 165
   cycles. The sample is chosen by a one-hot copy of the sweep position and
   an OR of the masked states, about 0.67 LUT per state bit where the binary
   multiplexer took one. Saturation is a sticky bit in the counter's RAM word,
   so the saturation and the clear on read act on register resets.
2. Wire rates. The 128 written flags, which made a fresh word read as zero,
   and their two 128-to-1 lookups are gone. Three banks in the one block RAM
   take turns as counting, frozen and spare bank, and the spare bank is
   cleared during the gate (64 cycles without a hit or read, where a gate
   lasts at least an orbit). After reset the first counting bank is cleared
   before lane lock can deliver a hit (64 frames). A simulation check stops
   the run if a hit or a gate end ever meets a bank still being cleared. A hit
   on a word still in flight is added to that hit's write instead of
   forwarding two 28-bit values, and the gate counts its orbits down.
3. Spy. The link position counters are the registered position of the frame,
   the start comparison is registered, and the unchosen buffers read as zero
   through the block RAM output reset, so the source choice is a 4-input OR.
   The 32-bit comparison is kept in two-bit LUTs, because the delay-driven
   LUT mapping (ABC9) had nearly doubled it (43 LUTs in place of 23).

The read latency of a counter, a rate and a spy word is unchanged. The
Design Specification (section 13) now says that a gate starts in a third
bank.

## 4 Timing Out of Context

Each unit was placed and routed alone at seed 1 with the flow's target of
106.7 MHz for the engine and rx clocks and 166.72 MHz for the eth clock. The
results are given in the following table.

| Unit | Clock | Grade 8 before | Grade 8 after | Grade 7 before | Grade 7 after |
|---|---|---:|---:|---:|---:|
| event_counters | clk | 185.39 | 187.62 | 157.01 | 161.21 |
| wire_rates | clk | 186.43 | 199.20 | 158.20 | 167.11 |
| spy | engine_clk | 187.30 | 283.05 | 163.37 | 262.26 |
| spy | rx_clk[0] | 181.39 | 297.27 | 157.01 | 209.16 |
| spy | rx_clk[1] | 170.24 | 228.47 | 152.37 | 229.04 |
| spy | rx_clk[2] | 176.34 | 267.74 | 147.43 | 231.05 |
| spy | eth_clk | 157.65 | 170.42 | 131.11 | 142.94 |

The spy's eth path is the block RAM's clock-to-output (5.05 ns on grade 7)
into one LUT and the read register. Its margin at the real 125 MHz is kept,
but the out-of-context target needs the RAM's output register and a third
read cycle in regs_eth, which this change does not make. An earlier version of
the rate unit compared a new hit with the hit two stages ahead in the cycle
of the add and fell to 133.80 MHz on grade 7. The comparison is now taken a
cycle early.

## 5 Verification

The commands that were run are listed in the following table.

| Command | Result |
|---|---|
| `python3 tests/units/regs_tb.py` | 498 passed, 0 failed |
| `python3 tests/units/regs_tb.py --planted` | 11 of 11 planted faults caught |
| `python3 tests/units/regs_tb.py --lint` | all five units clean |
| `make lint` | clean |
| `make -C tb BUILD=... JOBS=3 short` | 28 passed, 0 failed |
| `make -C tb BUILD=... run CASE=tb_eth_counters_spy` | fails on the listed LINK_COUNT_2 miss only, as at 004f2ea |
| `make -C tb BUILD=... run CASE=tb_reset_engine` | passes |
| `SYNTH_TOP=<unit> ... yosys -c flow/synth.tcl`, `flow/utilization.py` | section 2 |
| `make ooc UNIT=<unit> SPEED=8 SEED=1`, and `SPEED=7` | section 4 |

The two long cases were run because tb_eth_counters_spy reads every counter,
every wire rate and the spy of three sources, and tb_reset_engine resets the
engine domain in mid-traffic. tb_eth_counters_spy fails on LINK_COUNT_2 (bad
3 for 4, missing 1,245 for 1,244). This is item 7 of the project's Known
Issues, and a build of the 004f2ea RTL gives the same two words and values.

The step table in the synthesized netlist was checked once by a script that is
not kept. The INITVAL words of its block RAM decode to the table, and its
address pins carry picked_state[7:0] in order.

The register-unit testbench gains a rate unit that takes hits in most cycles
on four wires, because the links offer one frame every other cycle and never
bring a hit a cycle after another. The planted faults of the old counter and
rate logic lost their lines, and new ones stand for the LFSR period, the
modulo-255 wrap, the clear on read, sticky saturation, the merge of a hit in
flight, the bank clear and an unchosen spy buffer.

Not run: place and route of the whole design, so the device utilization
against the planning limit of 75 % is not measured here, and seeds other than
1 out of context. The hand-mapped carry-chain OR that would select the
pre-counter at about 0.5 LUT per bit (some 200 LUTs fewer) was not tried,
because it needs a CCU2C instance and cell model in the RTL.
