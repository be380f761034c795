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
forwarded clock is centred in the data eye. The PHY model sends the 125 MHz
reference clock, sends request frames on eth_rxc and takes every frame from
eth_txc (section 7).

The model finds its count start S from the timing stream alone, by its own
decoder rule (DesignConfig::sync_crossing is -1). The testbench watches the
decoder outputs, and at the first phase 0 edge after sync_ok rises it takes the
design's count start as the period of that edge less
`dut.timing_rx.cross_count`. The two must be equal, and a difference, or a
design that never raises sync_ok where the model's count starts, is a
mismatch that fails the case. A later rise of sync_ok must continue the same
count unless an engine reset lies between. Once the count has started,
sync_ok must stay set outside an engine reset, so a fall at a timing-stream
error is a mismatch even when the count later continues. The phase 0 edge of
every count start must lie in the first half of its period, which is the
first engine cycle (6.25 ns after the bunch-clock edge in every case).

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
| engine reset            | from the period of the reset to two periods after the domain leaves reset: the old count's frame in full, or an idle frame (valid flag clear, quality 0, sync flag set) scrambled with the keystream of its orbit position or the orbit-frame keystream, first bit in either half |

A frame compared in full is descrambled with the keystream of its orbit
position and compared in its valid flag, orbit flag and 24-bit word, so a
primitive in the wrong period, a misplaced orbit frame or a wrong keystream all
show as mismatches. Irregular prim_clk edges, data edges off their place and
losses of output framing also fail a case in every period, those around an
engine reset included.

The pre-count frames may lie in either half of the period, and where the count
start moves them to the first half, one frame is cut to 4 bits. The capture is
therefore framed after the run. Wherever the periods are
not yet compared in full (before S + 4, and from three periods after an
engine reset ends until the count restarts), a locked capture that meets a bad header moves at once to the
bit offset at which the next 64 frames have valid headers. The period of the
cut frame may then hold no frame. Everywhere else a bad header counts towards
the usual loss of framing. The pre-count frame shows a valid header at only
one bit offset, so this search cannot lock on a wrong one. Around an engine
reset (the last row of the table) there is no such search, and every period
must hold exactly one frame with valid headers on a regular prim_clk, as a
lane receiver that stays locked through the reset needs.

## 2 Running

The targets are listed in the following table. Build outputs go to BUILD
(default /var/cache/dtbx/tb/obj).

| Target                       | Action                                                   |
|------------------------------|----------------------------------------------------------|
| `make -C tb`                 | build the testbench                                      |
| `make -C tb short`           | run the cases of short.txt, one line per case, summary   |
| `make -C tb long`            | run the cases of long.txt                                |
| `make -C tb CASE=name run`   | run tests/cases/name.txt with its full report            |
| `make -C tb selftest`        | feed the capture with the model's own output, no RTL, and loop the PHY model back on itself |
| `make -C tb engine-faults`   | plant three engine faults and two register-handshake faults, each must fail its case |
| `make -C tb no-forward`      | copy of the design without the forward of the bin word written in its read cycle, passes only when the read-during-write check stops tb_same_crossing |

A case passes when the run ends with a PASS line and exit code 0. A case file
with the line `expect fail` passes only when the run ends with a FAIL line and
exit code 1. Exit code 2 (bad case file, reset without effect, a rise of sync_ok at
the end of the run or one that does not continue the count), a simulator
error, a missing
$readmem file, a run longer than CASE_TIMEOUT (300 s) and a case not marked for
its list are failures. Runs start in the repository root, where the design
reads its table files. The list targets print one line per case, beginning
with PASS or FAIL, then `N passed, N failed`, and exit with 0 only when every
case passed. The self-test replays the model's frames with the design's
start-up framing: pre-count frames in the second half, a frame cut to 4 bits
in the third period of the count and the first half from the fourth.

