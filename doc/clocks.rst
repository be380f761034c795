.. ============================================================================
.. clocks.rst  Clock and reset plan and clock-domain crossings
.. ============================================================================

==========================
Clock and Reset Plan
==========================

1 Clocks
========

The engine clock is the 80 MHz CLKDIVF output of a 160 MHz transmit edge
clock, which the bunch-clock PLL makes from the 40 MHz bunch clock. Each front
end forwards a 160 MHz clock that drives its own edge clock and, through a
CLKDIVF, its own 80 MHz receive domain. The RGMII transmit side runs on the
PHY reference clock, and the receive side on the PHY receive clock through a
second PLL. The clocks are listed in the following table. The frequencies
are also the LPF constraints, and the pin check and the timing sign-off hold
every FREQUENCY line and every routed clock against this table.

============  =========  =====================================  ==========================================
Clock         Frequency  Source                                 Used by
============  =========  =====================================  ==========================================
bunch_clk     40 MHz     LVDS pin C25, URC PLL input            bunch PLL reference only
start_clk     40 MHz     bunch PLL CLKOS2                       transmit gearing start-up
tx_eclk       160 MHz    bunch PLL CLKOP, ECLKSYNCB             primitive link ODDRX2F
engine_clk    80 MHz     CLKDIVF of tx_eclk                     timing, link read side, release, engines,
                                                                vote, primitive link, clock monitors
rx_eclk[k]    160 MHz    link k clock pin (PCLK), ECLKSYNCB      link k IDDRX2F
rx_clk[k]     80 MHz     CLKDIVF of rx_eclk[k]                  link k lanes, framing, FIFO write
eth_clk       125 MHz    eth_ref_clk pin AE25, global buffer    MAC transmit, RGMII ODDRX1F
eth_rx_clk    125 MHz    eth_rxc pin W25, LRC PLL               MAC receive, RGMII IDDRX1F
============  =========  =====================================  ==========================================

The PLL settings are given in the following table. The zero-phase setting of
an output is CPHASE = DIV - 1.

=============  ========  =========  ======  ========================  ========  =========
PLL            Site      Reference  VCO     Outputs                   Feedback  Lock
=============  ========  =========  ======  ========================  ========  =========
bunch_pll      UR PLL    40 MHz     640     CLKOP /4 = 160 MHz,       INT_OP    bunch_lock
                                    MHz     CLKOS2 /16 = 40 MHz
eth_rx_pll     LR PLL    125 MHz    625     CLKOP /5 = 125 MHz        CLKOP     eth_rx_lock
                                    MHz
=============  ========  =========  ======  ========================  ========  =========

The bunch PLL uses internal feedback, because an edge clock cannot be routed
back to CLKFB. tx_eclk therefore has a fixed phase to the bunch clock pin that
is not zero, and the primitive link budget carries it. The receive PLL takes
its feedback from eth_rx_clk after the global buffer, so its insertion delay
is cancelled and the receive window is set by the clocks parameter
ETH_RX_PHASE_STEPS alone, in steps of one VCO period (1.6 ns). Zero suits a
PHY that adds the receive clock delay, which is the assumed PHY mode.

2 Edge Clocks
=============

Each side of the device has two CLKDIVF cells. CLKDIVF 0 can only take ECLK0
of either bank on its side, and CLKDIVF 1 only ECLK1, so the two edge clocks of
a side must use different ECLK indices. nextpnr-ecp5 gives the first edge
clock of every bank ECLK0 and does not take a placement from the ECLKSYNCB or
CLKDIVF cells, so the indices are obtained from the pin plan as shown in the
following table.

=====  ==========  ====  =====  ========  =============================================
Side   Edge clock  Bank  ECLK   CLKDIVF   How the index is obtained
=====  ==========  ====  =====  ========  =============================================
left   rx_eclk[0]  7     0      CLKDIV0   first edge clock of bank 7
left   rx_eclk[1]  6     1      CLKDIV1   passes the left ECLKBRIDGECS, which nextpnr
                                          puts on ECLK1
right  tx_eclk     3     0/1    matching  both right edge clocks are in bank 3, so
right  rx_eclk[2]  3     1/0    matching  nextpnr gives them ECLK0 and ECLK1
=====  ==========  ====  =====  ========  =============================================

