# Engine with One Store Slot per Cell, Area and Out-of-Context Timing

## 1 Result

The engine was rebuilt for the rules of one store slot per cell (Design
Specification, sections 8.1 to 8.3). Every short and long testbench case
passes against the model, and lint is clean. The engine meets 106.7 MHz out of
context on grade 8 on two seeds and misses it on grade 7 (102.3 and 102.6 MHz).
It takes 1,833 LUTs with two hit ports and 1,739 with one, counted as nextpnr
counts them, against the engine budget of 1,450, so the budget is not met.

## 2 Area

The figures below come from synthesis of `mt_engine` alone with the project's
script, before (branch base 7324d23, whose engine is that of f29f4ff) and after
(61811c4). A CCU2C counts as two LUTs and a 16 x 4 LUT RAM as six, which is
what nextpnr packs for it (one DPR16X4 alone packs to 7 LUT cells, three to
19). The first row holds the hit queue, the head, the store and its ageing, the
sequencer, the operand copy and the lane's operand fetch. Its budget is the sum
of the hit queue (70), the store (60), the sequencer (160) and the operand
fetch (60). The two-port variant before the change is given in the following
table.

| Block | LUT4 | CCU2C | LUT RAM | FF | Block RAMs | LUTs |
|---|---:|---:|---:|---:|---:|---:|
| Queue, head, store, sequencer, operand fetch | 838 | 38 | 20 | 642 | 3 | 1,034 |
| Slot window tests and job flags | 196 | 96 | 0 | 0 | 0 | 388 |
| Lane | 486 | 112 | 0 | 215 | 0 | 710 |
| Bins, solution queue, ghost list | 432 | 15 | 0 | 278 | 2 | 462 |
| Total | 1,952 | 261 | 20 | 1,135 | 5 | 2,594 |

The two-port variant after the change is given in the following table, with
the budget of each block.

| Block | LUT4 | CCU2C | LUT RAM | FF | Block RAMs | LUTs | Budget |
|---|---:|---:|---:|---:|---:|---:|---:|
| Queue, head, store, sequencer, operand fetch | 461 | 38 | 20 | 468 | 3 | 657 | 350 |
| Job flags | 108 | 0 | 0 | 0 | 0 | 108 | 80 |
| Lane | 408 | 110 | 0 | 208 | 0 | 628 | 600 |
| Bins, solution queue, ghost list | 386 | 15 | 4 | 262 | 2 | 440 | 420 |
| Total | 1,363 | 163 | 24 | 938 | 5 | 1,833 | 1,450 |

The one-port variant, which 20 of the 24 engines use, is given in the
following table.

| Block | LUTs before | LUT4 | CCU2C | LUT RAM | FF | Block RAMs | LUTs |
|---|---:|---:|---:|---:|---:|---:|---:|
| Queue, head, store, sequencer, operand fetch | 919 | 403 | 32 | 16 | 464 | 3 | 563 |
| Job flags | 388 | 108 | 0 | 0 | 0 | 0 | 108 |
| Lane | 710 | 408 | 110 | 0 | 208 | 0 | 628 |
| Bins, solution queue, ghost list | 462 | 386 | 15 | 4 | 262 | 2 | 440 |
| Total | 2,479 | 1,305 | 157 | 20 | 934 | 5 | 1,739 |

Both variants miss the total, by 383 LUTs with two ports and 289 with one. The
first row is the largest miss, by 307 LUTs with two ports. Its LUT RAM alone
takes 120 LUTs (hit queue in two banks of 4 x 13, operand copy of 4 layers x 4
cells x 10 bits). Two trials that removed logic to weigh it put the ageing
compare of the 16 slots at 75 LUTs (with six crossing bits, before it went to
five) and the shape-word multiplexers and cell sums of the entry selection at
36. The lane misses by 28 and the bins by 20.

## 3 Timing

Every run used `make ooc UNIT=mt_engine` at 61811c4 (two hit ports). The
branch base was timed once with the same nextpnr options on its own netlist.
The results are given in the following table, with the packed LUT cells that
nextpnr reports (TRELLIS_COMB, carry feed-in cells included).

| Grade | Seed | Fmax MHz | Target MHz | LUT cells | Worst path |
|---|---|---:|---:|---:|---|
| 8, before | 1 | 100.94 | 106.7 | 2,722 | item block RAM output, issue+1 sums |
| 8 | 1 | 119.75 | 106.7 | 1,903 | held times, pair multiplexer, u, correction address |
| 8 | 2 | 120.45 | 106.7 | 1,903 | item block RAM output, issue+1 sum |
| 7 | 1 | 102.32 | 106.7 | 1,903 | item block RAM output, issue+1 sum |
| 7 | 2 | 102.63 | 106.7 | 1,903 | item block RAM output, issue+1 sum |

