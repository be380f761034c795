// ============================================================================
// block_ram.v  Block RAM with its output register in use
// ============================================================================

// Inferred block RAM leaves the output register of the DP16KD unused, and the
// array output then takes 4.3 ns (grade 8) to 5.1 ns (grade 7) after the
// clock, most of an eth cycle. This wrapper instantiates the cells with
// REGMODE OUTREG, which brings it to 0.8 ns at the cost of a second cycle of
// read latency: rd_data holds the word at rd_address two rd_clk edges
// earlier.
//
// Port widths are 36 (512 words), 18 (1,024) or 9 (2,048). In the 36-bit mode
// the upper half of the read data leaves on the A side pins, which nextpnr
// times from CLKA, so a memory with two clocks uses 18-bit blocks.

module block_ram #(
    parameter integer WIDTH      = 32,
    parameter integer ADDR_BITS  = 9,
    parameter integer TWO_CLOCKS = 0
) (
    input  wire                 wr_clk,
    input  wire                 wr_en,
    input  wire [ADDR_BITS-1:0] wr_address,
    input  wire [WIDTH-1:0]     wr_data,

    input  wire                 rd_clk,
    input  wire [ADDR_BITS-1:0] rd_address,
    output wire [WIDTH-1:0]     rd_data
);

    localparam integer PORT   = ADDR_BITS <= 9 && TWO_CLOCKS == 0 ? 36 : ADDR_BITS <= 10 ? 18 : 9;
    localparam integer LOW    = PORT == 36 ? 5 : PORT == 18 ? 4 : 3;
    localparam integer BLOCKS = (WIDTH + PORT - 1) / PORT;

    // Word address above the byte enables, which are the write enable
    wire [13:0] write_word = {{(14 - ADDR_BITS){1'b0}}, wr_address} << LOW;
    wire [13:0] read_pins  = {{(14 - ADDR_BITS){1'b0}}, rd_address} << LOW;
    wire [13:0] write_pins = write_word | (PORT == 36 ? {10'd0, {4{wr_en}}}
                                         : PORT == 18 ? {12'd0, {2{wr_en}}} : 14'd0);

    // Outputs of the cells beyond the word width are left unread
    /* verilator lint_off UNUSEDSIGNAL */
    wire [BLOCKS*PORT-1:0] data_in;
    wire [BLOCKS*PORT-1:0] data_out;

    assign data_in[WIDTH-1:0] = wr_data;
    assign rd_data            = data_out[WIDTH-1:0];

    genvar b;
    generate
        if (BLOCKS * PORT > WIDTH) begin : g_pad
            assign data_in[BLOCKS*PORT-1:WIDTH] = {(BLOCKS * PORT - WIDTH){1'b0}};
        end

        for (b = 0; b < BLOCKS; b = b + 1) begin : g_block
            wire [17:0] data_low;
            wire [17:0] data_high;
            wire [17:0] q_low;
            wire [17:0] q_high;
            /* verilator lint_on UNUSEDSIGNAL */

            if (PORT == 36) begin : g_36
                assign data_low              = data_in[36*b +: 18];
                assign data_high             = data_in[36*b + 18 +: 18];
                assign data_out[36*b +: 36]  = {q_high, q_low};
            end else if (PORT == 18) begin : g_18
                assign data_low              = data_in[18*b +: 18];
                assign data_high             = 18'd0;
                assign data_out[18*b +: 18]  = q_high;
            end else begin : g_9
                assign data_low              = {9'd0, data_in[9*b +: 9]};
                assign data_high             = 18'd0;
                assign data_out[9*b +: 9]    = q_high[8:0];
            end

            DP16KD #(
                .DATA_WIDTH_A        (PORT),
                .DATA_WIDTH_B        (PORT),
                .REGMODE_A           ("OUTREG"),
                .REGMODE_B           ("OUTREG"),
                .RESETMODE           ("SYNC"),
                .ASYNC_RESET_RELEASE ("SYNC"),
                .CSDECODE_A          ("0b000"),
                .CSDECODE_B          ("0b000"),
                .WRITEMODE_A         ("NORMAL"),
                .WRITEMODE_B         ("NORMAL"),
                .GSR                 ("AUTO")
            ) ram (
                .CLKA (wr_clk), .CEA (wr_en), .WEA (wr_en), .OCEA (1'b1), .RSTA (1'b0),
                .CSA0 (1'b0),   .CSA1 (1'b0), .CSA2 (1'b0),
                .CLKB (rd_clk), .CEB (1'b1),  .WEB (1'b0),  .OCEB (1'b1), .RSTB (1'b0),
                .CSB0 (1'b0),   .CSB1 (1'b0), .CSB2 (1'b0),
                .DIA0  (data_low[0]), .DIA1  (data_low[1]), .DIA2  (data_low[2]),
                .DIA3  (data_low[3]), .DIA4  (data_low[4]), .DIA5  (data_low[5]),
                .DIA6  (data_low[6]), .DIA7  (data_low[7]), .DIA8  (data_low[8]),
                .DIA9  (data_low[9]), .DIA10 (data_low[10]), .DIA11 (data_low[11]),
                .DIA12 (data_low[12]), .DIA13 (data_low[13]), .DIA14 (data_low[14]),
                .DIA15 (data_low[15]), .DIA16 (data_low[16]), .DIA17 (data_low[17]),
                .DIB0  (data_high[0]), .DIB1  (data_high[1]), .DIB2  (data_high[2]),
                .DIB3  (data_high[3]), .DIB4  (data_high[4]), .DIB5  (data_high[5]),
                .DIB6  (data_high[6]), .DIB7  (data_high[7]), .DIB8  (data_high[8]),
                .DIB9  (data_high[9]), .DIB10 (data_high[10]), .DIB11 (data_high[11]),
                .DIB12 (data_high[12]), .DIB13 (data_high[13]), .DIB14 (data_high[14]),
                .DIB15 (data_high[15]), .DIB16 (data_high[16]), .DIB17 (data_high[17]),
                .ADA0  (write_pins[0]), .ADA1  (write_pins[1]), .ADA2  (write_pins[2]),
                .ADA3  (write_pins[3]), .ADA4  (write_pins[4]), .ADA5  (write_pins[5]),
                .ADA6  (write_pins[6]), .ADA7  (write_pins[7]), .ADA8  (write_pins[8]),
                .ADA9  (write_pins[9]), .ADA10 (write_pins[10]), .ADA11 (write_pins[11]),
                .ADA12 (write_pins[12]), .ADA13 (write_pins[13]),
                .ADB0  (read_pins[0]), .ADB1  (read_pins[1]), .ADB2  (read_pins[2]),
                .ADB3  (read_pins[3]), .ADB4  (read_pins[4]), .ADB5  (read_pins[5]),
                .ADB6  (read_pins[6]), .ADB7  (read_pins[7]), .ADB8  (read_pins[8]),
                .ADB9  (read_pins[9]), .ADB10 (read_pins[10]), .ADB11 (read_pins[11]),
                .ADB12 (read_pins[12]), .ADB13 (read_pins[13]),
                .DOA0  (q_low[0]), .DOA1  (q_low[1]), .DOA2  (q_low[2]),
                .DOA3  (q_low[3]), .DOA4  (q_low[4]), .DOA5  (q_low[5]),
                .DOA6  (q_low[6]), .DOA7  (q_low[7]), .DOA8  (q_low[8]),
                .DOA9  (q_low[9]), .DOA10 (q_low[10]), .DOA11 (q_low[11]),
                .DOA12 (q_low[12]), .DOA13 (q_low[13]), .DOA14 (q_low[14]),
                .DOA15 (q_low[15]), .DOA16 (q_low[16]), .DOA17 (q_low[17]),
                .DOB0  (q_high[0]), .DOB1  (q_high[1]), .DOB2  (q_high[2]),
                .DOB3  (q_high[3]), .DOB4  (q_high[4]), .DOB5  (q_high[5]),
                .DOB6  (q_high[6]), .DOB7  (q_high[7]), .DOB8  (q_high[8]),
                .DOB9  (q_high[9]), .DOB10 (q_high[10]), .DOB11 (q_high[11]),
                .DOB12 (q_high[12]), .DOB13 (q_high[13]), .DOB14 (q_high[14]),
                .DOB15 (q_high[15]), .DOB16 (q_high[16]), .DOB17 (q_high[17])
            );
        end
    endgenerate

endmodule