The short set is the CI check. It is run from the repository root as
`make --no-print-directory -C tb BUILD=$PWD/build/tb JOBS=6 short`, which
builds with 6 jobs and runs 6 cases side by side, and took 64 s for 45 cases
at 2ab1c83 in CI, build included.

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
| `readout_delay N`                           | expected engine readout crossing less bin n (36)     |
| `require_event kind= group=`                | engine event that model and RTL must both count      |
| `track crossing= angle= x0= [exact]`        | one track, x0 in half cells at layer 0               |
| `random_tracks rate= [max_angle= x0_min= x0_max= inefficiency=]` | Poisson tracks                  |
| `hot_spot cell= rate= [from= to=]`          | Poisson tracks within 10 degrees through cells cell to cell + 3 of layer 0 |
| `noise rate_hz=`                            | noise per wire                                       |
| `dead layer= cell=`                         | dead wire                                            |
| `mask link= [channel=]`                     | wire enable bit cleared, or every bit of the link, in the model and the design |
| `accept crossing=`, `resync crossing=`, `parity_error crossing=` | timing-stream commands          |
| `misplaced_orbit crossing=`                 | orbit word 1001 at a crossing that is not crossing 0 |
| `late_hit link= frame= age=`                | the frame carries a hit of crossing frame - age (above 4) instead of its own content |
| `loss link= from= to= [mode=garbage\|stop]` | frames lost on the lanes, garbage or held low        |
| `clock_stop link= from= to=`                | forwarded clock and lanes stopped                    |
| `corrupt link= frame= fault=crc\|header\|lanes\|orbit` | one corrupted frame                       |
| `phase link= points=crossing:ns,...`        | piecewise linear front-end phase                     |
| `skew link= lanes_ps=a,b,c,d [clock_ps=]`   | lane skews and clock position in the bit             |
| `front_end_delay_ns`, `ttc_offset_ns`       | nominal link delay (37.5) and timing-word offset (0) |
| `reset domain= crossing= length_ns= [event= delay_ns=]` | soft reset of engine, rx0..rx2, eth or eth_rx, at a crossing or timed from the end of an event frame (section 4) |
| `eth_clock_stop crossing= length_ns=`       | eth_ref_clk held low from the start of that period   |
| `bunch_stop length_ns= crossing=\|event= delay_ns=` | bunch_clk held low from the start of a period, or timed from the end of an event frame as a reset (section 4) |
| `eth_frame crossing= bytes=`                | filler frame from the PHY (payload of 0xD5 bytes)    |
| `eth_phase points=crossing:ns,...`          | piecewise linear phase of eth_rxc and its data       |
| `eth_skew ps=`                              | receive data moved later against eth_rxc (0)         |
| `request crossing= ops=OP,... [sequence= source= broadcast preamble= fault= after_reset=]` | request frame, section 7 |
| `read_block crossing= what=counters\|engine_counters\|rates\|spy\|settings` | block of read requests, 32 reads each |
| `quiet from=`                               | hits removed from this frame on                      |
| `accept_train from= every= count=`          | evenly spaced accepts                                |
| `drain schedule`                            | derandomizer drain given to the model from the design |
| `check fifo_sides`                          | FIFO side changes off their own clock fail the case (section 4) |

Each hot spot draws its tracks from its own random stream of the case seed.
The tracks of all hot spots are given to the model as listed tracks, in
crossing order and with the usual time resolution, so the hits before a
crossing do not depend on the length of the run.

Garbage frames keep lane 0 at header 00, so no lost frame can pass the frame
checks by chance while the lanes are still locked. The faults of `corrupt`
are a flipped CRC bit (crc), lane 0's header set to 00 (header), lane 2's
header inverted, so its valid flag differs from lane 0's (lanes), and the
orbit flag inverted on lanes 1 and 3 (orbit). A `late_hit` hit is on layer 1,
cell 7 of the board.

## 4 Resets

The top level has no reset pin. The harness forces the soft reset input of the
reset block, `dut.resets.soft_reset[5:0]` (engine, rx0, rx1, rx2, eth, eth_rx),
which dtbx_top ties off until the register bridge drives it, so each domain
reset passes through its own synchronizer. A pulse is asserted 1 ns after the
engine clock edge that starts phase 1 of its crossing C, so frame C - 8 has been
read. The link FIFO's engine side sees an rx reset two engine cycles later,
through its synchronizer, so frame C - 7 is still read and the first frame an
rx reset can lose is C - 6.

A pulse with `event=N delay_ns=D` is asserted D ns after the end of the
N-th event frame of the run at the eth pins (counted from 1), whatever the
engine clock does, and its crossing only orders it among the other pulses. It
is booked to the period before the one in which it is asserted, because it
can cut the output frame in flight, so that frame is not compared.

