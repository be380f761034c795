# Model Efficiency Run, One Lane

## 1 Result

With one lane per engine, the bit-exact model assigns the right crossing to
97.74 % (plus or minus 0.15 %) of the four-layer tracks within 30 degrees at
the nominal occupancy, 0.31 points below two lanes. The requirement of at least
95 % is met. Three-layer tracks and tracks between 30 and 45 degrees lose a
fraction of a point each. Duplicates rise from 0.25 to 0.28 per correct
primitive, because a cut job removes the solution that would have outranked a
copy in the same group.

The rules are those of the specification at the commit that carries this
record: one laterality issued per cycle, a started job always issued to its
end, the issue deadline 2(t + 12) + 8 for the start of a job, a three-layer
solution queued five cycles after its own issue, and a four-layer job's
straightest solution five cycles after its last laterality. Everything else is
unchanged from the two-lane record.

## 2 Commands

```
make -C model
build/model/dtbxsim eff --seed 1 --crossings 1000000 --tracks 0.02 --noise 10000 \
    --inefficiency 0.05 --report runs/model-efficiency-one-lane/nominal.txt \
    --misses runs/model-efficiency-one-lane/nominal-misses.txt
build/model/dtbxsim eff --seed 2 --crossings 200000 --tracks 0.02 --noise 937500 \
    --inefficiency 0.05 --report runs/model-efficiency-one-lane/full-rate.txt
```

## 3 Before and After

The figures of the two-lane record and of this run are compared in the
following table.

| Figure (nominal unless marked)            | Two lanes | One lane |
|-------------------------------------------|----------:|---------:|
| Four layers within 30 deg                 | 98.05 %   | 97.74 %  |
| Three layers within 30 deg                | 82.40 %   | 82.27 %  |
| Four layers 30 to 45 deg                  | 97.44 %   | 97.17 %  |
| Duplicates per correct primitive          | 0.247     | 0.285    |
| Mistimed per correct primitive            | 0.054     | 0.058    |
| Jobs cut (hits)                           | 16786     | 26141    |
| Solutions dropped, queue full / late      | 0 / 43    | 0 / 43   |
| Full rate: four layers within 30 deg      | 66.87 %   | 63.49 %  |
| Full rate: jobs cut (hits)                | 61620     | 100500   |

Cuts at the deadline remain the largest cause of misses, 127 of the 231. A
four-layer job is issued first, so it is cut only when the hit that completes
the track is popped late, behind the jobs of earlier hits of the same group.
nominal-misses.txt lists every miss with its track parameters and the trace
lines behind its cause.

Two other variants were tried in the model before this one and are not part of
the design. A deadline that lets a job start only when its last laterality
issues by cycle 2(t + 12) + 9 gave 97.52 %, because it cuts more four-layer
jobs than it saves late solutions. One lane shared by two neighbouring groups,
each issuing in its own phase, gave 95.85 % with the plain deadline and 90.39
% with the stricter one, too close to the target.

## 4 Not Checked

Only one seed per occupancy was run, and the variants of section 3 were run
once each at the nominal occupancy with the same seed.
