// ============================================================================
// fifo_tb.v  Asynchronous FIFO under random one-sided resets
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// One FIFO with its writer, reader and reset sources
// ============================================================================

module fifo_bench #(
    parameter        NAME             = "fifo",
    parameter        REGISTERED_WRITE = 0,
    parameter        REGISTERED_READ  = 0,
    parameter real   WR_HALF          = 6.25,
    parameter real   RD_HALF          = 6.26,
    parameter integer SEED            = 1
) (
    output reg  [31:0]  errors,
    output reg  [31:0]  pops,
    output reg  [31:0]  resets
);

    localparam WIDTH  = 24;
    localparam VALUES = 1 << 20;

    integer seed = SEED;

    function integer below(input integer limit);
        below = {$random(seed)} % limit;
    endfunction

    task fail(input [8*72-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("%0s: FAIL %0s at %0.3f ns", NAME, what, $realtime);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    // A reset request asserts the side's reset at once, and the reset is
    // released three clock cycles after the request ends, as in every domain
    // of the design.
    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    reg wr_request = 1'b1;
    reg rd_request = 1'b1;
    reg [2:0] wr_release = 3'b111;
    reg [2:0] rd_release = 3'b111;

    always #(WR_HALF) wr_clk = !wr_clk;
    always #(RD_HALF) rd_clk = !rd_clk;

    always @(posedge wr_clk or posedge wr_request)
        if (wr_request)
            wr_release <= 3'b111;
        else
            wr_release <= {wr_release[1:0], 1'b0};

    always @(posedge rd_clk or posedge rd_request)
        if (rd_request)
            rd_release <= 3'b111;
        else
            rd_release <= {rd_release[1:0], 1'b0};

    wire wr_rst = wr_release[2];
    wire rd_rst = rd_release[2];

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------
    reg              wr_en;
    reg  [WIDTH-1:0] wr_data;
    wire             wr_open;
    wire             wr_full;
    reg              rd_pop;
    wire             rd_valid;
    wire [WIDTH-1:0] rd_data;
    wire             rd_open;

    async_fifo #(
        .WIDTH            (WIDTH),
        .ADDR_BITS        (4),
        .REGISTERED_WRITE (REGISTERED_WRITE),
        .REGISTERED_READ  (REGISTERED_READ)
    ) dut (
        .wr_clk   (wr_clk),
        .wr_rst   (wr_rst),
        .wr_en    (wr_en),
        .wr_data  (wr_data),
        .wr_open  (wr_open),
        .wr_full  (wr_full),
        .rd_clk   (rd_clk),
        .rd_rst   (rd_rst),
        .rd_pop   (rd_pop),
        .rd_valid (rd_valid),
        .rd_data  (rd_data),
        .rd_open  (rd_open)
    );

    // ------------------------------------------------------------------------
    // Outputs change only on their own clock or their own reset
    // ------------------------------------------------------------------------
    realtime wr_edge = -1.0;
    realtime rd_edge = -1.0;

    always @(posedge wr_clk) wr_edge = $realtime;
    always @(posedge rd_clk) rd_edge = $realtime;

    always @(wr_open or wr_full)
        if ($realtime > 0.0 && $realtime != wr_edge && !wr_rst)
            fail("write side flag changed off its clock");

    always @(rd_open or rd_valid or rd_data)
        if ($realtime > 0.0 && $realtime != rd_edge && !rd_rst)
            fail("read side output changed off its clock");

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------
    // Values count up across resets, so every value is written at most once.
    // The write enable is reset with the write side, as in the design.
    realtime pushed_at [0:VALUES-1];
    integer  next_value = 0;
    integer  write_rate = 90;
    integer  read_rate  = 90;

    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst)
            wr_en <= 1'b0;
        else
            wr_en <= below(100) < write_rate;

    always @(posedge wr_clk) begin
        if (!wr_rst && wr_en && wr_open && !wr_full) begin
            pushed_at[next_value] = $realtime;
            next_value = next_value + 1;
        end
        wr_data <= next_value[WIDTH-1:0];
    end

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------
    // A word read in an open period of the read side must have been written
    // after the write side last closed before that period began, so no word
    // from before a reset of either side is read after it. While the read
    // side stays open, words are read in order without a gap.
    realtime write_closed = -1.0;
    realtime boundary     = -1.0;
    realtime last_reset   = 0.0;
    integer  last_value   = -1;
    reg      closed_since = 1'b1;

    always @(negedge wr_open) write_closed = $realtime;
    always @(negedge rd_open) closed_since = 1'b1;
    always @(posedge rd_open) boundary = write_closed;
    always @(posedge wr_rst or posedge rd_rst) resets = resets + 1;
    always @(wr_rst or rd_rst) last_reset = $realtime;

    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst)
            rd_pop <= 1'b0;
        else
            rd_pop <= below(100) < read_rate;

    integer value;

    always @(posedge rd_clk) begin
        if (!rd_rst && rd_valid && rd_pop) begin
            value = rd_data;
            pops  = pops + 1;
            if (value >= next_value)
                fail("read a word that was never written");
            else if (value <= last_value)
                fail("read a word again or out of order");
            else if (pushed_at[value] <= boundary)
                fail("read a word written before the last reset");
            else if (!closed_since && value != last_value + 1)
                fail("lost a word while the read side was open");
            last_value   = value;
            closed_since = 1'b0;
        end
        if ((!rd_open || !wr_open) && !rd_rst && !wr_rst && $realtime - last_reset > 200.0 * (WR_HALF + RD_HALF))
            fail("FIFO still closed long after the last reset");
    end

    // ------------------------------------------------------------------------
    // Reset and traffic sequence
    // ------------------------------------------------------------------------
    // Requests start and end at random times against both clocks. A reset
    // lasts from a fraction of a cycle to many cycles, one side or both, and
    // the rates change so that the FIFO runs empty, half full and full.
    integer choice;

    initial begin
        errors = 0;
        pops   = 0;
        resets = 0;
        #(10.0 * WR_HALF + 7.3);
        wr_request = 1'b0;
        #(3.1 * RD_HALF);
        rd_request = 1'b0;
        forever begin
            #(below(4000) * 0.25 * (WR_HALF + RD_HALF) + below(997) * 0.001);
            write_rate = below(101);
            read_rate  = below(101);
            choice     = below(3);
            if (choice != 1)
                wr_request = 1'b1;
            if (choice != 0)
                rd_request = 1'b1;
            #(below(400) * 0.05 * (WR_HALF + RD_HALF) + 0.1);
            wr_request = 1'b0;
            #(below(40) * 0.1 * RD_HALF);
            rd_request = 1'b0;
        end
    end

endmodule

// ============================================================================
// The three forms of the design, with their clock ratios
// ============================================================================

module fifo_tb;

    wire [31:0] errors [0:5];
    wire [31:0] pops   [0:5];
    wire [31:0] resets [0:5];

    // Link crossing FIFO, rx_clk to engine_clk, both 80 MHz
    fifo_bench #(.NAME("direct"), .WR_HALF(6.25), .RD_HALF(6.26), .SEED(11))
        direct (.errors(errors[0]), .pops(pops[0]), .resets(resets[0]));

    // The same with a faster write side
    fifo_bench #(.NAME("direct, fast writer"), .WR_HALF(4.0), .RD_HALF(6.25), .SEED(12))
        direct_fast (.errors(errors[1]), .pops(pops[1]), .resets(resets[1]));

    // Derandomizer, engine_clk to eth_clk
    fifo_bench #(.NAME("registered read"), .REGISTERED_READ(1), .WR_HALF(6.25), .RD_HALF(4.0), .SEED(13))
        registered_read (.errors(errors[2]), .pops(pops[2]), .resets(resets[2]));

    // eth_rx FIFO, eth_rx_clk to eth_clk, both 125 MHz
    fifo_bench #(.NAME("registered"), .REGISTERED_WRITE(1), .REGISTERED_READ(1),
                 .WR_HALF(4.0), .RD_HALF(4.01), .SEED(14))
        registered (.errors(errors[3]), .pops(pops[3]), .resets(resets[3]));

    // Clock ratios beyond those of the design, where a side that left its
    // reset could read the other side's pointer before that side has seen
    // the reset
    fifo_bench #(.NAME("slow writer"), .WR_HALF(25.0), .RD_HALF(4.0), .SEED(15))
        slow_writer (.errors(errors[4]), .pops(pops[4]), .resets(resets[4]));

    fifo_bench #(.NAME("slow reader"), .REGISTERED_READ(1), .WR_HALF(4.0), .RD_HALF(25.0), .SEED(16))
        slow_reader (.errors(errors[5]), .pops(pops[5]), .resets(resets[5]));

    integer bench;
    integer total;

    initial begin
        #2000000;
        total = 0;
        for (bench = 0; bench < 6; bench = bench + 1) begin
            $display("fifo: bench %0d, %0d words read, %0d resets, %0d failures",
                     bench, pops[bench], resets[bench], errors[bench]);
            total = total + errors[bench];
            if (pops[bench] < 10000 || resets[bench] < 100) begin
                $display("fifo: bench %0d ran too little traffic or too few resets", bench);
                total = total + 1;
            end
        end
        if (total == 0)
            $display("fifo: PASS");
        else
            $fatal(1, "fifo: %0d failures", total);
        $finish;
    end

endmodule