The grade-7 miss is set by the item block RAM, whose output takes 5.05 ns on
grade 7. Three LUT levels of sign logic and a 12-bit carry chain follow it:

```
clk-to-q  5.05  5.05 Source items.0.0.DOB12
logic     0.21  5.87 Source lane.n12_LUT4_Z_D_LUT4_Z.F
logic     0.21  7.51 Source lane.n11_LUT4_D_Z_LUT4_Z_2.F
logic     0.38  9.65 Source lane.add_inner1.sum_CCU2C_S1_5$CCU2_COMB0.F
setup     0.00  9.77 Source lane.inner1_m_TRELLIS_FF_Q_10.DI
```

The next path on grade 7 runs from the held times through the angle-pair
multiplexer, two carry chains and the bucket clamp to the correction block
RAM's address (101.18 MHz in a one-port run on seed 1). The one-port variant was timed with
the same nextpnr options from a copy whose default was changed (seed 1 only),
and reached 116.99 MHz on grade 8 and 101.18 MHz on grade 7.

The first netlist of the new store (eb91008) reached 94.96 and 92.71 MHz on
grade 8 and 82.56 and 81.83 MHz on grade 7. Its worst path ran from the item
block RAM through the curvature, whose sign had been folded into an addition,
into the lane's four issue+1 sums on one shared carry chain, which timing
analysis follows from adder to adder. The sums now have chains of their own,
both curvature signs are looked up from the entry ahead of the item word, and
the wire gap of the angle pair is registered with its XDT formed a stage
later. The second netlist (aa36c74) reached 113.84 and 118.36 MHz on grade 8,
and on grade 7 99.02 MHz through the bin ring's apply, from one block RAM's
output to its own data input. The apply now reads and writes the rank in LUT
RAM, and angle and hits are written to block RAM only with a higher quality.

## 4 Changes

The store keeps one slot per cell {valid, crossing, parity}, and its ageing
at C - 30 replaces the 32 window tests. The ageing compares five bits of the
crossing, which is exact because a hit is inserted at most 21 crossings after
its own. Job formation flags every shape entry whose partner cells hold a
valid slot, so every entry is at most one job and the slot choices of the
sequencer are gone. The issue trace line now gives the laterality and a last
flag in place of the slot combination and the half.

The lane forms |alpha| H as an odd and an even part, so the numerator is a sum
of four one-LUT terms. The bin ring keeps the rank for the apply in LUT RAM,
and its readout copies in two block RAMs, so the engine still has five block
RAMs.

## 5 Bin-Ring Check

The bin ring stops the simulation when a readout block RAM's word is used in
the cycle after its slot was written, the case in which the device gives an
undefined word and the simulators the old one. The check runs in every
testbench case (`ifndef SYNTHESIS`) and never fired in the short and long
sets. `make -C tb no-forward` builds a copy of the design whose bin ring never
forwards, runs tb_same_crossing and passes only when the check stops it:

```
bin ring: readout used the rank block RAM word of slot 28 written in its read cycle
no-forward: the assertion fired (exit 1)
```

Without the forward, 17 of the 21 short and long cases stop on the check.
tb_clean_tracks, tb_group_boundary and tb_allowance_phase_swapped run to their
end, and tb_bad_latency fails on its own wrong latency. The read of a slot
written in the cycle before is frequent because hits with a long drift time
add to bins 32 to 35 crossings old, the bins being read out.

## 6 Commands

Synthesis figures came from
`SYNTH_TOP=mt_engine SYNTH_JSON=... SYNTH_REPORT=... yosys -q -c flow/synth.tcl`
and `flow/utilization.py --top mt_engine`, the one-port figures from a copy
with the default of TWO_PORTS set to 0. Timing came from
`make ooc UNIT=mt_engine SPEED=8 SEED=1` and its three siblings. The tests
were `make -C tb short`, `make -C tb long`, `make -C tb no-forward` and
`make lint`.

## 7 Not Checked

The engine was not placed and routed in the full design. The branch base was
timed on grade 8 seed 1 only, and the one-port variant on seed 1 of each grade.
The data forward of the bin ring is removed together with the rank forward in
the planted copy, and its own firing was not shown apart. The four-state run,
the netlist smoke test and the planted-fault check were not run.