For this reason the primitive link is in bank 3 with link 2, and bank 2 holds
the bunch clock and the timing pair only. flow/check_pnr.py fails a run in
which an edge clock is on the wrong side or two edge clocks of a side share an
index.

3 Resets
========

Every domain has its own active-high reset, asserted asynchronously and
released by a three-flop synchronizer on the domain clock. The eth reset has
four stages. The engine soft reset is the exception: soft_reset[0] passes a
two-flop synchronizer and sets the engine synchronizer on an engine_clk edge,
because the framing and the clock monitors run on through that reset and
sample engine registers. The reset of each domain, its sources and its release are listed
in the following table. soft_reset[0] to soft_reset[3] are SOFT_RESET bits 0 to
3 (engine, rx0 to rx2), soft_reset[5] is SOFT_RESET bit 4 (eth_rx), and
soft_reset[4] (eth) is held at zero.

==========  ===========================================  =============================================
Reset       Asserted by                                  Released
==========  ===========================================  =============================================
start       bunch_lock low                               3 start_clk cycles after lock
engine_rst  transmit gearing not ready, soft_reset[0]    3 engine_clk cycles after the gearing is ready
tx_rst      transmit gearing not ready                   3 engine_clk cycles after the gearing is ready
rx_rst[k]   clock monitor k not running,                 3 rx_clk[k] cycles after the monitor runs
            soft_reset[1 + k]
eth_rst     configuration, eth_ref_clk monitor holding,  4 eth_clk cycles after the monitor releases
            soft_reset[4]
eth_rx_rst  eth_rx_lock low, soft_reset[5]               3 eth_rx_clk cycles after lock
==========  ===========================================  =============================================

The clock monitors and the primitive link's framing and ODDRX2F cells take
tx_rst, so a soft reset of the engine domain leaves the links running and the
primitive frames leaving.

The last stage of the engine_rst synchronizer is repeated beside every engine
and every other engine-domain unit (the decoder, each link receiver, the
release, the vote, the transmitter, the readout, the register unit and the
spy), loaded from engine_sync[1] or the synchronized soft reset, so each has
its own reset register that asserts and releases in the same cycle as
engine_rst. The copies are set at once by one of six copies of tx_rst, one for
each six engines, one for the decoder, links and transmitter and one for the
other units. A set copy has a constant zero input, so it releases a cycle after
tx_rst, while the copies it sets are still loaded with ones, and a simulation
check stops a run where any copy differs from engine_rst. The
resynchronization clear of each engine is likewise a register of its own,
loaded from the decoder's next-cycle clear. Both sit in one fanout instance per
engine, and synthesis keeps the hierarchy, so the copies are never merged.
The last stage of the eth_rst synchronizer is repeated in the same way for the
MAC's I/O and management interface, its request FIFO, bridge and
transmitter, the register unit and the spy, while the readout's eth side
takes eth_rst itself.

3.1 Gearing Start-Up
--------------------

An edge clock and its CLKDIVF are started in a fixed order, so that the
divided clock starts in a known phase of the edge clock: the ECLKSYNCB is
stopped, the CLKDIVF is reset and released, and then the ECLKSYNCB is started.
ECLKSYNCB takes STOP only while its clock is low. The steps are listed in the
following table.

=================  ==========================  ==========================
Step               Transmit (start_clk)        Receive k (engine_clk)
=================  ==========================  ==========================
STOP high          cycles 0 to 15              steps 0 to 11
CLKDIVF RST high   cycles 0 to 7               steps 4 to 7
running            from cycle 16               from step 12
domain released    cycle 31 (775 ns)           step 15, then 3 rx cycles
=================  ==========================  ==========================

3.2 Clock Monitors
------------------

A clock monitor per link runs on the engine clock and holds rx_rst[k] while
the forwarded clock is absent. rx_clk[k] drives a free-running three-bit
counter without reset, whose top bit toggles every 50 ns. Its edges reach the
engine clock through a three-flop synchronizer. The monitor figures are listed
in the following table.

===============================  ====================  ===========================
Figure                           Engine cycles         Time
===============================  ====================  ===========================
Edge spacing, clock present      4                     50 ns
Gap that restarts presence       8                     100 ns
Presence before start-up         64 (PRESENT_CYCLES)   800 ns
Start-up sequence                16                    200 ns
Gap that marks the clock absent  16 (ABSENT_CYCLES)    200 ns
Clock back to rx_rst released    at most 96            1.2 us, 48 crossings
===============================  ====================  ===========================

