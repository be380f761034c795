# Ethernet Clock Closure

## 1 Result

Out of context the Ethernet unit and the readout now meet their eth target
of 166.7 MHz on grade 7 as well as grade 8, with 16 % or more to spare on
every clock and seed. The Ethernet unit reaches 193.87 and 194.82 MHz on
eth_clk and 214.64 and 212.00 MHz on eth_rx_clk on grade 7 (seeds 1 and 2),
against 159.36, 158.43, 177.09 and 173.07 MHz before. The readout's eth_clk
reaches 253.29 and 204.50 MHz on grade 7 (162.34 and 160.13 before). The cost
is one block RAM (the eth_rx FIFO now takes two 18-bit blocks), 67 LUT cells
and 28 flip-flops in the Ethernet unit, 16 flip-flops in the readout, and one
eth cycle more per register operation. In the whole design on grade 8 seed 1
eth_rx_clk reaches 163.59 MHz (104 to 139 MHz in the earlier runs), and
eth_clk 123.50 MHz, which still misses 125 MHz in the spy's buffer read
(section 5), outside the units of this record.

## 2 Cause

The grade-7 limit of both units was the block RAM itself. Inferred block RAM
leaves the DP16KD output register unused, and the array output then comes
4.26 ns (grade 8) or 5.05 ns (grade 7) after the clock, which leaves 0.95 ns
of the 6.0 ns period for the route to the next flip-flop. The worst grade-7
paths before the change were these two, with no logic at all.

```
eth_core g7 seed 1   request_fifo.memory.0.0.DOB14 -> request_fifo.slot_0[32]   5.05 ns logic, 1.23 ns routing
readout  g7 seed 1   derandomizer.memory.0.0.DOB7  -> derandomizer.slot_0[7]    5.05 ns logic, 1.11 ns routing
```

With the output register in use the same cell output comes 0.78 ns after the
clock (Trellis timing database, DP16KD with REGMODE OUTREG). Behind the block
RAM, the full-design runs had shown paths of four to seven LUTs, each through
a flag or decode that was formed in the cycle of its use: the FIFO's
available compare feeding the RAM address, its full compare feeding the
receiver's writer, the open and valid flags feeding the bridge's pop, the
bridge's buffer write data, and the register address decode.

## 3 Changes

The changes are listed in the following table.

| Unit | Change | Cycle behaviour |
|---|---|---|
| block_ram (new) | DP16KD cells with REGMODE OUTREG, 36, 18 or 9-bit ports, read data two cycles after the address | |
| DP16KD model (new, sim/ecp5) | write on port A, read on port B, optional output register, other modes stop the run | |
| async_fifo | REGISTERED_WRITE: full and open flags are registers formed a cycle ahead from the second synchronizer stage | full can stay set one cycle after a read, opens one cycle later |
| async_fifo | REGISTERED_READ: available, valid and open flags are registers, the RAM address is the fetch count register, a head and a spare register fed from the RAM output register | a write is seen one cycle later, up to 2 words per 3 cycles |
| eth_bridge | popped entry registered before use, start condition from a register that follows the operation count, buffer writes registered, buffer in block_ram | a request starts one cycle after its end mark |
| eth_tx | event buffer in block_ram, reads from both output registers directly, event_ready formed from the next fill state | unchanged |
| eth_rx | frame length compared a cycle ahead against one byte less, word choice from flags that follow byte_index and words_left | unchanged |
| regs_eth | decode in two registered stages (ranges, then the engine merge), one-hot read data and counter selects | one more eth cycle per operation |

The FIFO settings of every instance are given in the Clock and Reset Plan
(section 4). The link FIFOs keep the default, so their cycle behaviour is
unchanged. The eth_rx FIFO uses both registered sides and the derandomizer
only the eth side, so the engine side of the derandomizer and the room rule of
the Design Specification (section 12.2) are unchanged. The room still counts
the words that the MAC has read (event_valid and event_ready), which the
testbench also observes. Both FIFOs keep their capacity (514 words for the
eth_rx FIFO, 2,050 for the derandomizer), because at most two words are
fetched and not yet popped.

## 4 Out-of-Context Figures

The figures of the following table come from `make ooc UNIT=<unit>
SPEED=<grade> SEED=<seed>` with the eth target of 166.72 MHz that
flow/ooc_clocks.py derives from the default 106.7 MHz. Before is 8ac2b95.
After is 30873bb for the Ethernet unit, 316a7e3 for the readout and bbdb2bf
for regs_eth, whose sources are the same at 30873bb. LUTs are nextpnr's
TRELLIS_COMB count.

