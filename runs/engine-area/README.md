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

## 8 Grade 7 Closure and Item Word

### 8.1 Result

The engine now reaches 106.7 MHz out of context on grade 7 with both hit-port
variants and both seeds, the lowest being 113.44 MHz, and takes 1,675 LUTs
with two hit ports and 1,570 with one (1,830 and 1,719 before), counted as in
section 2. Packed, it needs 1,747 LUT cells with two ports and 1,642 with one
(1,906 and 1,791 before). The budget of 1,450 LUTs is still missed, by 225
with two ports and 120 with one. Every short testbench case passes against
the model after each change, the bin-ring assertion and the engine-fault
target fire as they must, lint is clean and the table check proves every
item of the committed tables.

### 8.2 Causes and Fixes

The item block RAM has no output register, so its word arrives 5.05 ns into
the 9.37 ns cycle on grade 7. The lane then formed the sign of each term
(n11, n12, n21, n22, flip1, flip2) and the signed curvature from the word
and the entry's shape in two or three LUTs before the carry chains of its
first sums (section 3). The table generator now stores these bits in the
item word, in place of c1, c2 and p, which the engine never read. Its decode
derives c1, c2 and p from the engine's own sum N = abs(c0) H1 + abs(c3) H2,
so the proofs cover what the engine computes, and the residual and angle
proofs use the stored signs and gap as well. The model keeps its own item
words in tables.h, with every field, and the generator requires both words of
an item to decode alike. The curvatures and the wire gap of the angle pair
are coded as {m < 0, m > 0, bit 3 of 244 m, abs(m) = 1}, so that every bit of
244 m is one code bit or the XOR of two. The carry cells of the four first
sums and of u are instantiated directly (mt_add_xor), and each LUT4 forms
A ^ B ^ C ^ D of a time bit, its sign and two code bits, so the word enters
the chains with no LUT in between. The generate term of a CCU2C half is its
LUT4 with C and D low, which is the first operand here, as the cell needs. A
behavioural CCU2C model was added for simulation. It equals the synthesis
library's model on all 512 inputs of two settings, and the three carry-cell
modules equal their arithmetic on 200,000 random inputs each with both
models, each check failing on a changed INIT value.

With the item path fixed, three other paths came to the top. Synthesis had
moved the shape lookup of the job's layers ahead of the entry register, onto
the entry choice (99.34 MHz). The layers are now registered from the
sequencer's shape word. The lowest entry left was isolated from the mask at
the start of every issue cycle, so its chains, the entry encoding and the
shape word shared one cycle. It is now isolated from the mask's next value
and registered, together with the mask's emptiness, which the chains' top
bits give. Its chains form (pop ? has_jobs : left) - first_hot - 1 in their
own cells (mt_sub_choice), which equals the next value less one because a
pop finds the mask empty. The overflow backlog of the two-port engine added
and subtracted behind the late overflow flags, and now picks one of three
candidates formed from its register. The worst paths are now the bins'
straightest choice and readout:

```
clk-to-q  0.46  0.46 Source lane.start_TRELLIS_FF_Q_2.Q
logic     0.21  7.26 Source bin_ring.straight_LUT4_Z_3.F
logic     0.21  8.69 Source bin_ring.offered_solution_LUT4_Z_3.F
setup     0.00  8.81 Source bin_ring.sol_bin_TRELLIS_FF_Q_2.DI
```

For area, the odd parts of abs(alpha) H1 and abs(beta) H2 are summed on one
chain whose cells form their ANDs (mt_add_and), and the angle pair's times
are three-way choices, because pair_i < pair_j. Simulation checks stop the
run when the registered lowest entry or the emptiness flag differ from the
mask. Neither fired.

### 8.3 Steps

Each step was timed on grade 7, seed 1, with both variants. The results are
given in the following table, with the LUTs of section 2.

