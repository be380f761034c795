# Coincidence Vote and Readout ECC Area

## 1 Result

The coincidence vote drops from 3,438 to 2,597 LUTs (24 %) and from 2,124 to
2,018 flip-flops, with the same outputs in every cycle and the same latency.
nextpnr packs it into 2,601 LUT cells instead of 3,586 (27 %). Out of context it now reaches 136.46 and 134.08 MHz on grade 8 (seeds 1
and 2) and 112.17 and 117.70 MHz on grade 7, against 106.7 MHz. The SECDED
decoder drops from 117 to 84 LUTs, 99 LUTs over its three instances. The
encoder, the asynchronous FIFO and the primitive transmitter are unchanged
(section 4). The whole design now packs into 66,918 LUT cells (80.0 % of the
device) instead of 68,014 (81.3 %), which is still above the planning limit
of 75 %.

## 2 Area per Module

The figures of the following table come from the flow's own runs, before at
004f2ea and after at 99b956b (the RTL of the commit that carries this record,
but for one comment). LUTs and flip-flops are those of synthesis
(`synth_stat.txt` of `make ooc`, a CCU2C counted as two LUTs), packed cells
are nextpnr's TRELLIS_COMB count, and the clock is the out-of-context result
against 106.7 MHz.

| Module | Count | LUTs | FFs | Block RAMs | Packed cells | Grade 8 seed 1 / 2 (MHz) | Grade 7 seed 1 / 2 (MHz) |
|---|---:|---:|---:|---:|---:|---|---|
| vote, before | 1 | 3,438 | 2,124 | 0 | 3,586 | 129.97 / 127.11 | 113.77 / 113.02 |
| vote, after | 1 | 2,597 | 2,018 | 0 | 2,601 | 136.46 / 134.08 | 112.17 / 117.70 |
| secded_decoder, before | 3 | 117 | 39 | 0 | 123 | not timed | not timed |
| secded_decoder, after | 3 | 84 | 39 | 0 | 85 | not timed | not timed |
| secded_encoder, unchanged | 3 | 36 | 0 | 0 | | | |
| async_fifo, unchanged (33 bits, 512 deep, link FIFOs) | 3 | 119 | 168 | 1 | | | |
| async_fifo, unchanged (34 bits, 512 deep, received frames) | 1 | 122 | 170 | 1 | | | |
| async_fifo, unchanged (33 bits, 2,048 deep, derandomizer) | 1 | 131 | 186 | 4 | | | |
| prim_tx, unchanged | 1 | 217 | 257 | 0 | | | |

`make ooc UNIT=secded_decoder` fails before and after with "the report has no
fmax section", because out of context the decoder has no path from one
flip-flop to another (its code enters from a port and its data leaves to one),
so its timing was not measured. Its packed cells are from the grade 8, seed 1
run. The encoder, FIFO and transmitter figures are from synthesis of the
module alone with the flow's synth_ecp5 options.

`make pack` at the same two commits gives the following lines for the whole
design.

```
before  LUT4s  65034  83640  78%   TRELLIS_COMB  68014  83640  81%   TRELLIS_FF  38298
after   LUT4s  64094  83640  77%   TRELLIS_COMB  66918  83640  80%   TRELLIS_FF  38192
```

The vote's LUTs after the change divide as given in the following table
(instance counts from the synthesis statistics).

| Part | Instances | LUTs each | LUTs |
|---|---:|---:|---:|
| Shared-cell test, raw lower side (vote_share) | 46 | 11 | 506 |
| Shared-cell test, predecoded lower side (vote_share_lower) | 69 | 9 | 621 |
| Rank comparison against a fixed tie (vote_outranks) | 191 | 4 | 764 |
| Rank comparison of a neighbour pair in bin n (vote_rank_step) | 115 | 1 | 115 |
| Flags, yield terms, quad and final choice, duplicate count | | | 591 |
| Total | | | 2,597 |

## 3 Changes

The vote keeps its three stages and its registers at the same cycles. Every
change below gives the same value in every register that reaches an output.

1. Rank width (b34f657). A rank (q, cnt) is carried as {q[1], cnt}. The
   engine gives q = 1 or 2 with cnt 1 to 15, or rank zero for an empty bin
   (Design Specification, section 8.5), and on those values the five bits
   keep the order of the six. The quality is rebuilt at the output as
   {key[4], !key[4]} when a primitive is found. A simulation check in the
   vote stops on any other rank from an engine. This removes one bit from
   every register and comparison of a rank (102 flip-flops).
2. Comparisons (b34f657). Synthesis built a five- or six-bit rank comparison
   from seven to nine LUTs, because ABC maps for depth, and the quad stage's
   comparisons went to carry chains (108 of the 111 CCU2C). Every comparison
   is now a ripple of one LUT per bit (the lowest two bits in one LUT), held
   apart in kept submodules as the engine does with its own small tests. The
   last LUT takes the shared-cell result as its enable, so a neighbour
   condition costs four LUTs beside its shared-cell test.
3. Repeated comparisons (b34f657). In bin n, groups g and g + 1 compare the
   same two ranks in opposite directions. One ripple with the upper group's
   ghost flag as its carry input now serves both, because the ghost term
   only matters when the upper candidate is a ghost, which never survives.
   The final choice of six compares each pair of quads once instead of
   twice.
