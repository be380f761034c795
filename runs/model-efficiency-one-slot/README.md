# Model Efficiency Run, One Slot

## 1 Result

With one store slot per cell and the store's ageing as the pairing window, the
bit-exact model assigns the right crossing to 97.84 % (plus or minus 0.14 %)
of the four-layer tracks within 30 degrees at the nominal occupancy, against
97.74 % with two slots and a window test per slot. The requirement of at least
95 % is met. At ten times the nominal noise the one-slot store loses 0.62
points, because a noise hit now displaces a track's hit where the second slot
used to keep it. At the full link rate the figure is 64.05 %, 0.56 points
above the two-slot store, because fewer slot choices mean fewer jobs cut at
the deadline.

The rules are those of the specification at the commit that carries this
record (Design Specification, sections 8.1 to 8.3): one slot per cell with a
parity bit, every slot of crossing C - 30 invalidated at phase 0 of crossing
C, no window test, and one job per shape entry whose partner cells all hold a
valid slot. Everything else is unchanged from the one-lane record.

## 2 Commands

```
make -C model
build/model/dtbxsim eff --seed 1 --crossings 1000000 --tracks 0.02 --noise 10000 \
    --inefficiency 0.05 --report runs/model-efficiency-one-slot/nominal.txt \
    --misses runs/model-efficiency-one-slot/nominal-misses.txt
build/model/dtbxsim eff --seed 2 --crossings 200000 --tracks 0.02 --noise 937500 \
    --inefficiency 0.05 --report runs/model-efficiency-one-slot/full-rate.txt
build/model/dtbxsim eff --seed 1 --crossings 1000000 --tracks 0.02 --noise 100000 \
    --inefficiency 0.05
```

The last command was run on this commit's model and on the model of commit
f29f4ff (two slots), and its reports are not kept.

## 3 Before and After

The figures of the one-lane record (two slots) and of this run are compared in
the following table.

| Figure (nominal unless marked)            | Two slots | One slot |
|-------------------------------------------|----------:|---------:|
| Four layers within 30 deg                 | 97.74 %   | 97.84 %  |
| Three layers within 30 deg                | 82.27 %   | 82.18 %  |
| Four layers 30 to 45 deg                  | 97.17 %   | 97.13 %  |
| Duplicates per correct primitive          | 0.285     | 0.282    |
| Mistimed per correct primitive            | 0.058     | 0.059    |
| Jobs cut (hits)                           | 26141     | 26004    |
| Displacements                             | 16        | 2414     |
| Ten times the noise: four layers          | 94.19 %   | 93.57 %  |
| Full rate: four layers within 30 deg      | 63.49 %   | 64.05 %  |

Cuts at the deadline remain the largest cause of misses at the nominal
occupancy, 123 of the 221, and the right bin filled by another candidate
comes next with 82. nominal-misses.txt lists every miss with its track
parameters and the trace lines behind its cause.

The ageing crossing was chosen so that a hit inserted at the earliest sees
exactly the old window of -16 to 0 crossings. Ageing at C - 29 and C - 31 gave
97.87 % and 97.76 % on the same seed, within the statistical error.

## 4 Not Checked

Only one seed per occupancy was run. The top-level testbench was not run on
these rules at this commit, because the engine RTL still has two slots.
