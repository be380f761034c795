# Engine Area, Straightest Choice, Ghost Window and Lane Terms

## 1 Result

Four changes take the engine from 1,921 to 1,830 LUTs with two hit ports and
from 1,823 to 1,719 with one, counted as nextpnr counts them (a CCU2C as two,
a 16 x 4 LUT RAM as six). Packed, the engine needs 1,906 LUT cells instead of
2,001 with two ports and 1,791 instead of 1,899 with one. Over the 20 one-port
and 4 two-port engines of the design this is 2,540 LUT cells. The budget of
1,450 LUTs (Design Specification, section 8.8) is still missed, by 380 with
two ports and 269 with one. The behaviour is unchanged: every short
testbench case passes against the model, the bin-ring assertion fires on its
planted violation and lint is clean. Out of context the engine keeps
106.7 MHz on grade 8 on both seeds and misses it on grade 7, as it did
before, on the same path from the item block RAM into the lane's first sums.

## 2 Area

The figures come from synthesis of `mt_engine` alone with the project's
script, before (branch base 004f2ea) and after (b3bb213). The base
was measured again, because the bins and the lane had changed since the
engine record (Engine with One Store Slot per Cell, Area and Out-of-Context
Timing, section 2), which gave 1,856 and 1,757 LUTs at 0055c37. The blocks
are those of that record. The two-port variant is given in the following
table.

| Block | LUT4 | CCU2C | LUT RAM | FF | Block RAMs | LUTs before | LUTs after |
|---|---:|---:|---:|---:|---:|---:|---:|
| Queue, head, store, sequencer, operand fetch | 459 | 38 | 20 | 487 | 3 | 653 | 655 |
| Job flags | 108 | 0 | 0 | 0 | 0 | 108 | 108 |
| Lane | 417 | 110 | 0 | 232 | 0 | 644 | 637 |
| Bins, solution queue, ghost list | 368 | 19 | 4 | 270 | 2 | 516 | 430 |
| Total | 1,352 | 167 | 24 | 989 | 5 | 1,921 | 1,830 |
| Packed LUT cells (nextpnr) | | | | | | 2,001 | 1,906 |

Before, the same blocks held 457, 108, 424 and 440 LUT4, 38, 0, 110 and 26
CCU2C and 481, 0, 231 and 296 flip-flops (1,429 LUT4, 174 CCU2C, 24 LUT RAMs
and 1,008 flip-flops in all). The one-port variant, which 20 of the 24
engines use, is given in the following table.

| Block | LUT4 | CCU2C | LUT RAM | FF | Block RAMs | LUTs before | LUTs after |
|---|---:|---:|---:|---:|---:|---:|---:|
| Queue, head, store, sequencer, operand fetch | 384 | 32 | 16 | 483 | 3 | 555 | 544 |
| Job flags | 108 | 0 | 0 | 0 | 0 | 108 | 108 |
| Lane | 417 | 110 | 0 | 232 | 0 | 644 | 637 |
| Bins, solution queue, ghost list | 368 | 19 | 4 | 270 | 2 | 516 | 430 |
| Total | 1,277 | 161 | 20 | 985 | 5 | 1,823 | 1,719 |
| Packed LUT cells (nextpnr) | | | | | | 1,899 | 1,791 |

Before, the one-port total was 1,367 LUT4, 168 CCU2C, 20 LUT RAMs and 1,004
flip-flops. The first row changes only by the late flag and its pipeline
(six flip-flops), so its figures move with the mapper. Note that the mapper moves a block by up to 20 LUTs for an
unrelated edit: adding the one-bit edge output to the lane alone measured
424 and then 444 LUT4 for the lane. Gains below that size were judged on
several runs of the lane or the engine alone and are not claimed one by one.

## 3 Timing

Every run used `make ooc UNIT=mt_engine` with the options of the make target,
the one-port runs on a copy of the tree whose default of TWO_PORTS was 0. The
branch base was timed on seed 1 only, from an export of its commit. The
results are given in the following table.