A `bunch_stop` leaves out every rising bunch_clk edge of its span, and the
clock restarts in its own phase. The bunch PLL loses its lock, which resets
the engine and every rx domain, and the timing words run on. The stop is
booked as a reset of each of these domains from the period before the first
edge left out to the domain's own release, seen on `dut.engine_rst` and
`dut.rx_rst`, and its expected output is formed as for those resets. The
transmit clock stops with the bunch clock, so from the period before the
stop to two periods after the engine domain's release no output frame is
compared or required, prim_clk and data timing errors there are not counted,
and the capture may frame again.

The expected output of a reset case is formed as follows:

- rx_k: link k frames from C - 6 until two periods after the domain leaves
  reset are given to the model as lost.
- engine: the model runs again on the timing stream with every word up to the
  end of the reset cleared and finds its own count start there, which the
  design's first count start after the reset must equal. Its output applies
  from three periods after the reset ends. In the periods from C to that point
  the frame is either the first run's frame or an idle frame with the sync
  flag (section 1), and its candidates and event pulses are not compared.
  The engine registers return to their reset values, so the model
  run after the reset takes only the register writes that come after it.
  Its event frames are numbered on from the event frames sent before the
  restart, up to the next eth reset, because the frame sequence belongs to
  the eth domain.
- eth, eth_rx: the primitives are unchanged. The PHY starts a waiting request,
  or else a filler frame, in the first eth_rx cycle after each eth_rx reset
  that finds it idle. The model is given each eth reset as a span of engine
  cycles, and the replies, events and ETH_COUNT reads are checked as in
  section 7. The frames that the MAC took or discarded since the last eth_rx
  reset must equal the frames whose delimiter arrived after it, less any
  whose delimiter came within 400 ns of an eth reset, which may go
  uncounted.

The PHY model holds eth_ref_clk low for the span of an `eth_clock_stop` and
restarts it in its own phase. `dut.eth_rst` must then be asserted from 1 us
after the stop until the clock returns, and the report gives one line per
stop, with the time at which eth_rst was found low otherwise. Requests and
frames that meet the eth reset are treated as for any other eth reset, and
every request sent after the reset ends must be answered.

Every async_fifo instance carries a bound checker (fifo_side_check in the
harness) that watches the outputs of each side, which come from that side's
flip-flops: wr_open and wr_full on the write side, rd_valid, rd_open and
rd_data on the read side. A change of a side's outputs while that side's
own reset is low must fall on a rising edge of its own clock. The report
counts the changes that do not, per FIFO side, and lists the first six with
their times. They fail a case that carries `check fifo_sides` and are only
reported in the others.

## 5 Probes

The harness reads the signals of the following table. They give the count
start, time the reset pulses and give the per-link list of flagged frames in
the report.

| Signal                                              | Use                                   |
|-----------------------------------------------------|---------------------------------------|
| `dut.engine_clk`, `dut.cross_phase`                 | phase 0 edges                         |
| `dut.sync_ok`                                       | count start and restarts              |
| `dut.timing_rx.cross_count`, `dut.timing_rx.orbit_crossing` | count start S = period - cross_count |
| `dut.engine_rst`, `dut.rx_rst`, `dut.eth_rst`, `dut.eth_rx_rst` | reset timing, eth_ref_clk stops, report |
| `dut.frame_ok`, `dut.frame_missing`                 | frames flagged by the receivers       |
| `dut.cand_n`, `dut.cand_n1`                         | engine candidates (section 6)         |
| `dut.engine_overflow` and the other event pulses    | engine event counts (section 6)       |
| `dut.eth_clk`                                       | eth cycles for the derandomizer drain |
| `dut.readout.inject_single`, `inject_double`        | crossing of each ECC_INJECT           |
| `dut.readout.event_valid`, `event_ready`            | every word read from the derandomizer |
| `dut.eth_events[1:0]`                               | frames taken or discarded since the last eth_rx reset |
| `dut.ttc_tap`                                       | timing decoder delay tap, report      |
| `dut.engine_req`, `dut.rx_req`                      | rises of each register handshake's request line (section 7) |

