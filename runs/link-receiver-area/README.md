# Link Receiver Area and Out-of-Context Timing

## 1 Result

The link receiver (link_rx with its four lanes and crossing FIFO) drops from
1,660 to 1,335 LUTs per link, so the three receivers take 4,005 LUTs instead
of 4,980 against the estimate of 2,400. Flip-flops go from 731 to 711 per
link, and the block RAM count stays at one. The behaviour of the receiver is
unchanged cycle for cycle at every port except that its hit_valid output no
longer applies the wire mask (section 3). Out of context, with fabric
stand-ins for the I/O cells, every clock meets its target of 106.7 MHz on
speed grades 8 and 7 and seeds 1 and 2, where the engine clock of f29f4ff
missed it on grade 7, seed 1 (104.53 MHz). The slowest result is now
114.85 MHz on the rx clock at grade 7, seed 2.

## 2 Area per Submodule

The flow's synthesis script keeps the hierarchy, so the figures per module of
the following table come straight from its statistics (`flow/synth.tcl` with
`SYNTH_TOP=link_rx`). A LUT is a LUT4 or half of a CCU2C. No LUT RAM is used.

| Module | Count | LUTs before (f29f4ff) | LUTs after | FFs before | FFs after |
|---|---:|---:|---:|---:|---:|
| link_lane | 4 | 277 | 225 | 82 | 86 |
| link_rx, outside the lanes and FIFO | 1 | 431 | 316 | 229 | 199 |
| async_fifo (one DP16KD) | 1 | 121 | 119 | 174 | 168 |
| Receiver | 1 | 1,660 | 1,335 | 731 | 711 |
| Three receivers | 3 | 4,980 | 4,005 | 2,193 | 2,133 |

The hierarchy does not separate the groups of logic inside link_rx and
link_lane. To itemize them, each group was wrapped in a module of its own in
a copy of the sources and synthesized with the same synth_ecp5 options. The
result is given in the following table. The wrapped copy needs about 40 to 70
LUTs more per receiver than the flat modules, because synthesis cannot merge
logic across module boundaries.

| Group | LUTs before | LUTs after | FFs before | FFs after |
|---|---:|---:|---:|---:|
| Lane training and lock (per lane) | 215 | 171 | 42 | 46 |
| Lane bit history, word select, header checks (per lane) | 37 | 37 | 31 | 31 |
| Lane delay stepping (per lane) | 25 | 25 | 9 | 9 |
| Deskew of the four lane offsets | 65 | 56 | 0 | 0 |
| Framing, descrambler, frame checks | 179 | 180 | 63 | 63 |
| Raw frame stream for the rate counters and spy | 3 | 3 | 60 | 60 |
| Crossing FIFO | 121 | 119 | 174 | 168 |
| Read side on the engine clock | 224 | 114 | 106 | 76 |
| Sum of the wrapped groups | 1,700 | 1,404 | 731 | 711 |

## 3 Changes