| Unit | LUTs | FFs | Block RAMs | Clock | Grade 8 seed 1 / 2 (MHz) | Grade 7 seed 1 / 2 (MHz) |
|---|---:|---:|---:|---|---|---|
| eth_core, before | 1,504 | 1,178 | 3 | eth_clk | 184.40 / 186.78 | 159.36 / 158.43 |
| | | | | eth_rx_clk | 186.46 / 191.50 | 177.09 / 173.07 |
| eth_core, after | 1,571 | 1,206 | 4 | eth_clk | 232.34 / 227.22 | 193.87 / 194.82 |
| | | | | eth_rx_clk | 237.02 / 239.58 | 214.64 / 212.00 |
| readout, before | 2,986 | 1,849 | 13 | clk | 145.41 / 145.62 | 125.55 / 125.87 |
| | | | | eth_clk | 188.39 / 196.23 | 162.34 / 160.13 |
| readout, after | 2,986 | 1,865 | 13 | clk | 152.88 / 159.24 | 126.89 / 124.22 |
| | | | | eth_clk | 256.48 / 274.88 | 253.29 / 204.50 |
| regs_eth, before | 1,255 | 987 | 0 | eth_clk | 171.00 / 191.28 | 166.83 / 170.27 |
| regs_eth, after | 1,232 | 1,020 | 0 | eth_clk | 205.85 / 200.72 | 188.01 / 179.86 |

An intermediate run at 316a7e3 (block RAM and FIFO only) gave eth_rx_clk
166.47 MHz on grade 7 seed 1, through the receiver's 11-bit length compare
into the end mark, and 170.88 MHz on seed 2 at bbdb2bf, through the
words_left compare into the writer's word choice. Both compares now come from
registers. The worst grade-7 eth_clk path of the Ethernet unit at 30873bb is
the pop loop of the eth_rx FIFO, 5.16 ns with five LUTs.

```
request_fifo.rd_valid -> eth_bridge.fifo_pop -> rd_pop -> fetch -> available   1.50 ns logic, 3.66 ns routing
```

Out of context the register address enters regs_eth from a port, which
nextpnr does not time, so the gain of the two-stage decode on the path from
the bridge's address register is not measured here.

## 5 Checks

The checks of the following table were run at 30873bb unless noted.

| Check | Command | Result |
|---|---|---|
| Lint | `make lint` | clean |
| Ethernet unit and planted fault | `make -C tests/units eth eth-planted` | 13 of 13, planted fault caught (12 cases fail) |
| Readout unit | `sh tests/units/run_readout.sh` | 873 of 873 (883 before, the count follows the drain timing) |
| Register units | `python3 tests/units/regs_tb.py`, `--planted`, `--lint` (bbdb2bf) | 497 of 497, 9 of 9 faults caught, lint clean |
| Cell models | iverilog and Verilator runs of tests/cells_tb.v | pass, and fail on a DP16KD model without the output register |
| Top level, short list | `make -C tb JOBS=2 short` | 28 of 28 |
| tb_eth_overflow, tb_eth_counters_spy | `make -C tb CASE=<name> run` | both pass, 100 of 100 events with 21 short in both (20 before) |
| Whole-design synthesis | `make synth` | 56,813 LUTs, 603 LUT RAMs, 37,995 FFs, 154 block RAMs |
| Whole design, grade 8 seed 1 | `make pnr SPEED=8 SEED=1` | routed, engine_clk and eth_clk missed (below) |
| Whole design, grade 7 seed 1 | `make pnr SPEED=7 SEED=1` | stopped in the router, no figures |

A one-byte-short request frame was checked with a local copy of the Ethernet
testbench, with two added cases that send count 1 and count 8 frames one byte
under their length. Both are discarded. The cases are not committed.

`make pnr SPEED=8 SEED=1` at 30873bb (75 % of the LUT cells) gave the clock
lines below. The worst eth_clk path runs from a spy capture buffer, an
inferred block RAM without its output register, through two LUTs to the spy
read data register (4.26 ns after the clock, 3.48 ns of routing, 8.10 ns in
all). The worst eth_rx_clk path has four LUTs, from the receiver's in_body to
its words_left (6.11 ns). nextpnr reports only the worst path of each clock,
so the bridge, FIFO and decode paths of the full design are known only to be
shorter than 8.10 ns. The grade 7 run of the same netlist was stopped in the
router after 32 minutes, with its overuse rising again (350 to 4,000
wires between iterations 160 and 183), and gave no figures. Seed 2 was not
run on either grade.

```
engine_clk     80.00    67.56   -15.5%
eth_clk       125.00   123.50    -1.2%
eth_rx_clk    125.00   163.59    30.9%
```