A case's wire mask (`mask`) reaches the design through WIRE_ENABLE, written by
a request at crossing 1,000, long before the count starts.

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

## 6 Engine Candidates and Counters

Every engine is compared with the model on every crossing from the count
start, so a fault inside an engine fails a case even when the vote hides it
at the output. In phase 1 of crossing C the testbench reads `dut.cand_n` and
`dut.cand_n1`, which the vote registers at the end of that cycle, and
compares them with bins n = C - 36 and n + 1 of the same group in the model.
The fields are given in the following table.

| Bus       | Bits  | Field                                      |
|-----------|-------|--------------------------------------------|
| `cand_n`  | 27    | ghost flag                                 |
| `cand_n`  | 26:21 | rank {q, cnt}                              |
| `cand_n`  | 20:16 | angle code, two's complement               |
| `cand_n`  | 15:0  | hits, per layer {present, j[1:0], parity}  |
| `cand_n1` | 21:16 | rank {q, cnt}                              |
| `cand_n1` | 15:0  | hits                                       |

The comparison runs in every case. It reads the model's trace, which every
model run now keeps, at a cost of about 0.6 s and 32 MB in the model run of
tb_full_rate. The model's readout record of crossing C gives bin n in full. Bin n + 1 has
no record of its own. Its rank is taken from the last application to that
bin up to cycle 2C - 1, and it must equal the later-bin rank of the model's
vote record wherever one exists, or the run ends in a testbench error. Its
hits are those of the next crossing's readout of the same bin when the
bin's quality is not raised in between. Otherwise only its rank is compared,
and the report counts these reads. A resync clear at crossing C0 removes the
earlier applications from every read after C0. The angle and the hits are
compared only where the rank is not zero, because an empty bin leaves them
undefined (Design Specification, section 8.5).

The readout delay was found on tb_clean_tracks. At 36 every candidate
matches, and at 35 or 37 the bins fail from the first track on, because a
read one crossing off meets another bin. The case tb_bad_readout_delay
expects 37 and must fail while its primitives match.

The event pulses (`dut.engine_overflow`, `engine_cut`, `engine_displaced`,
`engine_out_of_window`, `engine_ghost`, `engine_queue_full` and
`engine_late`, one bit per group) are read in every engine cycle. A pulse
leaves the engine one cycle after its event, so it is booked to the cycle
before. The counts over cycles 2S to 2L - 1, with S the count start and L
the length of the case, must equal the model's counters of every group, and
no pulse may come before S. The engines fed by two links can discard two
hits in one cycle and then report the second overflow in a later cycle.
Pulses after the end of the case are not counted, because the model stops
there.

A case with an engine reset compares the candidates of each model run over
its own periods, without the periods of the reset. Its counters are
compared only for the run after the last reset, from that run's count start,
because the first model run does not stop at the reset.

The report gives the readouts compared, the totals of every event kind for
the RTL and the model, the groups of every overflow, queue-full and late
event, and one line per mismatch with the readout crossing, the group and
the expected and received bins n and n + 1. The verdict line counts the
candidate and counter mismatches with those of the output.

The engine-faults target shows that the checks fail on a faulty engine and
on a faulty register handshake. It builds the unchanged design and five
copies with one fault each and runs one case on each, which must fail with
the line given in the following table while the unchanged design shows none
of the five lines. A fault whose edit no longer applies to the RTL fails the
target.

| Fault                                  | Case              | Report line                                    |
|----------------------------------------|-------------------|------------------------------------------------|
| overflow pulse tied low                | tb_queue_overflow | `MISMATCH engine 15 overflow: model 7, RTL 0`  |
| ghost flag of cand_n cleared           | tb_clean_tracks   | `mismatches in ghost flag`                     |
| parity bits of cand_n1 cleared         | tb_queue_overflow | `mismatches in bin n+1 hits`                   |
| request synchronizer of the handshake target not set by its reset (rtl/reg_link.v) | tb_eth_reset_request | `MISMATCH request 0 op 0 write 0014` |
| request kept pending after its issue, so it is issued again (rtl/reg_link.v) | tb_eth_registers | `request line rose at` |