A running link whose clock stops is put in reset within 24 engine cycles
(300 ns) of its last edge. When the clock returns, the monitor waits for 64 cycles of
clean edges, runs the start-up sequence with the clock present, and then
releases the rx domain. The 48 crossings leave more than 200 frames of the
256-frame relock allowance for eye training and lane lock.

A further monitor on the engine clock holds eth_rst while eth_ref_clk is
absent. eth_clk drives a free-running three-bit counter whose top bit toggles
every 32 ns, and the monitor uses the gap, presence and absence figures of the
table above without a start-up sequence. eth_rst is asserted within 300 ns of
the last eth_clk edge and released at most 1 us after the clock returns. The
monitor leaves its own reset without holding eth_rst, so the register bus runs
while the bunch clock is absent. Because it runs on the engine clock, a
reference clock that stops and returns while the engine clock is stopped does
not reset the eth domain.

4 Clock-Domain Crossings
========================

Every crossing of the design is listed in the following table. The routed
delay of every crossing must stay below one period of the faster of its two
clocks, so that the bits of a Gray pointer never arrive in different
destination cycles. flow/check_pnr.py takes the worst path of each crossing
from the nextpnr timing report, lists it in the run summary and fails the run
above that bound.

=========================  ==================  ====================================  ===========
From                       To                  Content and method                    Bound
=========================  ==================  ====================================  ===========
rx_clk[k]                  engine_clk          hits, asynchronous FIFO with Gray     12.5 ns
                                               pointers (link_rx)
rx_clk[k]                  engine_clk          reset request and alive flag of the   12.5 ns
                                               link FIFO's write side, two-flop
                                               synchronizer (async_fifo)
engine_clk                 rx_clk[k]           reset request and alive flag of the   12.5 ns
                                               link FIFO's read side, two-flop
                                               synchronizer (async_fifo)
rx_clk[k]                  engine_clk          link state, two-flop synchronizer on  12.5 ns
                                               levels (link_rx)
rx_clk[k]                  engine_clk          monitor toggle, three-flop            12.5 ns
                                               synchronizer (resets)
engine_clk                 rx_clk[k]           rx reset hold, asynchronous assert,   12.5 ns
                                               synchronous release (resets)
eth_clk                    engine_clk          reference clock monitor toggle,       8 ns
                                               three-flop synchronizer (resets)
engine_clk                 eth_clk             eth reset hold, asynchronous assert,  8 ns
                                               synchronous release (resets)
engine_clk                 rx_eclk[k] cells    STOP and CLKDIVF RST of the start-up  hard cell
                                               sequence
start_clk                  engine_clk          gearing ready, asynchronous assert,   12.5 ns
                                               synchronous release (resets)
start_clk                  tx_eclk cells       STOP and CLKDIVF RST of the start-up  hard cell
                                               sequence
engine_clk                 tx_eclk             primitive words, ODDRX2F gearing      hard cell
rx_eclk[k]                 rx_clk[k]           lane bits, IDDRX2F gearing            hard cell
link pins                  rx_eclk[k]          lanes, DELAYF trained to the eye      trained
ttc pin                    engine_clk          timing stream, IDDRX1F behind a       trained
                                               DELAYF trained on the framing
eth_rx pins                eth_rx_clk          RGMII receive, IDDRX1F                PHY delay
eth_clk                    eth pins            RGMII transmit, ODDRX1F               PHY delay
lock and soft reset        every domain        asynchronous assert, synchronous      none
                                               release
eth_clk                    engine, rx_clk[k]   register request line, two-flop       8 ns
                                               synchronizer, tag sampled beside the
                                               second stage (reg_link)
eth_clk                    engine, rx_clk[k]   register tag, address and data, held  8 ns
                                               from the request rise to 16 eth
                                               cycles after its fall (reg_link)
engine, rx_clk[k]          eth_clk             acknowledge toggle, two-flop          8 ns
                                               synchronizer (reg_link)
engine, rx_clk[k]          eth_clk             acknowledge tag, read data and        8 ns
                                               status, set a cycle before the
                                               toggle and held to the next one
                                               (reg_link)
