.. ============================================================================
.. interface.rst  Ports, registers and observable behaviour
.. ============================================================================

=============================================================
Drift-Tube Bunch-Crossing Identifier: Interface Specification
=============================================================

1 Ports
=======

The top level is dtbx_top. Differential ports are named by their positive leg,
and the complement ball is the pair's other pin. Every bank in use runs at
2.5 V. The ports are listed in the following table, and the generated pinout
(Pin and Bank Plan) gives the ball, pair and bank function of each.

================  =====  =========  ====  ===========  ==========================
Port              Dir    Standard   Bank  Clock        Function
================  =====  =========  ====  ===========  ==========================
bunch_clk         in     LVDS       2     (is clock)   40 MHz bunch clock, PLL input
ttc               in     LVDS       2     engine       timing stream, 160 Mb/s
link0_clk         in     LVDS       7     (is clock)   forwarded clock, 160 MHz DDR
link0_data[3:0]   in     LVDS       7     rx_edge_0    lanes, 320 Mb/s each
link1_clk         in     LVDS       6     (is clock)   forwarded clock
link1_data[3:0]   in     LVDS       6     rx_edge_1    lanes
link2_clk         in     LVDS       3     (is clock)   forwarded clock
link2_data[3:0]   in     LVDS       3     rx_edge_2    lanes
prim_clk          out    LVDS       3     tx_edge      forwarded clock, 160 MHz DDR
prim_data[3:0]    out    LVDS       3     tx_edge      primitive lanes, 320 Mb/s
eth_rxc           in     LVCMOS25   3     (is clock)   RGMII receive clock, LRC PLL
eth_rx_ctl        in     LVCMOS25   4     eth_rx       RGMII, DDR
eth_rxd[3:0]      in     LVCMOS25   4     eth_rx       RGMII, DDR
eth_txc           out    LVCMOS25   4     eth          RGMII transmit clock
eth_tx_ctl        out    LVCMOS25   4     eth          RGMII, DDR
eth_txd[3:0]      out    LVCMOS25   4     eth          RGMII, DDR
eth_ref_clk       in     LVCMOS25   4     (is clock)   125 MHz PHY reference
eth_mdc           out    LVCMOS25   4     eth          management clock
eth_mdio          inout  LVCMOS25   4     eth          management data
================  =====  =========  ====  ===========  ==========================

The primitive link sits in bank 3 with link 2, and not in bank 2 with the bunch
clock as first planned. nextpnr gives the first edge clock of every bank ECLK0
and ignores placement constraints on ECLKSYNCB and CLKDIVF, so the transmit
edge clock in bank 2 and link 2's edge clock in bank 3 would both need the
right side's CLKDIVF 0. With both in bank 3 they take ECLK0 and ECLK1 and
their own dividers. The link ports carry the lane code of the Design
Specification (section 3). The
primitive link carries the same code with the primitive word as payload, and the
frame with crossing n's primitive leaves in bunch period n + 40.

2 Register Access and Readout Frames
====================================

2.1 Frames
----------

Register requests, replies and readout events are Ethernet II frames with
EtherType 0x88B5 on the 1000 Mb/s RGMII link. The board's MAC address is
02:44:54:42:58:00. A received frame is taken when it starts with a preamble of
one to seven 0x55 bytes and the delimiter 0xD5, carries no receive error, ends
with a correct CRC-32, is addressed to the board or to the broadcast address,
has the EtherType 0x88B5 and is a well-formed request. Any other frame is
discarded and counted (ETH_COUNT). Transmitted frames have seven preamble bytes,
the delimiter, at least 60 bytes before the CRC (zero padding) and a gap of at
least 12 bytes.