With the target's request synchronizer left holding its last sample through
a reset, a request raised while the target is in reset, after the line was
seen low, is taken once the reset ends. tb_eth_reset_request then fails on
the write raised during the engine reset (status 0 instead of 1, and the
next read returns the written 5 instead of the reset value 16) and on the
rate reads raised during the rx1 reset and the link 2 clock stop (status 0
instead of 1).

The case tb_queue_overflow fills the hit queues of groups 7 and 15, which
take one hit from each link in a cycle. Vertical tracks midway between the
wires put all four hits of a track in one crossing, and the model discards
12 hits (groups 7, 15 and 16), several of them two in one cycle. The case
requires an overflow in groups 7 and 15, so it fails if a later change of
the rules no longer reaches the full queue.


## 7 Register Access and Events

The PHY model drives eth_ref_clk from a fixed origin and eth_rxc from its own
origin, 1.6 ns later, moved by the case's `eth_phase` profile. The profile is
given against the bunch timebase, so eth_rxc drifts against the reference,
and a slope of 1 ns per 1,000 crossings is a frequency offset of 40 ppm. The
receive data changes 2 ns before each eth_rxc edge, which is the PHY's
receive clock delay, and `eth_skew` moves it later. Frames start on a rising
edge after the previous frame and a 12-byte gap. On the transmit side the
design forwards eth_txc edge-aligned, so the nibble on the pins at each
eth_txc edge is taken, the low one at the rising edge. Every transmitted
frame is checked with the model's decoder of transmitted frames, its gap
must be 12 bytes or more and it must carry no TX_ER. Frames near an eth reset,
or cut by a stop of eth_ref_clk, are exempt from these three checks.

A request directive sends one request frame. Operations are `r:ADDR` and
`w:ADDR:DATA` in hexadecimal. The sequence number is the request's place in
the case unless given. `fault=` spoils the frame (crc, ethertype, address,
kind, count above 32, or rx_error, which sends RX_ER on byte 20), and such a
frame must be discarded without a reply. `after_reset=eth` or `eth_rx` holds
the request until the first release of that domain's reset at or after the
crossing, and then starts it in the first eth_rxc cycle. `read_block` expands
into requests of 32 reads: the link, vote, readout and eth counters with STATUS,
the 144 engine counters, every wire rate, SPY_STATUS and the 1,024 spy words,
or the settings. Each request of a block after the first is sent when the
reply to the one before it arrives, as a host would do, because requests sent
back to back overfill the eth_rx FIFO and are lost. A read of an engine-domain
counter waits for the counter sweep, about 4 us in the runs, so a request of
32 such reads takes about 130 us, and 32 spy reads about 7 us.

Replies must come in request order, matched by sequence number, each with
its operations in order. The expected reply comes from the model's register
file, built from the run's counters and the case's static settings, with
every operation executed in time order. Each rise of the request line of the
engine and rx handshakes is matched, in order, to the operations of an
answered request on that domain, between the end of the request frame and
the start of its reply, and a rise without an operation or an operation
without a rise fails the case. Rises before a request's frame ends belong to
requests lost to a reset. An operation whose line rises while its domain is
in reset expects status timeout and is never applied, whenever the reset
ends (Interface Specification, section 2.2). One whose domain is out of reset
from 25 ns before the rise (two target cycles, the target taking a line that
is low at its first clock edge after the release) to the start of the reply
is checked as usual, from the register values after any engine reset before
the rise, and one whose domain enters reset in that time, or leaves it in
the 25 ns before the rise, is not checked. A wire-rate read raised after an
rx reset reads 0 until the first gate after that reset closes. The report
counts the operations raised in reset whose domain left reset before the
reply. The rules for the other registers are listed in the following
table.

| Registers                     | Expected                                                                 |
|-------------------------------|--------------------------------------------------------------------------|
| settings, ID, VERSION, unmapped addresses, writes | exactly the model's reply                            |
| LINK, ENGINE, VOTE, READOUT counters, STATUS | the run's totals, only for a request that starts 200 crossings after `quiet`; an earlier read is not checked, nor any later read of that counter |
| ETH_COUNT                     | between the frames surely and possibly counted since the last read or eth reset |
| WIRE_RATE                     | the last gate closed before the request, or any gate that ends during it (0 before the first gate after an rx reset) |
| SPY_STATUS, SPY_DATA          | the model's capture from the arm write, kept through an eth reset; data only after the capture ends and where the model knows the frame |
| MDIO_STATUS                   | the model's reply, only when the request starts 30 us after the last MDIO_COMMAND write ended |

