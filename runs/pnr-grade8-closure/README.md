# Place-and-Route Runs after the First Routed Result, Speed Grade 8

## 1 Result

Four netlists followed the first routed run (Place-and-Route Run, One-Lane
Engines), each with the fix for the worst path that the one before showed. None
meets the 80 MHz engine clock. Runs 3 and 4 did not finish routing, and run 5
routed on one of its two seeds at 55.81 MHz. The design fills 88 to 94 % of
the LUT cells, and at that fill the router decides the outcome as much as the
logic does. The best routed result is still the first run's 65.72 MHz.

| Run | Commit | Change | LUT cells | Router | Engine clock |
|---|---|---|---:|---|---|
| 1 | e5c477d | first complete run | 78,612 (94 %) | router1 | 65.72 MHz routed |
| 2 | 5dc8c62 | group ports registered after the decode | 78,506 (94 %) | router1 | stalled, 134,000 arcs left after 36 min (seeds 1 and 2, grade 7 seed 1 likewise) |
| 2b | 5dc8c62 | the same placement as run 2 | 78,506 (94 %) | router2 | 55.21 MHz routed in 7 minutes |
| 3 | b8bfda1 | engine second round (106.0 / 108.6 MHz out of context) | 76,678 (92 %) | router2 | not routed: overuse fell to 171 wires (seed 1), 1,143 (seed 2) and 224 (grade 7), then rose, stopped after 45 minutes |
| 4 | 08bcae6 | own copy of the crossing count in every engine | 76,812 (92 %) | router2 | not routed: overuse fell to 119 wires at iteration 62, then rose to 2,240, stopped after 40 minutes |
| 5 | 9b478de | carry outputs without load left unconnected | 73,612 (88 %) | router2, router1 | seed 2: 55.81 MHz routed in 7 minutes; seed 1 (router2 and router1) and grade 7 still unrouted when stopped |

## 2 Causes and Fixes

Run 1 failed on the release stage's shared router register, whose group-port
decode sat in front of a path across the device into an engine. Run 2 gave
every group port its own register loaded with the decoded hit. Synthesis then
merged the data registers of one link back into one, so a later commit loads
each port's data register only with its own hit (791 FFs instead of 447).

Run 2 did not finish with router1. The first run had routed in 14 minutes with
the same router, so router1's convergence at this fill depends on the
placement. Router2 legalized the same placement in 434 seconds, and the flow
now uses router2. Run 2b's worst path starts at the decoder's crossing count
and spends 6.1 ns of routing to reach engine 9's bin-ring forwarding compare:

```
0.40  0.40 timing_rx.cross_count_TRELLIS_FF_Q_15.Q
0.35  6.50 g_engine[9].engine.bin_ring.read_forward_..._CCU2C_S1$CCU2_COMB0.FCO
0.18 10.09 g_engine[9].engine.bin_ring.rank_new_LUT4_Z_3_C_LUT4_A.F
0.18 15.16 g_engine[9].engine.bin_ring.rank_new_LUT4_Z.F
0.13 18.11 g_engine[9].engine.bin_ring.apply_ram.0.0.DIB4
```

One count register drove logic in all 24 engines. Run 4 gives the decoder a
next-cycle output of the count and phase, and every engine registers its own
copy beside it, equal to the decoder's in every cycle.

Runs 3 and 4 did not finish. In both, router2 brought the overused wires down
to between 119 and 1,143 within 20 to 60 iterations and then let them grow
again, ten times over, as the congestion penalty rose. The placements of these
netlists are no denser in LUT cells than run 2's, but they carry 2,000 more
flip-flops (the vote's input registers and the port registers), so more slices
are taken. The routed delay of runs 3 and 4 is therefore unknown, and the fixes
they carry are checked only by the testbench.

Every netlist so far packed to 11 % more LUT cells than it has LUT4s. nextpnr
ends every carry chain whose last carry out has a net with a feed-out cell,
even when that net has no load, and Yosys always leaves one. Run 5 leaves such
carry outputs unconnected in the netlist (flow/carry_tails.py, 81 in the hierarchical
netlist and 1,600 once nextpnr flattens it), which takes 3,200 LUT cells off the packed design
with the logic unchanged. Its feed-in cells stay, because a chain head with no
carry input would take the carry of the slice before it.

Run 5 routed on seed 2 with router2 in 446 seconds and reached 55.81 MHz,
every other clock met and every clock crossing within 6.1 ns of its 12.5 ns
bound. Seed 1 with either router and grade 7 seed 1 still had 765 and 1,092
overused wires (router2) and 282,000 unrouted arcs (router1) when they were
stopped for the landing. The worst path of seed 2 starts at the decoder's
resync clear, which, like the count before it, is one register for the whole
device:

```
0.40  0.40 timing_rx.resync_clear_TRELLIS_FF_Q.Q
0.18  7.10 hit_release.held_LUT4_C_Z_LUT4_D.F
0.18  9.88 hit_release.g_link[1].age_diff_LUT4_D_Z_LUT4_C.F
0.18 15.01 hit_release.g_link[1].head_LUT4_Z_1.F
0.00 17.92 hit_release.g_group[15].hit_a_TRELLIS_FF_Q_2.M
```

The picture (placement.png) shows the placement of run 5, seed 2, in the
colours of the first record.

## 3 Fixes for the Next Run

1. The resync clear gets the treatment of the count: a next-cycle output of
   the decoder and a registered copy in every unit that uses it.
2. The release path from the frame ring through the head multiplexer to the
   per-port data registers has ten LUT levels; its head selection must be
   registered before the port decode, within the cycle that the ports' timing
   allows.
3. The fill must come down further, because every netlist above 90 % of the
   LUT cells failed to route on some seeds. The feed-in cells of the carry
   chains (about 5 % of an engine) and the proposed rule changes of the
   engine (a window of -16 to 15, store ageing on a four-crossing grid) are
   the next candidates.

The engine of run 3 was timed out of context at commit b8bfda1 with
`make ooc UNIT=mt_engine` (grade 8, 106.7 MHz target). It reached 106.04 MHz on
seed 1 and 108.59 MHz on seed 2, and packed to 2,849 LUT cells with two hit
ports and 2,741 with one, before the carry outputs were unconnected. The
remaining limits are the item block RAM's output through the issue+1 sums, and
two sequencer paths (entry selection to the partner slots, and the window
tests to the remaining-entry mask).

## 4 Commands

Every run used `make pnr SPEED=8 SEED=1` (and `SEED=2`, `SPEED=7` where the
table says so) from an export of its commit, with `--router router2` from run 3
on. Run 2b, and the router1 run of run 5, were started by hand with the same
options and the router changed.

## 5 Not Checked

No run met the engine clock, so hold at the fast corner, the I/O budgets, the
bitstream and the other seeds of a passing netlist were not reached. Grade 7
was started for runs 3 and 5 and did not finish routing either time.
