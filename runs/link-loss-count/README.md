# Fourth Lost Frame of a Link Loss

## 1 Result

A link that loses its input now counts the frame with the fourth invalid
header as bad, as the Design Specification, section 6.4, gives it, whatever
the order in which its lanes arrive. tb_eth_counters_spy, which missed one
bad frame on link 2, passes. The receiver grows by 12 LUT cells and 4
flip-flops, and it keeps its out-of-context margin on grades 8 and 7.

## 2 Cause

Each lane checks the header at its own bit offset on every lane strobe and
drops its lock at the fourth invalid header in a row. The link decodes the
deskewed lane words, in which a lane that arrives ahead of the latest lane
waits. When that lane's offset wraps past the frame boundary, so that its
extract age exceeds its offset by 4 or 8 bits, it checks a header one or two
cycles before the link decodes the same frame. The lock then fell first, the
link went idle, and the frame was never written, so it counted as missing.
On link 2 of tb_eth_counters_spy the lane ages were 4, 4, 3 and 4, and lane 0
had offset 0.

## 3 Fix

The lane's lock output, which is what the link sees, is held until the next
lane strobe has passed whenever the lane's extract age exceeds its offset by 4
bits or more. The frame that ended the lock is then decoded and written bad,
and the link goes idle before the next decode. The lane's own training and
lock states, and so its relock time, are unchanged. The hold is one flip-flop
per lane, loaded on the lane strobe, and its reset is not needed because the
extract age equals the offset until every lane is locked.

## 4 Verification

The checks are listed in the following table. The short list and the two
cases were run on the final build of the branch.

| Check | Command | Before | After |
|---|---|---|---|
| Loss counters | `make -C tb BUILD=... CASE=tb_eth_counters_spy run` | fails, LINK_COUNT_2 bad 3 for 4, missing 1,245 for 1,244 | passes |
| Short testbench cases | `make -C tb BUILD=... JOBS=3 short` | 28 of 28 pass (earlier record, not run again) | 28 of 28 pass |
| Lint | `make lint` | clean | clean |

Four further cases were run on a copy of the design with a display of every
lock loss and every bad frame written, and they are not kept in the
repository. Each drops each link for 100 frames, with lane skews of up to
16 ns between lane 0 and the later lanes, and compares the link counters
with the model. They reached an extract age equal to the offset or 4 below
it, 4 above it (lane 0 of link 0, skews 0, 1.5, 1.5 and 1.5 ns, clock 2 ns
into the bit) and 8 above it (lane 0 of link 1, skews 0, 5, 14 and 16 ns,
beyond the specification's lane skew). Every loss wrote exactly four bad frames and every counter
matched the model. Two more settings with skews of 11 to 14 ns between lanes
failed their primitive comparison before any loss, because such a lane lies
outside the receiver's deskew range, and they were not used.

## 5 Out-of-Context Timing

`make ooc UNIT=link_rx` still stops in packing, because nextpnr places a
DELAYF only next to a top-level pin:

```
ERROR: DELAYF 'lane[3].data_lane.delay' must be connected directly to top level input or output
ERROR: Packing design failed.
```

As in the receiver's area record, the timing was taken from copies of the
sources in which the DELAYF is a wire with a 7-bit tap counter for its CFLAG
and the IDDRX2F is a four-bit shift register on the edge clock loaded on the
rx clock. The stand-in counter adds LUTs of its own, so the LUT cells below
are not comparable with that record. The results at 106.7 MHz, seed 1, are
given in the following table.

| Source | Grade | clk (MHz) | rx_sclk (MHz) | rx_eclk (MHz) | LUT cells | FFs | LUT4 per lane |
|---|---:|---:|---:|---:|---:|---:|---:|
| before | 8 | 142.53 | 142.09 | 945.18 | 1,560 | 778 | 177 |
| after | 8 | 144.74 | 134.48 | 1044.93 | 1,572 | 782 | 180 |
| before | 7 | 123.15 | 114.23 | 1109.88 | 1,560 | 778 | 177 |
| after | 7 | 124.47 | 120.11 | 901.71 | 1,572 | 782 | 180 |

A hold of one or two cycles by a two-stage shift gave 180 LUT4 per lane as
well, and the same single flip-flop with an asynchronous reset gave 185.

## 6 Not Checked

Seeds 2 to 4, hold and the whole design were not placed and routed with this
change. The long cases other than tb_eth_counters_spy were not run. An
extract age 8 bits above the offset was reached only with lane skews beyond
the specification's limit.