Writes that change the run reach the model as timed writes at the crossing
after the reply starts. The testbench stops with an error when that
crossing is uncertain in a way the model can see: an ACCEPT_LATENCY or WINDOW
write within three crossings of an accept word, a WIRE_ENABLE write while a
hit of a changed channel is released, a RATE_GATE write near an orbit
frame, or a write to an engine register whose domain enters reset during its
handshake or leaves it in the 25 ns before its line rises. A write whose
line rises in reset never reaches the model. ECC_INJECT takes its crossing
from the engine-side inject pulse. eth resets reach the model as spans of
engine cycles. SOFT_RESET writes are refused, because resets are formed by
the `reset` directive.

An eth reset returns SPY_CONTROL and SPY_START to 0, their reset values in
the register map, while SPY_STATUS and SPY_DATA go on showing the source
armed last with its capture (Design Specification, section 14.1).

The PHY answers clause 22 frames on eth_mdc and eth_mdio from a table of 32
registers for each of 32 PHY addresses, register r of PHY p holding
(32 p + r) x 0x9E37 xor 0x5A5A in its low 16 bits. A frame needs 32 preamble
ones, and the PHY drives the second turnaround bit and the read data from the
falling eth_mdc edges. At the end its table must equal the model's after the
same writes.

Event frames are compared word for word and by sequence number with the
model's events in accept order, with the immediate drain unless the case asks
for the design's drain. That drain gives the model every word read from the
derandomizer at the engine cycle in which the write side's read count holds
it, two cycles after the first synchronizer stage takes it. Events that an
engine reset cuts, or that leave within 10 us of the end of the run, may be
missing, but a frame that holds part of one is an error. A malformed event
frame is reported with every event header (first word A) and trailer (first
word F) that it holds, with their word positions. Each event frame must go
to the broadcast address or to the source of a request taken before it. The report gives the event rate and the event
data rate at the pins.


## 8 Results and Known Misses

Both lists, tb_eth_overflow, the bin ring's forwarding check and the planted
engine faults were run on the top level at 550d213 in CI from a clean clone,
and the testbench self-test passed on the same build. At 2ab1c83, with the
register-handshake rule of section 7, the case tb_eth_reset_request and the
two planted handshake faults, the same checks passed in CI from a clean
clone (45 of 45 short, 6 of 6 long, 5 of 5 planted faults caught). Every primitive frame,
candidate, counter, reply and event matched the model, and no case misses.
The Ethernet cases are listed in the following table.

| Case                    | Verdict      | Replies, events                          | Mismatches                                  |
|-------------------------|--------------|------------------------------------------|---------------------------------------------|
| tb_eth_registers        | passes       | 15 replies, 106 operations, MDIO at the PHY | none                                     |
| tb_eth_events           | passes       | 8 events                                 | none                                        |
| tb_eth_ecc              | passes       | 3 events, ECC flags and hits as the model | none                                       |
| tb_eth_reset_eth        | passes       | 5 events, 4 replies, 1 request lost       | none                                       |
| tb_eth_reset_eth_rx     | passes       | 4 events, 4 replies, 1 request cut        | none                                       |
| tb_eth_event_edges      | passes       | 4 events, 2 replies, 29 operations       | none                                        |
| tb_eth_overflow         | passes       | 100 events, 21 short in both             | none                                        |
| tb_eth_bad_skew         | passes (must fail) | no reply                           | 2 requests unanswered                       |
| tb_eth_timeout          | passes       | 6 replies, 22 operations                 | none                                        |
| tb_eth_reset_request    | passes       | 6 replies, 20 operations, 3 raised in reset and answered after it | none                   |
| tb_eth_counters_spy     | passes       | 115 replies, 2,642 operations            | none                                        |
| tb_eth_peak             | passes       | 250 events at 99.9 kHz, 22.95 MB/s of event data | none                                |

The cases of the following table cover the timing-stream, reset and counter
rules. Each failed on 5c750d5, before the design was mended, with the report
line given, and passes at 550d213. tb_relock_limit was written later and
failed on 670148d, whose lanes counted their lock run only after the delay
had settled.