4. Output gating (b34f657, 16f3273). A losing key and a crossing without a
   primitive are cleared through the flip-flops' synchronous reset, which
   takes precedence over their enable, instead of a LUT per bit. The
   no-primitive reset is taken from the six quad keys rather than from the
   chosen key, which first put the choice and the reset in series and cost
   14 MHz on grade 7 (106.10 MHz at b34f657).
5. Shared-cell tests (99b956b). Bin n of a group is the lower side of three
   tests (against the upper group's bins n - 1, n and n + 1). Its flag per
   layer for a hit in cells j 2 or 3 is formed once, and each of the three
   tests then takes nine LUTs instead of eleven.

The SECDED decoder (c67eb4a) sums the syndrome and the overall parity per
block of eight code positions, so the six syndrome sums and the parity share
their first level. Behind the register the syndrome is decoded as an upper
half, which also takes the parity, and a lower half, and each data bit is
corrected by one LUT.

## 4 What Was Left

Sharing stage 1 of the vote between two halves of the groups over the two
cycles of a crossing was weighed and not taken. Each group's duplicate test
reads about 64 input bits (rank and hits of three bins and the ghost flag), so
a 2:1 multiplexer in front of a shared half costs about as many LUTs as the
half saves. The input registers are loaded in phase 1 and the keys must be
ready in the next phase 0, so the second half could only finish a cycle later,
leaving one cycle for the quad and final choices together, and the vote's
latency is fixed. Stage 1 is also the vote's worst path, eight LUT levels
from a hit register through a shared-cell test, its rank comparison and the
yield terms to the key's reset (7.33 ns on grade 8 seed 1, 8.91 ns on grade 7
seed 1, about 70 % of it routing).

The shared-cell test itself stays at nine to eleven LUTs. Predecoding the
upper side as well, or the lower side of bins n - 1 and n + 1, would cost four
LUTs of flags per group and save two LUTs in each of the two tests that would
use them, so it was not tried. A tournament
for the quad stage would save about 60 LUTs. It was not tried, because it
puts two comparisons in series (about ten LUT levels) in a stage that now
has about eight.

The encoder (36 LUTs) is one XOR tree per check bit and one for the overall
parity. A version that formed the parity from the data bits of even weight
alone took 38 LUTs, so the encoder was left as it is. In the FIFO the largest
part is the output multiplexer of the two-entry head buffer (one LUT per
bit). Removing it puts the consumer's pop on a multiplexer select or on the
block RAM's enable, which the FIFO avoids on purpose. The three link FIFOs
are read on the engine clock by the release stage and the other two on the
eth clock, and the worst full-design paths of the engine clock end in the
release stage and those of the eth clock in the register bridge
(Place-and-Route Runs of the Full Design, Grades 8 and 7, section 5). A read
address formed as the fetched count plus the fetch bit would save about nine
LUTs and ten flip-flops per FIFO but puts the fetch decision in front of a
carry chain on the block RAM address, so it was not taken either.

A version of prim_tx that kept the resynchronization window as the age of the
latest clear and the orbit position as three bits saved 47 flip-flops but
took 224 LUTs after synthesis instead of 217, so it was dropped.

## 5 Verification

The checks run on the final RTL are listed in the following table.

| Check | Command | Result |
|---|---|---|
| Lint | `make lint` | clean |
| Top-level testbench, short cases | `make -C tb BUILD=... JOBS=1 short` | 28 passed, 0 failed (also 28 of 28 at 16f3273 with JOBS=3) |
| Readout unit test and the model's code check | `BUILD=... sh tests/units/run_readout.sh` | 883 passed, 0 failed; code check 528,000 passed, 0 failed (c67eb4a, the same ECC and FIFO files as the final commit) |
| Decoder equivalence | Yosys `equiv_make`, `equiv_simple -seq 2`, `equiv_induct -seq 2`, `equiv_status -assert` against the decoder of 004f2ea | proved |
| Vote comparison | random cycle-by-cycle comparison with the vote of 004f2ea, see below | 2,400,000 cycles (five seeds), 0 mismatches |
| Vote bounded check | Yosys `sat -seq 9 -prove-asserts -set-assumes` on a miter of both votes, ranks assumed in the engine's range | not decided, stopped after 19 minutes in the solver (1.57 million variables) |

The vote comparison ran both votes side by side in one Verilator simulation
with new candidates every cycle, ranks only from the engine's range and
drawn from small sets so that ties are common, hit nibbles biased so that
shared cells match often, ghost flags, a crossing phase that repeats once in
500 cycles and resets once in 5,000. Every output was compared in every
cycle. The runs covered crossings with no primitive and up to 20
duplicates. A planted fault (the upper neighbour's bin n - 1 compared
without its tie) gave mismatches within 500 cycles, and a decoder whose upper
syndrome half ignored the parity left 32 unproven cells in the decoder proof.
This comparison and the decoder proof are not part of the repository.

## 6 Not Checked

The long testbench cases were not run. No place-and-route of the whole design
was run with these changes, so the effect on the engine clock and on the
routing of the full device is not known. The out-of-context runs use the
flow's seeds 1 and 2 only, and hold is not reported out of context. The
vote's random comparison is not a proof. The README's out-of-context figure
for the vote (127.1 / 130.8 MHz) is that of the previous vote.
