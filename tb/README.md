<!-- ========================================================================== -->
<!-- README.md  Top-level testbench use, checks and case format                 -->
<!-- ========================================================================== -->

# Top-Level Testbench

## 1 Design

The testbench drives dtbx_top at its pins in Verilator (--timing, 1 ps
resolution) and compares the primitive link with the bit-exact model on every
bunch period. The model's generator, front-end and timing-stream functions
produce the stimulus of a case. The C++ side serializes it onto the pins, and
the model's design run gives the expected output frame of every bunch period.

Bunch period k starts at the rising bunch_clk edge k. The timing word of
crossing k is sent in period k, first bit at that edge (4 bits at 160 Mb/s).
Frame f of every link has its first bit at the pins 37.5 ns after the start of
period f, which is the 1 crossing of cable delay plus the middle of the front-end
phase range, and the case may add a phase profile and lane skews to that. The
forwarded clock is centred in the data eye. The RGMII PHY stub sends the
125 MHz reference and receive clocks and idle, and frames on request.

The model's count starts where the design's did. The testbench watches the
decoder outputs, and at the first phase 0 edge after sync_ok rises it takes the
count start S as the period of that edge less `dut.timing_rx.cross_count`. S
must be a crossing whose timing word carries the orbit flag with good parity,
and it is given to the model as DesignConfig::sync_crossing. A case whose
design never raises sync_ok, or whose count starts elsewhere, ends in ERROR.
A later rise of sync_ok must continue the same count unless an engine reset
lies between.

The output capture recovers the data phase against prim_clk, samples in the
middle of each bit, aligns on 64 frames with valid headers and assigns each
frame to the bunch period that holds its first bit. Every period must hold
exactly one frame. The periods of a case are checked as given in the following
table.

| Periods                 | Check                                                                 |
|-------------------------|-----------------------------------------------------------------------|
| before S                | valid and orbit flags clear, headers valid, first bit in either half  |
| S to S + 3              | the expected frame, or the pre-count frame (word 000008 with the orbit-frame keystream, flags clear, first bit in either half) |
| from S + 4              | the expected frame in full, first bit in the first half               |

A frame compared in full is descrambled with the keystream of its orbit
position and compared in its valid flag, orbit flag and 24-bit word, so a
primitive in the wrong period, a misplaced orbit frame or a wrong keystream all
show as mismatches. Irregular prim_clk edges, data edges off their place and
losses of output framing also fail a case.

The design places its pre-count frames in the second half of the period and
moves them to the first half when the count starts, which cuts one frame to
4 bits. The capture is therefore framed after the run. Wherever the periods are
not yet compared in full (before S + 4, and before the count restarts after an
engine reset), a locked capture that meets a bad header moves at once to the
bit offset at which the next 64 frames have valid headers. The period of the
cut frame may then hold no frame. Everywhere else a bad header counts towards
the usual loss of framing. The pre-count frame shows a valid header at only
one bit offset, so this search cannot lock on a wrong one.

## 2 Running

The targets are listed in the following table. Build outputs go to BUILD
(default /var/cache/dtbx/tb/obj).

| Target                       | Action                                                   |
|------------------------------|----------------------------------------------------------|
| `make -C tb`                 | build the testbench                                      |
| `make -C tb short`           | run the cases of short.txt, one line per case, summary   |
| `make -C tb long`            | run the cases of long.txt                                |
| `make -C tb CASE=name run`   | run tests/cases/name.txt with its full report            |
| `make -C tb selftest`        | feed the capture with the model's own output, no RTL     |
| `make -C tb no-forward`      | copy of the design without the bin ring's forward, passes only when its read-during-write check stops tb_same_crossing |

A case passes when the run ends with a PASS line and exit code 0. A case file
with the line `expect fail` passes only when the run ends with a FAIL line and
exit code 1. Exit code 2 (bad case file, reset without effect, no count start
or a count start away from an orbit word), a simulator error, a missing
$readmem file, a run longer than CASE_TIMEOUT (300 s) and a case not marked for
its list are failures. Runs start in the repository root, where the design
reads its table files. The list targets print one line per case, beginning
with PASS or FAIL, then `N passed, N failed`, and exit with 0 only when every
case passed. The self-test replays the model's frames with the design's
start-up framing: pre-count frames in the second half, a frame cut to 4 bits
in the third period of the count and the first half from the fourth.

The short set is the CI check. It is run from the repository root as
`timeout 900 make --no-print-directory -C tb BUILD=$PWD/build/tb JOBS=2 short`
and takes about 5 minutes on 2 cores including the build.

The diagnosis aids are listed in the following table. None of them changes the
verdict.

| Aid                          | Output                                                          |
|------------------------------|-----------------------------------------------------------------|
| `+tb_trace=FILE`             | unit trace of the design from sync_ok on (section 5)            |
| `TB_MODEL_TRACE=FILE`        | the model's trace of the same run (model run without restart)   |
| `TB_CHECK_INPUT=1`           | link 0 decoded at the input pins against the model's lanes      |
| `TB_DUMP_PERIODS=first,last` | raw output samples of those periods                             |

For example, `cd /work/main && BIN tests/cases/tb_poisson.txt +tb_trace=rtl.txt`
with `TB_MODEL_TRACE=model.txt` in the environment writes both traces.

