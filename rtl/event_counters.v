// ============================================================================
// event_counters.v  Saturating event counters in block RAM
// ============================================================================

module event_counters #(
    parameter integer SINGLE = 164,
    parameter integer AMOUNT = 5
) (
    input  wire              clk,
    input  wire              rst,

    input  wire [SINGLE-1:0] events,
    input  wire [AMOUNT-1:0] amount,
    input  wire              amount_strobe,

    input  wire              read,
    input  wire [7:0]        read_index,
    output reg               read_done,
    output reg  [31:0]       read_value
);

    // Counter SINGLE adds amount on each strobe, every other counter adds
    // one for each cycle its event is high.
    localparam integer COUNTERS = SINGLE + 1;
    localparam integer LAST     = COUNTERS - 1;

    // ------------------------------------------------------------------------
    // Pre-counter bound
    // ------------------------------------------------------------------------
    // The sweep folds pre-counter i into its RAM word exactly once every
    // COUNTERS cycles and is never held, because a read waits for the sweep
    // instead of interrupting it. At the fold the pre-counter restarts from
    // the event of that same cycle, so it holds at most the events of
    // COUNTERS consecutive cycles: COUNTERS (165) for a one-bit event, which
    // fits 8 bits, and COUNTERS x (2^AMOUNT - 1) = 5,115 for the amount
    // even at one strobe per cycle, which fits 13 bits.
    localparam integer SINGLE_BITS = $clog2(COUNTERS + 1);
    localparam integer AMOUNT_BITS = $clog2(COUNTERS * ((1 << AMOUNT) - 1) + 1);

    // ------------------------------------------------------------------------
    // Pre-counters
    // ------------------------------------------------------------------------
    // The sweep index is kept twice, as a count for the RAM address and as a
    // one-hot ring for the pre-counter restarts, which saves a decoder.
    reg  [7:0]             sweep;
    reg  [COUNTERS-1:0]    turn;
    reg  [SINGLE_BITS-1:0] single_count [0:SINGLE-1];
    reg  [AMOUNT_BITS-1:0] amount_count;
    reg  [AMOUNT_BITS-1:0] taken;

    genvar i;
    generate
        for (i = 0; i < SINGLE; i = i + 1) begin : g_single
            always @(posedge clk or posedge rst)
                if (rst)
                    single_count[i] <= {SINGLE_BITS{1'b0}};
                else if (turn[i])
                    single_count[i] <= {{(SINGLE_BITS-1){1'b0}}, events[i]};
                else
                    single_count[i] <= single_count[i] + {{(SINGLE_BITS-1){1'b0}}, events[i]};
        end
    endgenerate

    wire [AMOUNT_BITS-1:0] amount_now = amount_strobe
                                      ? {{(AMOUNT_BITS-AMOUNT){1'b0}}, amount}
                                      : {AMOUNT_BITS{1'b0}};

    always @(posedge clk or posedge rst)
        if (rst)
            amount_count <= {AMOUNT_BITS{1'b0}};
        else if (turn[LAST])
            amount_count <= amount_now;
        else
            amount_count <= amount_count + amount_now;

    // ------------------------------------------------------------------------
    // Sweep, stage 1: RAM read and pre-counter taken
    // ------------------------------------------------------------------------
    reg  [31:0] counts [0:COUNTERS-1];
    reg  [31:0] stored;
    reg  [7:0]  fold_index;
    reg         fold_valid;
    reg         cleared;

    always @(posedge clk)
        stored <= counts[sweep];

    always @(posedge clk or posedge rst)
        if (rst) begin
            sweep      <= 8'd0;
            turn       <= {{(COUNTERS-1){1'b0}}, 1'b1};
            taken      <= {AMOUNT_BITS{1'b0}};
            fold_index <= 8'd0;
            fold_valid <= 1'b0;
        end else begin
            sweep      <= sweep == LAST[7:0] ? 8'd0 : sweep + 8'd1;
            turn       <= {turn[COUNTERS-2:0], turn[LAST]};
            taken      <= turn[LAST] ? amount_count
                        : {{(AMOUNT_BITS-SINGLE_BITS){1'b0}}, single_count[sweep]};
            fold_index <= sweep;
            fold_valid <= 1'b1;
        end

    // ------------------------------------------------------------------------
    // Sweep, stage 2: add, saturate, write back or read out
    // ------------------------------------------------------------------------
    // The RAM holds no reset value, so the first sweep after reset takes
    // every word as zero.
    reg         pending;
    reg  [7:0]  pending_index;
    wire [31:0] base = cleared ? stored : 32'd0;
    wire [32:0] sum  = {1'b0, base} + {{(33-AMOUNT_BITS){1'b0}}, taken};
    wire [31:0] next = sum[32] ? 32'hFFFFFFFF : sum[31:0];
    wire        hit  = pending && fold_valid && fold_index == pending_index;

    always @(posedge clk)
        if (fold_valid)
            counts[fold_index] <= hit ? 32'd0 : next;

    always @(posedge clk or posedge rst)
        if (rst) begin
            cleared       <= 1'b0;
            pending       <= 1'b0;
            pending_index <= 8'd0;
            read_done     <= 1'b0;
            read_value    <= 32'd0;
        end else begin
            read_done <= 1'b0;
            if (fold_valid && fold_index == LAST[7:0])
                cleared <= 1'b1;
            if (read) begin
                pending       <= 1'b1;
                pending_index <= read_index;
            end else if (hit) begin
                pending    <= 1'b0;
                read_done  <= 1'b1;
                read_value <= next;
            end
        end

endmodule
