# Release with a Transport Stage, Model Comparison and Out-of-Context Timing

## 1 Result

The release now puts every hit into its FIFO at the move that ends phase 0,
a cycle after its frame was read, and each pop leaves through a transport
register before it crosses the device to the group ports (Design
Specification, sections 7.1 and 7.2). The hits of frames t to t + 3 enter in
phase 1 of t + 11, one cycle earlier than before, and the transport register
takes that cycle back, so they reach the engines in the same cycles as
before. A hit of frame t + 4 enters in phase 1 of t + 12 and can arrive up to
two cycles later. The model gives the same efficiency, duplicates and
counters at the nominal occupancy, and differs in a few counts at ten times
the noise.

## 2 Model Comparison

Both models were built from the same tree, before (004f2ea) and after the
change, and run with the same options:

```
dtbxsim eff --seed 1 --crossings 1000000 --tracks 0.02 --noise 10000 --inefficiency 0.05
dtbxsim eff --seed 2 --crossings 300000 --tracks 0.05 --noise 100000 --inefficiency 0.05
```

The first run's report is identical line for line. The second differs only in
the figures given in the following table.

| Figure (second run) | Before | After |
|---|---:|---:|
| Jobs cut at the deadline | 24,631 | 24,633 |
| Ghosts suppressed | 19,919 | 19,912 |
| Duplicates dropped by the vote | 22,959 | 22,958 |
| Four-layer duplicates of quality 1 | 5,871 | 5,870 |

A variant that only added the transport register, without the earlier
release, moved every hit one cycle later. It kept the four-layer efficiency
(98.08 %) but raised the duplicates per found track from 0.2435 to 0.2925 in
the first run, because more four-layer solutions landed after the copies were
read, so it was not kept.

## 3 Out-of-Context Timing

`make ooc UNIT=hit_release` gave the figures of the following table against
the out-of-context target of 106.7 MHz. The release took 113.02 and
111.77 MHz on grade 8 before the change.

| Grade | Seed | LUT cells | FFs | Fmax MHz |
|---|---|---:|---:|---:|
| 8 | 1 | 1,048 | 1,057 | 139.92 |
| 7 | 1 | 1,048 | 1,057 | 112.42 |
| 7 | 2 | 1,048 | 1,057 | 122.52 |

## 4 Checks

Every short testbench case (28 of 28) and 59 of 60 model tests pass, with
five_job_burst failing as before. The predictor of the model tests follows
the same release rule. A simulation check in the release stops the run if a
queued hit would be kept beyond the ring or beyond its 2-bit count of
crossings since release; it did not fire in the short cases. The long cases
were not run for this change.