| Variant | Grade | Seed | Fmax MHz | Target MHz | LUT cells | Worst path |
|---|---|---|---:|---:|---:|---|
| two ports, before | 8 | 1 | 116.24 | 106.7 | 2,001 | |
| two ports, before | 7 | 1 | 99.18 | 106.7 | 2,001 | |
| one port, before | 7 | 1 | 101.41 | 106.7 | 1,899 | |
| two ports | 8 | 1 | 121.04 | 106.7 | 1,906 | item block RAM, signs n12 and n11, inner sum 1 |
| two ports | 8 | 2 | 117.74 | 106.7 | 1,906 | item block RAM, sign n12, outer sum 1 |
| two ports | 7 | 1 | 101.04 | 106.7 | 1,906 | item block RAM, sign n12, outer sum 1 |
| two ports | 7 | 2 | 102.92 | 106.7 | 1,906 | item block RAM, sign n21, outer sum 2 |
| one port | 8 | 1 | 116.75 | 106.7 | 1,791 | item block RAM, sign n12, outer sum 1 |
| one port | 8 | 2 | 118.30 | 106.7 | 1,791 | item block RAM, sign n12, outer sum 1 |
| one port | 7 | 1 | 102.64 | 106.7 | 1,791 | item block RAM, sign n12, outer sum 1 |
| one port | 7 | 2 | 102.45 | 106.7 | 1,791 | item block RAM, sign n12, outer sum 1 |

The grade-7 miss is the path of the earlier records and of the project's
known issues. The item block RAM's output takes 5.05 ns, and the sign of one
term then passes two or three LUTs into a 12-bit carry chain:

```
clk-to-q  5.05  5.05 Source items.0.0.DOB12
logic     0.21  6.18 Source lane.n12_LUT4_Z_D_LUT4_Z.F
logic     0.21  7.09 Source lane.n12_LUT4_Z.F
logic     0.21  7.72 Source lane.n12_LUT4_D_Z_LUT4_Z_3.F
logic     0.40  9.26 Source lane.add_outer1.sum_CCU2C_S1_1$CCU2_COMB0.FCO
```

None of the changes touches it.

## 4 Changes

A four-layer job kept two straightest choices, the best of all its kept
lateralities and the best of those outside bin t - 16, each with its own
comparator, and picked one at the job's end from the apply age. The
lateralities of a job issue in consecutive cycles, so whether the last one
is applied after bin t - 16 is read is known when the job starts. It is late
only when the job starts at hit age 16 in phase 0 with three or four
lateralities, or at hit age 15 in phase 1 with four. The sequencer registers
this flag with the job, and a laterality on the edge bin does not compete
when it is set. The lane flags the edge bin itself, as an offset of -16, so
the bins no longer subtract and compare the crossing. One choice register,
one comparator and the apply-age arithmetic are gone.

Each ghost-list entry compared its bin three times (expiry, the window start
on a carry chain, and bin n). One distance C - m per entry now serves all
three: the entry expires at 52, and it is near for 20 to 52 except 36, which
holds modulo 64 as well. The files of the old window test (mt_near, mt_zero)
were removed.

In the lane, the residual magnitudes were a 64-entry table each. They are
now written as a conditional two's complement, each bit above the lowest one
set being flipped for a negative value, which is the same function on all 64
inputs. The angle pair's side order took two 9-bit multiplexers in front of
the gap subtractor. The gap is now t_i - t_j, inverted for the other side,
with the +1 on the carry input of the adder of u.

Two trials were measured and dropped. Looking the sequencer's shape word up
from the encoded entry, instead of the OR over the one-hot mask, cost 24 LUT4
more. Keeping the half curvatures as nodes, so that each bit of a signed K is
one LUT, saved 17 LUT4 in the lane alone but none in the engine.

## 5 Checks

Simulation checks (`ifndef SYNTHESIS`) in the bin ring compare, in every
case, the lane's edge flag with the bin against t - 16 for every kept
solution, and the job's late flag with the apply age of its last laterality
at the old bound of 36. Neither fired. The runs were the following:

| Check | Command | Result |
|---|---|---|
| Short testbench cases | `make -C tb BUILD=... JOBS=2 short` | 28 passed, 0 failed, after each change |
| Bin-ring assertion | `make -C tb BUILD=... no-forward` | the assertion fired (exit 1) |
| Lint | `make lint` | clean |
| Out of context | `make ooc UNIT=mt_engine SPEED=8\|7 SEED=1\|2` | section 3 |

## 6 Commands

Synthesis figures came from `SYNTH_TOP=mt_engine SYNTH_JSON=...
SYNTH_REPORT=... yosys -q -c flow/synth.tcl`, `flow/carry_tails.py` and
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only`
for the packed cells, with the cells of each block counted per instance of
the synthesized netlist.

## 7 Not Checked

The long testbench cases, the planted-fault checks, the engine-fault target
and the full-design place and route were not run, nor the branch base on
seed 2 or the one-port base on grade 8. The late-edge flag rests on
the count copy advancing by one every two cycles, as the deadline test does,
and the simulation check above covers it only where the cases reach it.