| Commit | Change | Two ports MHz | One port MHz | LUTs, two ports | LUTs, one port |
|---|---|---:|---:|---:|---:|
| 8ac2b95 | branch base | 101.04 | 102.64 | 1,830 | 1,719 |
| c93db41 | signs, curvatures and gap in the item word | 99.34 | 101.50 | 1,773 | 1,671 |
| cbdaae0 | job layers from the shape word | 105.11 | 112.23 | 1,791 | 1,681 |
| 59afc77 | lowest entry registered | 106.85 | 110.53 | 1,764 | 1,681 |
| c1604d2 | item bits into the carry cells | 110.19 | 113.57 | 1,717 | 1,627 |
| 958acbb | odd parts on one AND chain | 103.61 | 108.51 | 1,690 | 1,600 |
| 7d96cf1 | emptiness flag, overflow backlog, pair times | 112.70 | 111.01 | 1,673 | 1,566 |
| a0138ee | choice inside the isolation chains | 113.44 | 118.37 | 1,675 | 1,570 |

The dip at 958acbb is placement. Its worst paths were the overflow backlog
and the pop, which the change did not touch and the next one shortened. At
7d96cf1 the two-port engine reached 105.08 MHz on grade 7 seed 2, on the job
flags into the isolation chains, which a0138ee removed.

### 8.4 Area and Timing

The blocks of section 2 at a0138ee are given in the following table, with
two ports first and one port after the slash.

| Block | LUT4 | CCU2C | LUT RAM | FF | Block RAMs | LUTs |
|---|---:|---:|---:|---:|---:|---:|
| Queue, head, store, sequencer, operand fetch | 462 / 381 | 34 / 34 | 20 / 16 | 516 / 512 | 3 | 650 / 545 |
| Job flags | 108 | 0 | 0 | 0 | 0 | 108 |
| Lane | 267 | 110 | 0 | 231 | 0 | 487 |
| Bins, solution queue, ghost list | 368 | 19 | 4 | 270 | 2 | 430 |
| Total | 1,205 / 1,124 | 163 | 24 / 20 | 1,017 / 1,013 | 5 | 1,675 / 1,570 |

The out-of-context runs at a0138ee are given in the following table.

| Variant | Grade | Seed | Fmax MHz | Target MHz | LUT cells | Worst path ends at |
|---|---|---|---:|---:|---:|---|
| two ports | 8 | 1 | 137.55 | 106.7 | 1,747 | bins, solution bin |
| two ports | 8 | 2 | 135.96 | 106.7 | 1,747 | bins, readout register |
| two ports | 7 | 1 | 113.44 | 106.7 | 1,747 | bins, solution bin |
| two ports | 7 | 2 | 121.92 | 106.7 | 1,747 | bins, solution bin |
| one port | 8 | 1 | 134.01 | 106.7 | 1,642 | bins, readout register |
| one port | 8 | 2 | 131.51 | 106.7 | 1,642 | ghost event register |
| one port | 7 | 1 | 118.37 | 106.7 | 1,642 | bins, solution bin |
| one port | 7 | 2 | 113.82 | 106.7 | 1,642 | bins, solution bin |

### 8.5 Checks

The runs were the following:

| Check | Command | Result |
|---|---|---|
| Short testbench cases | `make -C tb BUILD=... JOBS=1 short` | 28 passed, 0 failed, after each commit |
| Bin-ring assertion | `make -C tb BUILD=... no-forward` | the assertion fired (exit 1) |
| Engine faults | `make -C tb BUILD=... engine-faults` | 3 faults planted, 0 checks failed, after the text fix below |
| Table check and corrupted table | `python3 tests/run.py --only tables tables-bad docs ecp5-cells` | 4 passed |
| Lint | `make lint` | clean |
| Out of context | `make ooc UNIT=mt_engine SPEED=8\|7 SEED=1\|2` | section 8.4 |

The overflow fault of the engine-fault target expected the line
`MISMATCH engine 15 overflow: model 8, RTL 0`, but the model counts 7
overflows for engine 15 in tb_queue_overflow, at the branch base as well
(checked on an export of 8ac2b95 with the same fault), so the target failed
on its text while the case failed as it must. The expected line now reads
model 7.

The corrupted item ROM of the table check now carries the curvature code
k1 = 2 in place of 1 on line 5, since the word no longer holds p, and the
check reports both the difference at line 5 and the failed t0 proof.

### 8.6 Not Checked

The long testbench cases, the mutation check, the four-state run and the
full-design place and route were not run. The intermediate commits were
timed on grade 7 seed 1 only. The budget of 1,450 LUTs is still missed. What
is left is mostly in the first row, whose LUT RAM (120 LUTs with two ports)
and store ageing were not changed, and no further cut of the bins or the job
flags was tried.
