# Engine with One Store Slot per Cell, Area and Out-of-Context Timing

## 1 Result

The engine was rebuilt for the rules of one store slot per cell (Design
Specification, sections 8.1 to 8.3). Every short and long testbench case
passes against the model, and lint is clean. With two hit ports the engine
meets 106.7 MHz out of context on both grades and both seeds, the lowest being
108.45 MHz on grade 7. The one-port variant meets it on grade 8, and on
grade 7 it reaches 106.93 MHz on seed 2 and misses on seed 1 (105.31 MHz). The engine takes 1,856 LUTs with two hit ports
and 1,757 with one, counted as nextpnr counts them, against the engine budget
of 1,450, so the budget is not met.

## 2 Area

The figures below come from synthesis of `mt_engine` alone with the project's
script, before (branch base 7324d23, whose engine is that of f29f4ff) and after
(0055c37). A CCU2C counts as two LUTs and a 16 x 4 LUT RAM as six, which is
what nextpnr packs for it (one DPR16X4 alone packs to 7 LUT cells, three to
19). The first row holds the hit queue, the head, the store and its ageing,
the sequencer, the operand copy and the lane's operand fetch. Its budget is the
sum of the hit queue (70), the store (60), the sequencer (160) and the operand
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
| Queue, head, store, sequencer, operand fetch | 456 | 38 | 20 | 468 | 3 | 652 | 350 |
| Job flags | 108 | 0 | 0 | 0 | 0 | 108 | 80 |
| Lane | 454 | 110 | 0 | 223 | 0 | 674 | 600 |
| Bins, solution queue, ghost list | 368 | 15 | 4 | 262 | 2 | 422 | 420 |
| Total | 1,386 | 163 | 24 | 953 | 5 | 1,856 | 1,450 |

The one-port variant, which 20 of the 24 engines use, is given in the
following table.

| Block | LUTs before | LUT4 | CCU2C | LUT RAM | FF | Block RAMs | LUTs |
|---|---:|---:|---:|---:|---:|---:|---:|
| Queue, head, store, sequencer, operand fetch | 919 | 393 | 32 | 16 | 464 | 3 | 553 |
| Job flags | 388 | 108 | 0 | 0 | 0 | 0 | 108 |
| Lane | 710 | 454 | 110 | 0 | 223 | 0 | 674 |
| Bins, solution queue, ghost list | 462 | 368 | 15 | 4 | 262 | 2 | 422 |
| Total | 2,479 | 1,323 | 157 | 20 | 949 | 5 | 1,757 |

Both variants miss the total, by 406 LUTs with two ports and 307 with one. The
first row is the largest miss, by 302 LUTs with two ports and 203 with one.
Its LUT RAM alone takes 120 LUTs with two ports (hit queue in two banks of
4 x 13, operand copy of 4 layers x 4 cells x 10 bits). Two trials that removed
logic to weigh it put the ageing compare of the 16 slots at 75 LUTs (with six
crossing bits, before it went to five) and the shape-word multiplexers and
cell sums of the entry selection at 36. The job flags miss by 28 and the bins
by 2. The lane misses by 74, of which 47 were spent at the last commit to
close grade 7 (628 LUTs before it).

## 3 Timing

Every two-port run used `make ooc UNIT=mt_engine` at 0055c37. The branch base
was timed once with the same nextpnr options on its own netlist, and the
one-port variant with the same options on a copy whose default of TWO_PORTS
was 0. The results are given in the following table, with the packed LUT cells
that nextpnr reports (TRELLIS_COMB, carry feed-in cells included).

| Variant | Grade | Seed | Fmax MHz | Target MHz | LUT cells | Worst path |
|---|---|---|---:|---:|---:|---|
| two ports, before | 8 | 1 | 100.94 | 106.7 | 2,722 | item block RAM, issue+1 sums |
| two ports | 8 | 1 | 126.07 | 106.7 | 1,926 | crossing count, ghost window, ghost event |
| two ports | 8 | 2 | 126.60 | 106.7 | 1,926 | crossing count, ghost window, ghost event |
| two ports | 7 | 1 | 108.45 | 106.7 | 1,926 | entry mask, lowest entry, cells of the job |
| two ports | 7 | 2 | 108.46 | 106.7 | 1,926 | item block RAM, issue+1 sum |
| one port | 8 | 1 | 122.76 | 106.7 | 1,812 | item block RAM, issue+1 sum |
| one port | 7 | 1 | 105.31 | 106.7 | 1,812 | item block RAM, issue+1 sum |
| one port | 8 | 2 | 132.47 | 106.7 | 1,812 | item block RAM, issue+1 sum |
| one port | 7 | 2 | 106.93 | 106.7 | 1,812 | item block RAM, issue+1 sum |