## 3 Case Files

Case files live in tests/cases. Each line holds a directive and its
arguments, and `#` starts a comment. Crossing numbers are scenario crossing
indices. The directives are listed in the following table.

| Directive                                   | Meaning                                              |
|---------------------------------------------|------------------------------------------------------|
| `set short` or `set long`                   | case set, must match the list that runs the case     |
| `expect fail`                               | the case must fail                                   |
| `seed N`, `crossings N`, `first_orbit N`    | generator settings                                   |
| `latency N`                                 | expected output latency in crossings (40)            |
| `track crossing= angle= x0= [exact]`        | one track, x0 in half cells at layer 0               |
| `random_tracks rate= [max_angle= x0_min= x0_max= inefficiency=]` | Poisson tracks                  |
| `noise rate_hz=`                            | noise per wire                                       |
| `dead layer= cell=`                         | dead wire                                            |
| `mask link= channel=`                       | wire enable bit cleared                              |
| `accept crossing=`, `resync crossing=`, `parity_error crossing=` | timing-stream commands          |
| `loss link= from= to= [mode=garbage\|stop]` | frames lost on the lanes, garbage or held low        |
| `clock_stop link= from= to=`                | forwarded clock and lanes stopped                    |
| `corrupt link= frame= fault=crc\|header\|lanes\|orbit` | one corrupted frame                       |
| `phase link= points=crossing:ns,...`        | piecewise linear front-end phase                     |
| `skew link= lanes_ps=a,b,c,d [clock_ps=]`   | lane skews and clock position in the bit             |
| `front_end_delay_ns`, `ttc_offset_ns`       | nominal link delay (37.5) and timing-word offset (0) |
| `reset domain= crossing= length_ns=`        | soft reset of engine, rx0..rx2, eth or eth_rx        |
| `eth_frame crossing= bytes=`                | RGMII frame from the PHY stub                        |

Garbage frames keep lane 0 at header 00, so no lost frame can pass the frame
checks by chance while the lanes are still locked.

## 4 Resets

The top level has no reset pin. The harness forces the soft reset input of the
reset block, `dut.resets.soft_reset[5:0]` (engine, rx0, rx1, rx2, eth, eth_rx),
which dtbx_top ties off until the register bridge drives it, so each domain
reset passes through its own synchronizer. A pulse is asserted 1 ns after the
engine clock edge that starts phase 1 of its crossing C, so frame C - 8 has been
read and the first frame an rx reset can lose is C - 7.

The expected output of a reset case is formed as follows:

- rx_k: link k frames from C - 7 until two periods after the domain leaves
  reset are given to the model as lost.
- engine: the model runs again on the timing stream with every word up to the
  end of the reset cleared, with its count start taken from the first rise of
  sync_ok after the domain left reset, and its output applies from three
  periods after the reset ends. The periods from C to that point are not
  compared.
- eth, eth_rx: the primitives are unchanged. The PHY stub starts a frame in the
  first eth_rx cycle after each eth_rx reset that finds it idle, and the frame
  counter must equal the frames whose delimiter arrived after the last reset.

## 5 Probes

The harness reads the signals of the following table. They give the count
start, time the reset pulses and give the per-link list of flagged frames in
the report.

| Signal                                              | Use                                   |
|-----------------------------------------------------|---------------------------------------|
| `dut.engine_clk`, `dut.cross_phase`                 | phase 0 edges                         |
| `dut.sync_ok`                                       | count start and restarts              |
| `dut.timing_rx.cross_count`, `dut.timing_rx.orbit_crossing` | count start S = period - cross_count |
| `dut.engine_rst`, `dut.rx_rst`, `dut.eth_rst`, `dut.eth_rx_rst` | reset timing, report         |
| `dut.frame_ok`, `dut.frame_missing`                 | frames flagged by the receivers       |
| `dut.eth_rx_frames`                                 | RGMII frame count                     |

The unit trace (`+tb_trace=FILE`) writes one line per event from sync_ok on.
Each line starts with cross_count and the phase of the cycle, and the scenario
crossing is S + cross_count, so the model's trace cycle is 2(S + cross_count) +
phase. A job gives one issue line per laterality, and the model's issue record
carries the cycle of its last one (last 1). The events are given in
the following table.

| Line                                   | Source                                                        |
|----------------------------------------|---------------------------------------------------------------|
| `link K ok O missing M hit V HIT xC`   | read side of link K at phase 0 (`dut.frame_ok`, `dut.hit`, `dut.hit_cross`), frames not good or with a hit |
| `gG in a\|b lL jJ xC fF`               | hit presented to engine G (`dut.group_a_hit`, `dut.group_b_hit`) |
| `gG issue entry E laterality L last F` | `dut.g_engine[G].engine.dbg_issue`, `dbg_entry`, `dbg_combo`, `dbg_half` |
| `gG cand N N1`                         | `dut.cand_n`, `dut.cand_n1` of engine G at phase 0, when not zero |
| `prim WORD xC`                         | `dut.prim_word` with a primitive, `dut.prim_word_cross`       |

For a link whose phase goes beyond half a crossing, the frames that the
RTL flags there are given to the model as bad frames. A frame of that link
flagged alone where the phase is inside the bound, or no flagged frame at all,
is an error.