eth_clk                    rx_clk[k]           RATE_GATE, two-flop synchronizer per  8 ns
                                               bit, taken after two equal samples
                                               (wire_rates)
eth_clk                    engine, rx_clk[k]   spy arm toggle, two-flop              8 ns
                                               synchronizer (spy)
eth_clk                    engine, rx_clk[k]   SPY_START, copied at the arm, held    8 ns
                                               16 eth cycles after it (spy)
engine, rx_clk[k]          eth_clk             spy state, two-flop synchronizer on   8 ns
                                               levels (spy)
engine, rx_clk[k]          eth_clk             spy buffers, dual-clock block RAM,    8 ns
                                               read only when done (spy, regs_eth)
status levels              eth_clk             STATUS bits, each a flip-flop of its  none
                                               own domain or a PLL lock output,
                                               two-flop synchronizer on levels
                                               (regs_eth)
engine_clk                 eth_clk             events, asynchronous FIFO with Gray   8 ns
                                               pointers (readout)
eth_clk                    engine_clk          derandomizer read count, Gray code,   8 ns
                                               two-flop synchronizer (readout)
engine_clk                 eth_clk             reset request and alive flag of the   8 ns
                                               derandomizer's write side, two-flop
                                               synchronizer (async_fifo)
eth_clk                    engine_clk          reset request and alive flag of the   8 ns
                                               derandomizer's read side, two-flop
                                               synchronizer (async_fifo)
eth_rx_clk                 eth_clk             received requests, asynchronous       8 ns
                                               FIFO with Gray pointers (eth_mac)
eth_rx_clk                 eth_clk             reset request and alive flag of the   8 ns
                                               eth_rx FIFO's write side, two-flop
                                               synchronizer (async_fifo)
eth_clk                    eth_rx_clk          reset request and alive flag of the   8 ns
                                               eth_rx FIFO's read side, two-flop
                                               synchronizer (async_fifo)
eth_rx_clk                 eth_clk             frame outcome toggles, two-flop       8 ns
                                               synchronizer, counted two stages
                                               later while the FIFO is open
                                               (eth_mac)
eth_mdio pin               eth_clk             management read data, two-flop        none
                                               synchronizer, sampled at least 76 ns
                                               after the PHY's last change (mdio)
=========================  ==================  ====================================  ===========

The register crossings rely on the following figures. A target takes a
request when the second stage of its request synchronizer is high, its tag
differs from the last one taken, and the line has been seen low since the
target's own reset, which a synchronizer that leaves reset high enforces.
The tag, address and data are taken at least two target cycles after the
line rose and at most two after it fell, so they are stable for any target
clock faster than 16 MHz (16 eth cycles of hold). The request side times out
after 1,024 eth cycles, withdraws the line and holds it low for 16 eth
cycles, and it never issues tag 0, because a target reset clears the
acknowledge toggle and tag and can look like an acknowledge of tag 0. An eth
reset drops the request line but keeps the tag, address, data and spy arm
toggles, so a target that still takes the request takes it whole, the next
tag differs from the last one taken, and no spy is armed by the reset. A
RATE_GATE bit whose routed delay stays below one rx period changes in the rx
domain at most one cycle after the others, so a mixed value lasts one cycle
and two equal samples are always a whole value. A spy source copies SPY_START
three of its cycles after the arm toggle flips, and a write with arm set
finishes 16 eth cycles later, so the next write to SPY_START or SPY_CONTROL
comes after the copy. The spy buffers are read only when the done bit, which
rises after the last write, has reached the eth domain.

A reset of one side of an asynchronous FIFO reaches the other side only
through a synchronizer, so the flags of each side change only on its own
clock. A side's own reset resets it at once and raises its reset request,
which stays high until the side has seen the other side's alive flag low. The
other side is held in reset, on its own clock, while its synchronizer shows
the request, so both pointers restart from zero before either side reads the
other's, whatever the lengths of the resets and the ratio of the clocks. A
side closes its port in the cycle in which the request leaves its
synchronizer, and words that it takes before then are discarded with the
rest of the FIFO. The pointer of the side in reset moves when its request
rises or later. A request that reaches the other side within one period of
that side's clock, setup included, leaves the synchronizer no later than the
cycle in which a word fetched from the moved pointer would first be offered,
so that word is never taken. The bound of one period of the faster clock
therefore covers these paths. They join clock pairs that the Gray pointers of the same FIFO
already cross, so the worst path of each pair that flow/check_pnr.py checks
includes them.