The payload is a sequence of 32-bit words, most significant byte first. Word 0
is {kind[7:0], 8'h00, sequence[15:0]}, and the kinds are listed in the
following table.

======  =========  ===========================================================
Kind    Frame      Words after word 0
======  =========  ===========================================================
1       request    {count[7:0], 24'h0}, then count operations of two words,
                   {write, 15'h0, address[15:0]} and data[31:0]
2       reply      {count[7:0], 24'h0}, then count operations of two words,
                   {write, status[1:0], 13'h0, address[15:0]} and data[31:0]
3       event      the event words of the Design Specification (section 12.2)
======  =========  ===========================================================

A request holds 1 to 32 operations, and a request with another count, fewer
words than its count needs, or another kind is discarded. Trailing bytes after
the last operation are ignored, so padding is allowed. The reply carries the
request's sequence number and its operations in order, with the read data of a
read and the written data of a write, and leaves for the source address of the
request. Event frames number their own sequence from 0 after an eth reset, one
event per frame, and leave for the source address of the last request taken,
or for the broadcast address before any. A waiting reply goes ahead of a
waiting event. A request that arrives while the previous one is still being
executed waits in the eth_rx FIFO, and one that finds it full is discarded and
counted.

2.2 Register Bus and Handshake
------------------------------

The bridge executes the operations of a request one at a time on a 32-bit
register bus in the eth domain. Registers in the engine and rx domains are
reached through a request and acknowledge handshake per domain that carries a
4-bit tag, with its address and data held stable while the request is up. The
target domain takes a request only after it has seen the request line low
since its own reset, takes each tag once, and answers with the tag, the read
data and a status. A request that has no acknowledge within 1,024 eth cycles
returns status timeout, and it is withdrawn and held low for 16 eth cycles
before the next one is issued. An acknowledge whose tag does not match the
outstanding request is discarded, so a late answer is never taken for the next
request.

The status codes are listed in the following table.

======  =========  ==========================================================
Code    Name       Meaning
======  =========  ==========================================================
0       ok         done
1       timeout    no acknowledge within 1,024 eth cycles
2       address    no register at this address
======  =========  ==========================================================

A request to a domain without its clock or in reset returns timeout and is
never applied, then or later, because the target takes no request that it has
not seen raised after its own reset. A target whose clock stops or whose reset
asserts in the few cycles between taking a request and its acknowledge
reaching the eth domain can have applied a write that returns timeout. A read
that clears a counter is applied under the same rule.

2.3 Management Interface
------------------------

The MDIO master drives eth_mdc at 2.5 MHz (eth clock divided by 50) with
IEEE 802.3 clause 22 frames: 32 preamble ones, start 01, the operation (01
write, 10 read), the PHY and register addresses, the turnaround and 16 data
bits. eth_mdio is driven on the falling edge of eth_mdc and sampled on the
rising edge. A write to MDIO_COMMAND starts a transaction, and MDIO_STATUS
shows it busy until it ends, with the read data.

2.4 Ethernet Unit Rules
-----------------------

A received frame is the sequence of bytes from the rise to the fall of RX_DV.
A receive error signalled with RX_DV low (carrier extension or false carrier)
is not a frame. Every frame is counted once at its end, as taken, discarded or
lost. The receiver sets no minimum frame length. The count is checked against
the bytes before the FCS, so padding after the last operation counts towards
the words that the count needs. Reserved bits of a request are ignored.

Requests wait for execution in the eth_rx FIFO, which holds 514 entries, 512
in block RAM and two at its output. A request of n operations takes 2n + 4
entries: its source address and sequence, its count, its 2n operation words
and an end mark that carries the frame's verdict. The entries are written as
the frame arrives, and the bridge drops a request whose end mark is bad. A
request whose entries do not all fit is lost. Its end mark, which is then
bad, is written as soon as the FIFO has room, and every request that arrives
before that is lost too. Waiting requests are read in order, each after the
reply of the previous one has left.

The bridge starts a request when it reads its good end mark. From then on it
is the last request taken for the event destination of section 2.1, and the
next event frame to start goes to its source address. The bridge has no
timeout of its own and relies on bus_done arriving within 1,088 eth cycles of
bus_request (section 2.2). It holds bus_write, bus_address and bus_wdata from
bus_request until the next bus_request.

An event frame starts only after the event's last word has been taken, so it
never waits for the readout in the middle of a frame. The transmitter holds
two events of up to 256 words each, and event_ready is low while both wait.
Words after the 256th of one event are dropped. The readout never produces
them, because its largest event has 147 words.

The outcome where two requests meet in the Ethernet unit is given in the
following table.

=======================================================  ======================================================
Meeting                                                  Outcome
=======================================================  ======================================================
Reply and event both waiting when a frame can start      the reply is sent first
Reply ready while an event frame is sent                 the reply follows that frame after the gap
Request arriving while one is executed                   it waits in the eth_rx FIFO
Request arriving at a full eth_rx FIFO                   lost and counted, as is every request until the end
                                                         mark of the first lost one is written
MDIO_COMMAND write while a transaction runs              the command is ignored
Event offered while both event buffers are full          event_ready stays low until one event frame has left
=======================================================  ======================================================

What a reset of the eth or eth_rx domain alone does in the Ethernet unit is
given in the following table. It adds to the Design Specification (section
14.1).

======  =========================================================================
Reset   Effect in the Ethernet unit
======  =========================================================================
eth     The request being executed gets no reply, and waiting requests and
        buffered events are dropped. A frame being transmitted is cut. The event
        sequence restarts at 0, and events go to the broadcast address until a
        request is taken. A request being received is discarded if the eth_rx
        FIFO is closed at any time between its count field and its end.
eth_rx  The frame being received is cut, and its remainder after the reset is
        counted as one discarded frame. Waiting requests are dropped without a
        reply, although they were counted as taken. The request being executed
        is answered.
======  =========================================================================

A frame whose first byte reaches the pins in the first eth_rx cycle after
either reset ends is received and answered normally. The outcome of a frame
is counted about eight eth cycles after the frame ends, and only while the
eth_rx FIFO is open. The FIFO closes at the assertion of an eth reset and two
to three eth cycles after the assertion of an eth_rx reset, and it opens nine
to eleven eth cycles after both have ended.

eth_mdc is low between management transactions, and a transaction takes 64
periods of eth_mdc (25.6 us). MDIO_STATUS keeps the data of the last read.

3 Register Map
==============

Addresses are byte addresses of 32-bit registers. The map is listed in the
following table. A read of a write-only register returns zero, and a write to
a read-only register is ignored with status ok.

=========  =====================  ======  ======  ===========  ===================================
Address    Name                   Access  Domain  Reset        Fields
=========  =====================  ======  ======  ===========  ===================================
0x0000     ID                     RO      eth     0x44544258   identifier
0x0004     VERSION                RO      eth     0x00020000   major[31:16], minor[15:0]
0x0008     SOFT_RESET             WO      eth     0            engine[0], rx0[1], rx1[2], rx2[3],
                                                               eth_rx[4]; self-clearing
0x000C     STATUS                 RO      eth     n/a          sync_ok[0], link_up[3:1],
                                                               pll_lock[5:4], timing_locked[6]
0x0010     ACCEPT_LATENCY         RW      engine  500          crossings, 11:0
0x0014     WINDOW                 RW      engine  16           readout window W, 5:0, used as 1..32
                                                               (0 as 1, above 32 as 32)
0x0018     RATE_GATE              RW      eth     1            orbits per rate gate, 15:0 (0 as 1)
0x001C     SPY_CONTROL            RW      eth     0            source[1:0] (0..2 link, 3 primitive),
                                                               arm[2], self-clearing
0x0020     SPY_START              RW      eth     0            orbit[19:0] in 31:12, crossing[11:0]
0x0024     SPY_STATUS             RO      eth     0            armed[0], capturing[1], done[2]
0x0028     ECC_INJECT             WO      engine  0            single[0], double[1]; self-clearing
0x0030     MDIO_COMMAND           WO      eth     0            data[15:0], register[20:16],
                                                               phy[25:21], read[26]
0x0034     MDIO_STATUS            RO      eth     0            data[15:0], busy[16]
0x0040     ETH_COUNT_m            RO      eth     0            m = frames taken, frames discarded,
                                                               requests lost at a full FIFO,
                                                               replies sent, events sent;
                                                               0x0040 + 4m
0x0100     WIRE_ENABLE_0_LO       RW      engine  0xFFFFFFFF   link 0 channels 31..0
0x0104     WIRE_ENABLE_0_HI       RW      engine  0xFFFFFFFF   link 0 channels 63..32
0x0108     WIRE_ENABLE_1_LO       RW      engine  0xFFFFFFFF   link 1 channels 31..0
0x010C     WIRE_ENABLE_1_HI       RW      engine  0xFFFFFFFF   link 1 channels 63..32
0x0110     WIRE_ENABLE_2_LO       RW      engine  0xFFFFFFFF   link 2 channels 31..0
0x0114     WIRE_ENABLE_2_HI       RW      engine  0xFFFFFFFF   link 2 channels 63..32
0x0200     LINK_COUNT_k_m         RO      engine  0            k = link, m = bad, missing, stale,
                                                               late, relock; 0x0200 + 0x20k + 4m
0x1000     ENGINE_COUNT_g_m       RO      engine  0            m = overflow, cut, displaced,
                                                               out_of_window, ghost, late;
                                                               0x1000 + 0x20g + 4m
0x2000     VOTE_COUNT_m           RO      engine  0            m = primitives, duplicates dropped
0x2100     READOUT_COUNT_m        RO      engine  0            m = events built, ECC corrected,
                                                               ECC uncorrected, derandomizer
                                                               overflows; 0x2100 + 4m
0x4000     WIRE_RATE_k_ch         RO      rx_k    0            0x4000 + 0x100k + 4ch
0x8000     SPY_DATA_i             RO      eth     0            1,024 captured frames,
                                                               0x8000 + 4i
=========  =====================  ======  ======  ===========  ===================================

Counters are 32 bits wide, saturate at 2^32 - 1 and clear when read, except
the wire rates, which hold the counts of the last closed gate. Any address not
in the table returns status address. The reset values are complete working
settings, so the design runs without any register access. The timing_locked bit
of STATUS is set from the alignment on the second orbit word until the decoder
searches again.

ECC_INJECT makes the next latency-buffer write of link 0 store its code word
with bit 0 inverted (single) or bits 0 and 1 inverted (double). The spy arms
on a write with arm set, captures 1,024 consecutive frames of its source from
the frame whose orbit and crossing equal SPY_START, and then holds them (done)
until it is armed again. A link frame is captured as its four lane bytes after
alignment and deskew, lane 3 in bits 31:24, before descrambling. A primitive
frame is captured as {valid, orbit, 6'h0, word[23:0]} of the output frame,
word[23:0] being the primitive word before scrambling. The orbit of a link is
the number of its orbit frames since its count started, and that of the
primitive stream the orbit count of the timing decoder, 0 from the count start.

4 Observable Behaviour
======================

4.1 Primitive Link
------------------

A frame leaves every bunch period, also during an engine reset, and prim_clk
never stops after start-up. Before the orbit word that starts the count
(Design Specification, section 4) and for 40 bunch periods after it, frames
carry no primitive and the sync flag. A crossing
without a primitive leaves a frame with the valid flag clear and the flags and
crossing bits set. The latency is exactly 40 crossings at every occupancy.

4.2 Requests That Meet
----------------------

Where two requests can meet on one address or resource, the outcome is given
in the following table.

=======================================================  ======================================================
Meeting                                                  Outcome
=======================================================  ======================================================
Two links' hits for one store in one cycle               both are taken, the lower link first
A hit for a full hit queue                               discarded and counted, the store is not written
WIRE_ENABLE write while hits are released                takes effect for the frames read after the write,
                                                         the hits of earlier frames keep the old value
ACCEPT_LATENCY or WINDOW write while an event is built   takes effect at the next accept
Counter read while the counter increments                the read returns the value before the increment and
                                                         the increment is kept in the next value
Rate counter read during a gate                          the counters are frozen at the gate end and read
                                                         while frozen, the next gate runs meanwhile
Accept during resynchronization                          the event is built normally, and its primitive words
                                                         carry the sync flag
Accept within W crossings of the previous one            both events are built, overlapping hits go into both
Resync word while a resync is pending                    one clear at the next orbit start
Register request to a domain in reset                    timeout reply, nothing applied then or later
Register request raised before the first edge of the     timeout reply and nothing applied, because the target
target's clock after the end of its reset                has not seen the request line low, and the next
                                                         request is taken
Acknowledge after its request has timed out, while the   discarded by its tag, and the outstanding request
next request to that domain is outstanding               waits for its own (the timed-out write may have been
                                                         applied)
Acknowledge after 15 further requests to the same        can be taken for the request that reuses its tag
domain have timed out                                    (tags run 1 to 15, 0 is never issued)
Counter read of an engine-domain counter                 waits for the counter's turn in the sweep, at most
                                                         one sweep of 165 engine cycles, and events after the
                                                         value was taken stay in the next value
RATE_GATE write during a gate                            each link takes the new length at the start of its
                                                         next gate
SPY_CONTROL arm while the spy is armed or capturing      the spy restarts, waits for SPY_START and writes
                                                         the buffer again from its first frame
SPY_CONTROL source written without arm                   SPY_STATUS and SPY_DATA keep showing the source
                                                         armed last
SPY_DATA read while the spy is not done                  returns zero
Reset of the spied source's domain                       the capture is lost, SPY_STATUS reads zero until the
                                                         spy is armed again
MDIO_COMMAND write while MDIO_STATUS shows busy          ignored with status ok
SOFT_RESET write while a soft reset is held              the new bits replace the old ones and the 16-cycle
                                                         hold starts again
SOFT_RESET of the engine domain during an event          the event is not sent, the event FIFO is reset on
                                                         both sides
Orbit marker at a place other than expected              counted, three in one orbit restart the alignment
                                                         while the count runs on
=======================================================  ======================================================

4.3 Reset of Each Domain
------------------------

What a reset of each domain alone shows at the ports and registers is given in
the Design Specification (section 14.1). The first transfer after a reset ends
is taken normally: the first frame after an rx reset starts the search, the
first hit after an engine reset is processed from the orbit word that starts
the count (Design Specification, section 4), and
the first register request after an eth reset is answered.