| Case                     | Rule                                                   | Failure on 5c750d5 |
|--------------------------|--------------------------------------------------------|--------------------|
| tb_timing_errors         | three timing-stream errors between two orbit words leave the count running (Design Specification, section 4) | `sync_ok fell in period 7797 outside an engine reset` |
| tb_ttc_early             | timing words 7.8 ns before the bunch-clock edge start the count with phase 0 on the first engine cycle (Design Specification, section 4) | `phase 0 edge 18750 ps into period 7429` |
| tb_ttc_before_edge       | the same 5 ns before the edge                          | the same line |
| tb_ttc_late              | the same 4.6 ns after the edge                         | passed |
| tb_reset_engine_output   | a frame every bunch period through an engine reset (Interface Specification, section 4.1) | `prim_clk period wrong in period 7928` |
| tb_link_counters_start   | link frame counters from frame S (Design Specification, section 14.2) | `got status 0 data 00000002, expected status 0 data 00000003` |
| tb_reset_engine_hot      | engine resets amid hot spots on every link stop no simulation check | `bin ring: late edge flag 1 at apply age 5` |
| tb_reset_engine_hot_late | the same at crossing 7851                               | `bin ring: lateness 0 of bin 8 at count 0` |
| tb_reset_engine_mac_load | the event cut by an engine reset is not sent, and the next leaves in a frame of its own (Design Specification, section 12.2) | `event frame with header a0000004 at word 1; header a0000000 at word 36` |
| tb_bunch_stop_mac_load   | the same with the bunch clock stopped for 2 us          | the same merged frame |
| tb_eth_ref_clock_stop    | eth_rst held while eth_ref_clk is absent (Clock and Reset Plan, section 3.2) | `eth_rst low at 51.010000 us, while the clock is absent` |
| tb_fifo_reset_sides      | each side of every asynchronous FIFO changes only on its own clock (Clock and Reset Plan, section 4) | `derandomizer read side: 1 changes` |
| tb_relock_limit          | a link whose clean input returns exactly 256 frames before an orbit frame runs from that orbit frame, here with lane 2 at its slowest training phase and a wrong bit offset valid for 15 or 16 frames of its search (Design Specification, sections 6.4 and 15) | `link 0 frames flagged by the RTL: 7422..7426 10678..11293` at 670148d, links 0 and 1 relock an orbit late |

In this testbench the count started on the wrong engine cycle for timing words
from 7.8 to 2.5 ns before the edge on 5c750d5, and it did not stop at 7.8 or
7.2 ns, so the no-start case of those offsets was not seen.

The case of the following table fails on the design at 670148d, whose spy
reset its source choice with eth_rst, so after an eth reset SPY_STATUS and
SPY_DATA showed link 0, which reads zero unless it was armed. The 18 mismatches are the status and the five words
read after each of the stops that follow links 1 and 2 and the primitive
stream, and link 0, armed last, reads back unchanged. With a source choice
that has no reset, as the arm toggles have none, the case passes, and so do
the short list and tb_eth_counters_spy.

| Case                     | Rule                                                   | Failure at 670148d |
|--------------------------|--------------------------------------------------------|--------------------|
| tb_spy_eth_reset         | SPY_STATUS and SPY_DATA of every source kept through a stop of eth_ref_clk of 1 to 5 us, SPY_CONTROL and SPY_START back at 0 (Design Specification, section 14.1, Interface Specification, sections 3 and 4.2) | `got status 0 data 00000000, expected status 0 data 00000004` |

Two earlier misses were closed at their cause. The link counted the fourth
lost frame of a loss as missing when a lane led the latest lane by a wrapped
offset, because that lane dropped its lock before the link decoded the frame
(runs/link-loss-count). The model freed the derandomizer one event at a time
while the design frees each word as it is read, so near the limit the two
made different events short. In tb_eth_overflow the closest full event now
has 10 words to spare and the closest short one lacks 2.

The event check does not cover events lost to an eth reset while they wait.
The design drops the events in the event FIFO and in the transmitter at an
eth reset, as Design Specification section 14.1 asks, but the model with its
immediate drain holds none, so a case whose eth reset meets waiting events
fails on the model's expectation. No case of the lists does so.