The asynchronous FIFOs with an eth-domain side have two forms, given by the
parameters REGISTERED_WRITE and REGISTERED_READ of async_fifo. In the
registered form the full, open and available flags of that side are
registers, formed a cycle ahead from the second synchronizer stage and never
from the first, and the block RAM output register is used. A write then
reaches the read side one cycle later, and a full flag can stay set for one
cycle after a read, so the registered form is slower but never wrong. The
capacity is the same in both forms. The setting of every instance is given in
the following table.

==========================  ====================  ==================  =================
Instance                    Sides                 REGISTERED_WRITE    REGISTERED_READ
==========================  ====================  ==================  =================
link_rx crossing FIFO       rx_clk[k] to engine   0                   0
eth_rx FIFO (eth_core)      eth_rx_clk to eth     1                   1
derandomizer (readout)      engine to eth         0                   1
==========================  ====================  ==================  =================

The crossings marked hard cell are made inside the I/O logic or clock cells,
whose internal timing the vendor guarantees once the start-up sequence of
section 3.1 has run. The flow gives nextpnr no maximum-delay constraint, so
the bounds are checked on the routed result and do not steer the placer.

5 Floorplan and Fan-Out
=======================

Every signal that reaches many units leaves its source through a register of
each unit. The decoder's crossing count and phase reach every engine through
one of four relays, each serving six neighbouring engines, and then a register
of the engine's own, so each of the two routes has a whole engine cycle. The
engine forms the current count from the held one, one count and its own
phase, which equals the decoder's count in every cycle except the three after
the count is loaded at its start. Inside the engine the bin ring and the store
ageing each take their own register of the count or the phase, so no copy has
to serve loads at both ends of an engine that the placer has spread between
block RAM rows. The
engine reset and the resync clear reach every engine through one fanout
instance per engine (section 3), which repeats the last stage of the reset synchronizer
and holds its own clear register, fed from one of four copies of the
decoder's next-cycle clear, each serving six engines. The release stage, the
vote and the transmitter keep their own copies of the count, the phase and
the clear, the vote one phase register for its input registers, one for its
first stage and one for the rest. Every copy is a kept instance, because
synthesis merges equal flip-flops inside a module. The release decodes the group ports of a frame
when it arrives and puts every hit into its FIFO a cycle after the frame has
been read, so the head choice starts from registers. The choice is itself a
register, formed a cycle ahead from the present queue with the clear and the
count start applied last, so the head leaves the ring in two LUT levels. Each pop leaves through
one transport register per link, with a load flag per group port, and then a
port register per group, which the placer can put beside its engine, so the route across the device has a cycle
of its own (Design Specification, sections 7.1 and 7.2). The earlier release
of frames t to t + 3 takes that cycle back, so none of these copies adds a
stage to the latency budget. Each link receiver drives its wire rates, spy
and engine-side synchronizer from a run register of its own, so those far
loads do not pull the receive-clock state logic away from the lanes.

The flow places the design with nextpnr's static placer. The five block
RAMs of every engine have fixed sites, side by side in the middle of the
engine's span of a block RAM row, with the engines in four bands of six on
the rows 22, 46, 70 and 82 in group order as a snake, so that neighbouring
groups sit side by side (flow/floorplan_brams.py, a pre-place script). Every
other cell, the rest of the block RAMs included, is placed freely, and the
engine's logic gathers around its tables. Without the sites the placer spread
the tables of one engine over up to 100 columns of a row, and the route from
a table to its lane was the worst path of a grade-7 run.

Regions for whole units were tried and are not used. With the engines in
regions of the same bands and the vote in the middle of the device
(flow/floorplan.py), the static placer did not finish its strict
legalisation within 35 minutes on either grade, with 20 % of the LUT cells
still overlapping, and the heap placer did not finish its analytical
placement. Regions for each link's receive-clock flip-flops and lane LUTs
beside its pins (flow/floorplan_links.py) did not legalise either (10 % of
the LUT cells overlapping after 15 minutes at 81 % fill).