The four lanes of a link each keep their own training and lock logic. Each
lane has its own delay line, data edge and bit offset, and its counters
decide the frame in which it locks. A trainer shared by the four lanes would
serialize the training or move a lane's lock by a cycle or more, and the lock
time is pinned by the Design Specification (section 6.4, 196 to 206 frames in
simulation, with the model's rule of the first orbit frame at r + 256). The
per-lane logic was made smaller instead, and the per-link logic was reworked
as follows.

1. Lane training (3660bc3, ecc50fc). The target tap after the edge search is
   the tap plus 59 or plus 63, so one adder serves both cases. The clamp at
   tap 124 could never act and is gone. The single surviving offset is
   detected without a subtractor, and the training is written as one-hot
   states with named events.
2. Read side (14afb30). The hit crossing is the count held in phase 1 less
   6 and less the hit's 3-bit age, which replaces two registered 16-bit bases
   and a 16-bit adder. The value of hit_cross is now defined only with
   hit_valid.
3. Wire mask (14afb30). The mask was applied twice, in the receiver and in the
   release stage, so the release stage's masked-hit count could never count.
   It is now applied once, in the release stage. The receiver's wire_enable
   port is left unused and can be disconnected in the top level.
4. Deskew and FIFO (14afb30). The minimum skew is clamped at lane 1's value
   of 4, and the FIFO entry is 33 bits wide without its three spare bits.

## 4 Verification

The short testbench cases pass before and after the change, and lint is
clean. The commands are listed in the following table.

| Check | Command | Result before (f29f4ff) | Result after |
|---|---|---|---|
| Top-level testbench | `make -C tb BUILD=build/tb JOBS=3 short` | 18 passed, 0 failed | 18 passed, 0 failed (14afb30 and ecc50fc) |
| Lint | `make lint` | clean | clean |
| Receiver comparison | see below | | 32 of 32 settings, no mismatch |

The receiver was also compared cycle by cycle against the receiver of
f29f4ff in one Verilator simulation, with the behavioural cell models, for 32
settings of 30,000 frames each. The settings vary the lane skews (0 to 3 ns),
the engine clock phase, the read offset of the FIFO, rx resets in mid-traffic,
corrupted bits, bursts of invalid headers and slow phase drift. Every output
of both receivers was compared on every rx and engine clock edge, with
hit and hit_cross compared where hit_valid is set and the reference's
hit_valid taken with the mask. The settings reach every training path (dwell
limit, guard end, hunt timeout, early and late edges, lock loss), stale and
late entries, and relocks. A planted fault in the hit age gave mismatches in
each of the three settings tried. This comparison testbench is not part of the repository.

## 5 Out-of-Context Timing

`make ooc UNIT=link_rx` fails on both grades, because nextpnr packs a DELAYF
only next to a top-level pin:

```
ERROR: DELAYF 'lane[3].data_lane.delay' must be connected directly to top level input or output
ERROR: Packing design failed.
```

The timing below therefore comes from copies of the sources at f29f4ff and
ecc50fc in which the DELAYF is a wire with a registered CFLAG and the IDDRX2F
is a four-bit shift register on the edge clock loaded into Q0 to Q3 on the rx
clock. Each run used the flow's own target (`make ooc UNIT=link_rx SPEED=s
SEED=n` in that copy, OOC_MHZ 106.7, edge clock at twice that), and the
results are given in the following table. The shorter hit-crossing arithmetic
raised the engine clock's result by 12 to 33 MHz, and grade 7, seed 1 now
meets the target that f29f4ff missed. The rx clock lost 4 to 10 MHz with its
worst path in logic that was not changed, and it keeps at least 7 % margin.

| Commit | Grade | Seed | engine clk (MHz) | rx_sclk (MHz) | rx_eclk (MHz) | LUT cells | FFs |
|---|---:|---:|---:|---:|---:|---:|---:|
| f29f4ff | 8 | 1 | 118.20 | 133.39 | 1064.96 | 1,802 | 767 |
| f29f4ff | 8 | 2 | 128.72 | 140.63 | 890.47 | 1,802 | 767 |
| f29f4ff | 7 | 1 | 104.53 (fails) | 126.79 | 940.73 | 1,802 | 767 |
| f29f4ff | 7 | 2 | 111.74 | 125.14 | 888.10 | 1,802 | 767 |
| ecc50fc | 8 | 1 | 151.75 | 129.33 | 1030.93 | 1,455 | 747 |
| ecc50fc | 8 | 2 | 149.97 | 135.96 | 1282.05 | 1,455 | 747 |
| ecc50fc | 7 | 1 | 123.58 | 117.11 | 892.06 | 1,455 | 747 |
| ecc50fc | 7 | 2 | 137.97 | 114.85 | 1109.88 | 1,455 | 747 |

The worst rx path on grade 7, seed 2 runs from a lane word through the CRC
and header checks into the valid bit of the FIFO entry (8.71 ns, 6.03 ns of it
routing):

```
Info:   clk-to-q  0.46  0.46 Source lane[1].data_lane.word_TRELLIS_FF_Q_3.Q
Info:      logic  0.21  7.62 Source entry_LUT4_Z.F
Info:      setup  0.13  8.71 Source crossing_fifo.memory.0.0.DIB14
Info: Max frequency for clock 'rx_sclk': 114.85 MHz (PASS at 106.70 MHz)
```

## 6 Not Checked

The out-of-context runs use fabric stand-ins, so the I/O cells' own timing,
the input delays of the pins and the clock-domain crossings of the FIFO are
not timed, and hold is not reported. The flow's own out-of-context target
cannot time this unit until the lane I/O cells sit apart from the logic. No
place-and-route of the whole design was run with this receiver. The top level
still connects the receiver's wire_enable port, and the in-orbit crossing and
held count are computed identically in all three receivers, which could be
done once per design. The long testbench cases were not run.
