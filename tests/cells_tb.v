// ============================================================================
// cells_tb.v  Self-checking testbench of the ECP5 cell models
// ============================================================================

`timescale 1ns / 1ps

module cells_tb;

    integer errors = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("cells: FAIL %0s at %0.3f ns", what, $realtime);
            end
        end
    endtask

    // ========================================================================
    // Bunch PLL, edge clock and divider
    // ========================================================================

    reg  reference = 1'b0;
    reg  reference_on = 1'b1;
    wire edge_raw;
    wire start;
    wire lock;
    wire feedback;

    always #12.5 if (reference_on) reference = ~reference;

    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (4),
        .FEEDBK_PATH   ("INT_OP"),
        .CLKOP_DIV     (4),
        .CLKOP_CPHASE  (3),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS2_DIV    (16),
        .CLKOS2_CPHASE (15)
    ) pll (
        .CLKI (reference), .CLKFB (feedback), .CLKINTFB (feedback),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
        .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (edge_raw), .CLKOS (), .CLKOS2 (start), .CLKOS3 (),
        .LOCK (lock), .INTLOCK (), .REFCLK ()
    );

    reg  stop = 1'b1;
    reg  divider_reset = 1'b1;
    wire eclk;
    wire sclk;

    ECLKSYNCB sync (.ECLKI (edge_raw), .STOP (stop), .ECLKO (eclk));
    CLKDIVF divider (.CLKI (eclk), .RST (divider_reset), .ALIGNWD (1'b0), .CDIVX (sclk));

    real edge_rise      = 0.0;
    real start_rise     = 0.0;
    real eclk_rise      = 0.0;
    real sclk_rise      = 0.0;
    reg  measure        = 1'b0;

    // The reference rises at 12.5 ns + k 25 ns, so in-phase outputs rise at
    // multiples of their period from 12.5 ns
    function integer picoseconds(input real time_ns);
        picoseconds = $rtoi(time_ns * 1000.0 + 0.5);
    endfunction

    always @(posedge edge_raw) begin
        if (measure) begin
            check($realtime - edge_rise == 6.25, "CLKOP period 6.25 ns");
            check((picoseconds($realtime) - 12500) % 6250 == 0, "CLKOP in phase with CLKI");
        end
        edge_rise = $realtime;
    end

    always @(posedge start) begin
        if (measure) begin
            check($realtime - start_rise == 25.0, "CLKOS2 period 25 ns");
            check((picoseconds($realtime) - 12500) % 25000 == 0, "CLKOS2 in phase with CLKI");
        end
        start_rise = $realtime;
    end

    always @(posedge eclk)
        eclk_rise = $realtime;

    always @(posedge sclk) begin
        if (measure) begin
            check($realtime - sclk_rise == 12.5, "CDIVX period 12.5 ns");
            check(eclk_rise == $realtime, "CDIVX rises with ECLK");
        end
        sclk_rise = $realtime;
    end

    // ========================================================================
    // Block RAM, 36-bit and 9-bit ports with the output register
    // ========================================================================

    reg         ram_clk = 1'b0;
    reg         ram_write = 1'b0;
    reg  [35:0] ram_data = 36'd0;
    reg  [10:0] ram_write_word = 11'd0;
    reg  [10:0] ram_read_word = 11'd0;
    wire [17:0] ram_data_low  = ram_data[17:0];
    wire [17:0] ram_data_high = ram_data[35:18];
    wire [17:0] narrow_data_low  = {9'd0, ram_data[8:0]};
    wire [17:0] narrow_data_high = 18'd0;
    // Byte enables below the word address follow the write
    wire [13:0] wide_write_pins   = {ram_write_word[8:0], 1'b0, {4{ram_write}}};
    wire [13:0] wide_read_pins    = {ram_read_word[8:0], 5'd0};
    wire [13:0] narrow_write_pins = {ram_write_word, 3'd0};
    wire [13:0] narrow_read_pins  = {ram_read_word, 3'd0};
    wire [17:0] wide_low;
    wire [17:0] wide_high;
    wire [17:0] narrow_low;
    wire [17:0] narrow_high;

    always #5 ram_clk = ~ram_clk;

    DP16KD #(.DATA_WIDTH_A (36), .DATA_WIDTH_B (36), .REGMODE_A ("OUTREG"), .REGMODE_B ("OUTREG")) wide_ram (
        .CLKA (ram_clk), .CEA (ram_write), .WEA (ram_write), .OCEA (1'b1), .RSTA (1'b0), .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .CLKB (ram_clk), .CEB (1'b1), .WEB (1'b0), .OCEB (1'b1), .RSTB (1'b0), .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .DIA0 (ram_data_low[0]), .DIA1 (ram_data_low[1]), .DIA2 (ram_data_low[2]), .DIA3 (ram_data_low[3]), .DIA4 (ram_data_low[4]), .DIA5 (ram_data_low[5]),
        .DIA6 (ram_data_low[6]), .DIA7 (ram_data_low[7]), .DIA8 (ram_data_low[8]), .DIA9 (ram_data_low[9]), .DIA10 (ram_data_low[10]), .DIA11 (ram_data_low[11]),
        .DIA12 (ram_data_low[12]), .DIA13 (ram_data_low[13]), .DIA14 (ram_data_low[14]), .DIA15 (ram_data_low[15]), .DIA16 (ram_data_low[16]), .DIA17 (ram_data_low[17]),
        .DIB0 (ram_data_high[0]), .DIB1 (ram_data_high[1]), .DIB2 (ram_data_high[2]), .DIB3 (ram_data_high[3]), .DIB4 (ram_data_high[4]), .DIB5 (ram_data_high[5]),
        .DIB6 (ram_data_high[6]), .DIB7 (ram_data_high[7]), .DIB8 (ram_data_high[8]), .DIB9 (ram_data_high[9]), .DIB10 (ram_data_high[10]), .DIB11 (ram_data_high[11]),
        .DIB12 (ram_data_high[12]), .DIB13 (ram_data_high[13]), .DIB14 (ram_data_high[14]), .DIB15 (ram_data_high[15]), .DIB16 (ram_data_high[16]), .DIB17 (ram_data_high[17]),
        .ADA0 (wide_write_pins[0]), .ADA1 (wide_write_pins[1]), .ADA2 (wide_write_pins[2]), .ADA3 (wide_write_pins[3]), .ADA4 (wide_write_pins[4]), .ADA5 (wide_write_pins[5]),
        .ADA6 (wide_write_pins[6]), .ADA7 (wide_write_pins[7]), .ADA8 (wide_write_pins[8]), .ADA9 (wide_write_pins[9]), .ADA10 (wide_write_pins[10]), .ADA11 (wide_write_pins[11]),
        .ADA12 (wide_write_pins[12]), .ADA13 (wide_write_pins[13]),
        .ADB0 (wide_read_pins[0]), .ADB1 (wide_read_pins[1]), .ADB2 (wide_read_pins[2]), .ADB3 (wide_read_pins[3]), .ADB4 (wide_read_pins[4]), .ADB5 (wide_read_pins[5]),
        .ADB6 (wide_read_pins[6]), .ADB7 (wide_read_pins[7]), .ADB8 (wide_read_pins[8]), .ADB9 (wide_read_pins[9]), .ADB10 (wide_read_pins[10]), .ADB11 (wide_read_pins[11]),
        .ADB12 (wide_read_pins[12]), .ADB13 (wide_read_pins[13]),
        .DOA0 (wide_low[0]), .DOA1 (wide_low[1]), .DOA2 (wide_low[2]), .DOA3 (wide_low[3]), .DOA4 (wide_low[4]), .DOA5 (wide_low[5]),
        .DOA6 (wide_low[6]), .DOA7 (wide_low[7]), .DOA8 (wide_low[8]), .DOA9 (wide_low[9]), .DOA10 (wide_low[10]), .DOA11 (wide_low[11]),
        .DOA12 (wide_low[12]), .DOA13 (wide_low[13]), .DOA14 (wide_low[14]), .DOA15 (wide_low[15]), .DOA16 (wide_low[16]), .DOA17 (wide_low[17]),
        .DOB0 (wide_high[0]), .DOB1 (wide_high[1]), .DOB2 (wide_high[2]), .DOB3 (wide_high[3]), .DOB4 (wide_high[4]), .DOB5 (wide_high[5]),
        .DOB6 (wide_high[6]), .DOB7 (wide_high[7]), .DOB8 (wide_high[8]), .DOB9 (wide_high[9]), .DOB10 (wide_high[10]), .DOB11 (wide_high[11]),
        .DOB12 (wide_high[12]), .DOB13 (wide_high[13]), .DOB14 (wide_high[14]), .DOB15 (wide_high[15]), .DOB16 (wide_high[16]), .DOB17 (wide_high[17])
    );

    DP16KD #(.DATA_WIDTH_A (9), .DATA_WIDTH_B (9), .REGMODE_A ("OUTREG"), .REGMODE_B ("OUTREG")) narrow_ram (
        .CLKA (ram_clk), .CEA (ram_write), .WEA (ram_write), .OCEA (1'b1), .RSTA (1'b0), .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .CLKB (ram_clk), .CEB (1'b1), .WEB (1'b0), .OCEB (1'b1), .RSTB (1'b0), .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .DIA0 (narrow_data_low[0]), .DIA1 (narrow_data_low[1]), .DIA2 (narrow_data_low[2]), .DIA3 (narrow_data_low[3]), .DIA4 (narrow_data_low[4]), .DIA5 (narrow_data_low[5]),
        .DIA6 (narrow_data_low[6]), .DIA7 (narrow_data_low[7]), .DIA8 (narrow_data_low[8]), .DIA9 (narrow_data_low[9]), .DIA10 (narrow_data_low[10]), .DIA11 (narrow_data_low[11]),
        .DIA12 (narrow_data_low[12]), .DIA13 (narrow_data_low[13]), .DIA14 (narrow_data_low[14]), .DIA15 (narrow_data_low[15]), .DIA16 (narrow_data_low[16]), .DIA17 (narrow_data_low[17]),
        .DIB0 (narrow_data_high[0]), .DIB1 (narrow_data_high[1]), .DIB2 (narrow_data_high[2]), .DIB3 (narrow_data_high[3]), .DIB4 (narrow_data_high[4]), .DIB5 (narrow_data_high[5]),
        .DIB6 (narrow_data_high[6]), .DIB7 (narrow_data_high[7]), .DIB8 (narrow_data_high[8]), .DIB9 (narrow_data_high[9]), .DIB10 (narrow_data_high[10]), .DIB11 (narrow_data_high[11]),
        .DIB12 (narrow_data_high[12]), .DIB13 (narrow_data_high[13]), .DIB14 (narrow_data_high[14]), .DIB15 (narrow_data_high[15]), .DIB16 (narrow_data_high[16]), .DIB17 (narrow_data_high[17]),
        .ADA0 (narrow_write_pins[0]), .ADA1 (narrow_write_pins[1]), .ADA2 (narrow_write_pins[2]), .ADA3 (narrow_write_pins[3]), .ADA4 (narrow_write_pins[4]), .ADA5 (narrow_write_pins[5]),
        .ADA6 (narrow_write_pins[6]), .ADA7 (narrow_write_pins[7]), .ADA8 (narrow_write_pins[8]), .ADA9 (narrow_write_pins[9]), .ADA10 (narrow_write_pins[10]), .ADA11 (narrow_write_pins[11]),
        .ADA12 (narrow_write_pins[12]), .ADA13 (narrow_write_pins[13]),
        .ADB0 (narrow_read_pins[0]), .ADB1 (narrow_read_pins[1]), .ADB2 (narrow_read_pins[2]), .ADB3 (narrow_read_pins[3]), .ADB4 (narrow_read_pins[4]), .ADB5 (narrow_read_pins[5]),
        .ADB6 (narrow_read_pins[6]), .ADB7 (narrow_read_pins[7]), .ADB8 (narrow_read_pins[8]), .ADB9 (narrow_read_pins[9]), .ADB10 (narrow_read_pins[10]), .ADB11 (narrow_read_pins[11]),
        .ADB12 (narrow_read_pins[12]), .ADB13 (narrow_read_pins[13]),
        .DOA0 (narrow_low[0]), .DOA1 (narrow_low[1]), .DOA2 (narrow_low[2]), .DOA3 (narrow_low[3]), .DOA4 (narrow_low[4]), .DOA5 (narrow_low[5]),
        .DOA6 (narrow_low[6]), .DOA7 (narrow_low[7]), .DOA8 (narrow_low[8]), .DOA9 (narrow_low[9]), .DOA10 (narrow_low[10]), .DOA11 (narrow_low[11]),
        .DOA12 (narrow_low[12]), .DOA13 (narrow_low[13]), .DOA14 (narrow_low[14]), .DOA15 (narrow_low[15]), .DOA16 (narrow_low[16]), .DOA17 (narrow_low[17]),
        .DOB0 (narrow_high[0]), .DOB1 (narrow_high[1]), .DOB2 (narrow_high[2]), .DOB3 (narrow_high[3]), .DOB4 (narrow_high[4]), .DOB5 (narrow_high[5]),
        .DOB6 (narrow_high[6]), .DOB7 (narrow_high[7]), .DOB8 (narrow_high[8]), .DOB9 (narrow_high[9]), .DOB10 (narrow_high[10]), .DOB11 (narrow_high[11]),
        .DOB12 (narrow_high[12]), .DOB13 (narrow_high[13]), .DOB14 (narrow_high[14]), .DOB15 (narrow_high[15]), .DOB16 (narrow_high[16]), .DOB17 (narrow_high[17])
    );

    function [35:0] ram_pattern(input [10:0] word);
        ram_pattern = {word[8:0], ~word[8:0], word[8:0] ^ 9'h15A, word[8:0] + 9'd77};
    endfunction

    integer     ram_index;
    reg  [35:0] ram_expected;

    initial begin
        @(negedge ram_clk);
        for (ram_index = 0; ram_index < 512; ram_index = ram_index + 7) begin
            ram_write      = 1'b1;
            ram_write_word = ram_index[10:0];
            ram_data       = ram_pattern(ram_index[10:0]);
            @(negedge ram_clk);
        end
        ram_write = 1'b0;
        ram_data  = 36'd0;

        // The word of an address leaves two rising edges later
        for (ram_index = 0; ram_index < 512; ram_index = ram_index + 7) begin
            ram_read_word = ram_index[10:0];
            ram_expected  = ram_pattern(ram_index[10:0]);
            @(negedge ram_clk);
            if (ram_index > 0)
                check({wide_high, wide_low} != ram_expected, "DP16KD word not before two edges");
            @(negedge ram_clk);
            check({wide_high, wide_low} == ram_expected, "DP16KD 36-bit word");
            check(narrow_high[8:0] == ram_expected[8:0], "DP16KD 9-bit word");
        end
    end

    // ========================================================================
    // 4:1 gearing, transmit to receive through a DELAYF
    // ========================================================================

    reg  [15:0] pattern = 16'hACE1;
    reg         gearing_reset = 1'b1;
    reg         single_one = 1'b0;
    wire [3:0]  word = single_one ? 4'b0001 : pattern[3:0];
    wire        line;
    wire        line_delayed;
    wire [3:0]  received;

    always @(posedge sclk)
        pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};

    ODDRX2F transmit (
        .SCLK (sclk), .ECLK (eclk), .RST (gearing_reset),
        .D0 (word[0]), .D1 (word[1]), .D2 (word[2]), .D3 (word[3]), .Q (line)
    );

    DELAYF #(.DEL_VALUE (60)) line_delay (
        .A (line), .LOADN (1'b1), .MOVE (1'b0), .DIRECTION (1'b0), .Z (line_delayed), .CFLAG ()
    );

    IDDRX2F receive (
        .D (line_delayed), .SCLK (sclk), .ECLK (eclk), .RST (gearing_reset), .ALIGNWD (1'b0),
        .Q0 (received[0]), .Q1 (received[1]), .Q2 (received[2]), .Q3 (received[3])
    );

    // Serial streams, the earliest bit of every word first
    reg [511:0] sent_bits = 512'd0;
    reg [511:0] received_bits = 512'd0;
    integer     words = 0;

    always @(posedge sclk) begin
        if (!gearing_reset && !single_one) begin
            sent_bits     = {sent_bits[507:0], word[0], word[1], word[2], word[3]};
            received_bits = {received_bits[507:0], received[0], received[1], received[2], received[3]};
            words = words + 1;
        end
    end

    // ========================================================================
    // 2:1 gearing
    // ========================================================================

    reg  [1:0] ddr_word = 2'b00;
    wire       ddr_line;
    wire       ddr_delayed;
    wire [1:0] ddr_received;
    reg  [255:0] ddr_sent = 256'd0;
    reg  [255:0] ddr_got  = 256'd0;

    always @(posedge sclk)
        ddr_word <= pattern[5:4];

    ODDRX1F ddr_out (.SCLK (sclk), .RST (gearing_reset), .D0 (ddr_word[0]), .D1 (ddr_word[1]), .Q (ddr_line));
    DELAYF #(.DEL_VALUE (100)) ddr_delay (
        .A (ddr_line), .LOADN (1'b1), .MOVE (1'b0), .DIRECTION (1'b0), .Z (ddr_delayed), .CFLAG ()
    );
    IDDRX1F ddr_in (.D (ddr_delayed), .SCLK (sclk), .RST (gearing_reset), .Q0 (ddr_received[0]), .Q1 (ddr_received[1]));

    always @(posedge sclk) begin
        if (!gearing_reset) begin
            ddr_sent = {ddr_sent[253:0], ddr_word[0], ddr_word[1]};
            ddr_got  = {ddr_got[253:0], ddr_received[0], ddr_received[1]};
        end
    end

    // ========================================================================
    // DELAYF steps
    // ========================================================================

    reg  probe = 1'b0;
    reg  loadn = 1'b1;
    reg  move = 1'b0;
    reg  direction = 1'b0;
    wire probe_delayed;
    wire cflag;
    real probe_time = 0.0;
    real delayed_time = 0.0;

    DELAYF #(.DEL_VALUE (10)) stepped (
        .A (probe), .LOADN (loadn), .MOVE (move), .DIRECTION (direction), .Z (probe_delayed), .CFLAG (cflag)
    );

    always @(posedge probe_delayed)
        delayed_time = $realtime;

    task pulse_probe(input real expected, input [8*64-1:0] what);
        begin
            #5 probe = 1'b1;
            probe_time = $realtime;
            #5 probe = 1'b0;
            if (delayed_time - probe_time < expected - 0.0005 ||
                delayed_time - probe_time > expected + 0.0005)
                $display("cells: delay %0.4f ns, expected %0.4f ns", delayed_time - probe_time, expected);
            check(delayed_time - probe_time > expected - 0.0005 &&
                  delayed_time - probe_time < expected + 0.0005, what);
        end
    endtask

    task step(input down);
        begin
            direction = down;
            #2 move = 1'b1;
            #2 move = 1'b0;
            #2;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    integer lag;
    integer found;
    integer index;

    initial begin
        // Lock, then start the divider with the edge clock stopped
        wait (lock);
        check($realtime < 600.0, "PLL locks within 24 reference cycles");
        @(negedge reference);
        #20 divider_reset = 1'b0;
        #20 stop = 1'b0;
        #100 gearing_reset = 1'b0;
        measure = 1'b1;
        #3000;

        // Serial order and a fixed lag through ODDRX2F, DELAYF and IDDRX2F
        found = -1;
        for (lag = 0; lag < 40; lag = lag + 1)
            if (found < 0 && received_bits[400:0] == ((sent_bits >> lag) & {401{1'b1}}))
                found = lag;
        check(found >= 0, "IDDRX2F returns the ODDRX2F bit stream");
        $display("cells: X2 loopback of %0d words, lag %0d bits", words, found);

        found = -1;
        for (lag = 0; lag < 20; lag = lag + 1)
            if (found < 0 && ddr_got[200:0] == ((ddr_sent >> lag) & {201{1'b1}}))
                found = lag;
        check(found >= 0, "IDDRX1F returns the ODDRX1F bit stream");
        $display("cells: X1 loopback lag %0d bits", found);

        // D0 leaves first: a word with only D0 set puts its one in the first
        // bit of the SCLK cycle after the one that took it
        @(negedge sclk);
        single_one = 1'b1;
        @(posedge sclk);
        @(negedge sclk);
        single_one = 1'b0;
        @(posedge sclk);
        #1.5;
        check(line == 1'b1, "ODDRX2F sends D0 first");
        for (index = 1; index < 4; index = index + 1) begin
            #3.125;
            check(line == 1'b0, "ODDRX2F sends D1 to D3 after D0");
        end

        // DELAYF steps of 25 ps, CFLAG and LOADN
        measure = 1'b0;
        pulse_probe(0.250, "DELAYF 10 taps is 250 ps");
        step(1'b0);
        step(1'b0);
        pulse_probe(0.300, "DELAYF 12 taps after two steps up");
        step(1'b1);
        pulse_probe(0.275, "DELAYF 11 taps after one step down");
        for (index = 0; index < 120; index = index + 1)
            step(1'b0);
        check(cflag, "CFLAG at 127 taps moving up");
        pulse_probe(3.175, "DELAYF saturates at 127 taps");
        #2 loadn = 1'b0;
        #2 loadn = 1'b1;
        pulse_probe(0.250, "LOADN restores 10 taps");

        // A stopped reference drops LOCK, and LOCK returns after a restart
        reference_on = 1'b0;
        #100;
        check(!lock, "LOCK drops without a reference");
        reference_on = 1'b1;
        #1000;
        check(lock, "LOCK returns with the reference");

        if (errors == 0)
            $display("cells: PASS");
        else
            $fatal(1, "cells: %0d failures", errors);
        $finish;
    end

    initial begin
        #20000;
        $fatal(1, "cells: time-out");
    end

endmodule
