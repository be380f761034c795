# Model Efficiency Run, Laterality Ties and Neighbour Ghosts

## 1 Result

Three rule changes of the third review raise the four-layer efficiency within
30 degrees at the nominal occupancy from 97.84 % to 98.02 % (plus or minus
0.14 %), and lower the duplicates from 0.282 to 0.244 per correct primitive.
The requirement of at least 95 % is met.

The rules are those of the specification at the commit that carries this
record (Design Specification, sections 8.4 and 9, Design Review S1 and S3):

1. A four-layer job chooses its straightest laterality only among those whose
   bin is still open when the solution is applied.
2. A tie of straightness goes to the later t0.
3. In the vote, a candidate whose neighbour holds an equal-rank ghost in the
   same bin that shares a hit with it is dropped, whatever the group order.

## 2 Commands

```
make -C model
build/model/dtbxsim eff --seed 1 --crossings 1000000 --tracks 0.02 --noise 10000 \
    --inefficiency 0.05 --report runs/model-efficiency-ties/nominal.txt \
    --misses runs/model-efficiency-ties/nominal-misses.txt
build/model/dtbxsim eff --seed 2 --crossings 200000 --tracks 0.02 --noise 937500 \
    --inefficiency 0.05 --report runs/model-efficiency-ties/full-rate.txt
```

Each change was also run alone on seed 1 at the nominal occupancy, with the
reports not kept. The first changes nothing on this seed, because the exact
mirror needs a track within a few micrometres of the half-cell point. The
second gives the whole gain in efficiency (98.02 %, duplicates 0.282), and the
third the whole fall in duplicates (0.244 with the second).

## 3 Before and After

The figures of the one-slot record and of this run are compared in the
following table.

| Figure (nominal unless marked)            | One slot | Ties and ghosts |
|-------------------------------------------|---------:|----------------:|
| Four layers within 30 deg                 | 97.84 %  | 98.02 %         |
| Three layers within 30 deg                | 82.18 %  | 82.18 %         |
| Four layers 30 to 45 deg                  | 97.13 %  | 96.91 %         |
| Duplicates per correct primitive          | 0.282    | 0.244           |
| Mistimed per correct primitive            | 0.059    | 0.058           |
| Full rate: four layers within 30 deg      | 64.05 %  | 63.95 %         |

The misses at the nominal occupancy are 202, of which 124 are four-layer jobs
cut at the deadline and 62 a right bin filled by another candidate.

## 4 Duplicates That Remain

Of the 4,272 duplicates, 2,940 are three-layer copies of four-layer tracks
and 1,249 three-layer copies of three-layer tracks, at 2 to 10 crossings from
the track on either side. The first class leaves where the four-layer solution
lies in a group other than the copy's and shares no hit in the shared cells
with it, or reaches the ghost list after the copy's bin is read at n + 36,
which a track whose last hit comes after n + 14 always does. The second class
has no four-layer solution to set a ghost entry, so nothing tells a wrong
laterality from the right one. Four-layer duplicates are 83, mostly two
tracks close in time in one group.

## 5 Not Checked

Only one seed per occupancy was run. The model tests' independent predictor
did not yet follow these rules when this record was made.