The one-port miss on grade 7 seed 1 is the item block RAM, whose output takes
5.05 ns on grade 7, through the sign of a term into a 12-bit carry chain. The
two-port worst path on grade 7 seed 2 is the same path at 9.22 ns:

```
clk-to-q  5.05  5.05 Source items.0.0.DOB12
logic     0.21  6.46 Source lane.n12_LUT4_Z.F
logic     0.21  7.12 Source lane.n12_LUT4_D_Z_LUT4_Z_2.F
logic     0.38  9.10 Source lane.add_outer1.sum_CCU2C_S1_5$CCU2_COMB0.F
setup     0.00  9.22 Source lane.outer1_m_TRELLIS_FF_Q_9.DI
```

Seed 1 ends on the entry selection (9.22 ns, 6.16 ns of it routing):

```
clk-to-q  0.46  0.46 Source left_TRELLIS_FF_Q_1.Q
logic     0.35  2.41 Source sub_low.difference_CCU2C_S1_5$CCU2_COMB1.F
logic     0.21  6.05 Source encode$func$rtl/mt_engine.v:314$1720.$result_LUT4_Z_1_A_LUT4_C_Z_LUT4_Z.F
logic     0.21  8.22 Source new_cells_LUT4_Z_4.F
setup     0.00  9.22 Source job_cells_TRELLIS_FF_Q_2.DI
```

## 4 Causes and Fixes

The store keeps one slot per cell {valid, crossing, parity}, and its ageing
at C - 30 replaces the 32 window tests. The ageing compares five bits of the
crossing, which is exact because a hit is inserted at most 21 crossings after
its own. Job formation flags every shape entry whose partner cells hold a
valid slot, so every entry is at most one job and the slot choices of the
sequencer are gone. The lane forms |alpha| H as an odd and an even part, so the
numerator is a sum of four one-LUT terms. The readout clears only the rank of
an empty bin, because the vote reads angle and hits only under a nonzero rank.

The first netlist (eb91008) reached 94.96 and 92.71 MHz on grade 8 and 82.56
and 81.83 MHz on grade 7. Its worst path ran from the item block RAM through
the curvature, whose sign had been folded into an addition, into the lane's
four issue+1 sums on one shared carry chain, which timing analysis follows
from adder to adder. The sums now have chains of their own, both curvature
signs are looked up from the entry ahead of the item word, and the wire gap of
the angle pair is registered with its XDT formed a stage later. The second
netlist (aa36c74) reached 113.84 and 118.36 MHz on grade 8, and 99.02 MHz on
grade 7 through the bin ring's apply, from one block RAM's output to its own
data input. The apply now reads and writes the rank in LUT RAM, and angle and
hits are written to block RAM only with a higher quality. The third netlist
(46388d9) reached 103.00 and 105.42 MHz on grade 7, on the angle sum of the
held times and on the item word through three LUT levels of sign logic. The
pair's times are now registered at issue + 1, and the sign of every issue+1
term is a node of its own, taken straight from the item bits.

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

Without the forward, 17 of the 21 short and long cases stopped on the check
(at 61811c4). tb_clean_tracks, tb_group_boundary and tb_allowance_phase_swapped
ran to their end, and tb_bad_latency failed on its own wrong latency. The read
of a slot written in the cycle before is frequent because hits with a long
drift time add to bins 32 to 35 crossings old, the bins being read out.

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
timed on grade 8 seed 1 only, and the one-port variant by hand with the
options of the make target rather than through it. The data forward of the bin ring is removed together with the rank
forward in the planted copy, and its own firing was not shown apart. The
four-state run, the netlist smoke test and the planted-fault check were not
run.
