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
    // Every pre-counter runs free and wraps. The sweep samples pre-counter i
    // exactly once every COUNTERS cycles, never held, because a read waits
    // for the sweep instead of interrupting it, and adds the difference to
    // the previous sample into counter i. The difference is exact while a
    // pre-counter gains less than its modulus between two samples: at most
    // COUNTERS (165) for a one-bit event, below 2^8, and COUNTERS x
    // (2^AMOUNT - 1) = 5,115 for the amount even at one strobe per cycle,
    // below 2^13.
    localparam integer SINGLE_BITS = $clog2(COUNTERS + 1);
    localparam integer AMOUNT_BITS = $clog2(COUNTERS * ((1 << AMOUNT) - 1) + 1);

    // ------------------------------------------------------------------------
    // Pre-counters
    // ------------------------------------------------------------------------
    reg  [SINGLE_BITS-1:0] single_count [0:SINGLE-1];
    reg  [AMOUNT_BITS-1:0] amount_count;

    genvar i;
    generate
        for (i = 0; i < SINGLE; i = i + 1) begin : g_single
            always @(posedge clk or posedge rst)
                if (rst)
                    single_count[i] <= {SINGLE_BITS{1'b0}};
                else if (events[i])
                    single_count[i] <= single_count[i] + 1'b1;
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            amount_count <= {AMOUNT_BITS{1'b0}};
        else if (amount_strobe)
            amount_count <= amount_count + {{(AMOUNT_BITS-AMOUNT){1'b0}}, amount};

    // ------------------------------------------------------------------------
    // Sweep, stage 1: first level of the sample multiplexer
    // ------------------------------------------------------------------------
    // The sample is taken in two registered steps, sixteen pre-counters per
    // group. A sample may be taken at any fixed delay, because only its
    // difference to the previous one counts.
    localparam integer GROUPS = (SINGLE + 15) / 16;

    reg  [7:0]             sweep;
    reg  [7:0]             pick_index;
    reg  [SINGLE_BITS-1:0] group_pick [0:GROUPS-1];
    wire [SINGLE_BITS-1:0] padded     [0:16*GROUPS-1];

    generate
        for (i = 0; i < 16 * GROUPS; i = i + 1) begin : g_pad
            if (i < SINGLE) begin : g_used
                assign padded[i] = single_count[i];
            end else begin : g_spare
                assign padded[i] = {SINGLE_BITS{1'b0}};
            end
        end
        for (i = 0; i < GROUPS; i = i + 1) begin : g_group
            always @(posedge clk)
                group_pick[i] <= padded[16 * i + sweep[3:0]];
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            sweep      <= 8'd0;
            pick_index <= 8'd0;
        end else begin
            sweep      <= sweep == LAST[7:0] ? 8'd0 : sweep + 8'd1;
            pick_index <= sweep;
        end

    // ------------------------------------------------------------------------
    // Sweep, stage 2: sample and RAM reads
    // ------------------------------------------------------------------------
    // Each counter's word holds the count, and a second RAM the last sample
    // of its pre-counter.
    reg  [AMOUNT_BITS-1:0] sample;
    reg  [31:0]            counts  [0:COUNTERS-1];
    reg  [AMOUNT_BITS-1:0] samples [0:COUNTERS-1];
    reg  [31:0]            stored;
    reg  [AMOUNT_BITS-1:0] previous;
    reg  [7:0]             fold_index;
    reg                    fold_valid;
    reg                    cleared;
    reg                    picked;

    always @(posedge clk) begin
        stored   <= counts[pick_index];
        previous <= samples[pick_index];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            picked     <= 1'b0;
            sample     <= {AMOUNT_BITS{1'b0}};
            fold_index <= 8'd0;
            fold_valid <= 1'b0;
        end else begin
            picked     <= 1'b1;
            sample     <= pick_index == LAST[7:0] ? amount_count
                        : {{(AMOUNT_BITS-SINGLE_BITS){1'b0}}, group_pick[pick_index[7:4]]};
            fold_index <= pick_index;
            fold_valid <= picked;
        end

    // ------------------------------------------------------------------------
    // Sweep, stage 3: RAM outputs registered
    // ------------------------------------------------------------------------
    reg  [31:0]            stored_q;
    reg  [AMOUNT_BITS-1:0] previous_q;
    reg  [AMOUNT_BITS-1:0] sample_q;
    reg  [7:0]             index_q;
    reg                    valid_q;

    always @(posedge clk) begin
        stored_q   <= stored;
        previous_q <= previous;
        sample_q   <= sample;
        index_q    <= fold_index;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            valid_q <= 1'b0;
        else
            valid_q <= fold_valid;

    // ------------------------------------------------------------------------
    // Sweep, stage 4: gain since the last sample
    // ------------------------------------------------------------------------
    // The RAMs hold no reset value, so the first sweep after reset takes
    // every count and every last sample as zero, as the pre-counters are.
    // Counter i is read again only a sweep after its write, so the pipeline
    // needs no forwarding.
    reg  [31:0]            base;
    reg  [AMOUNT_BITS-1:0] gain;
    reg  [7:0]             index_r;
    reg                    valid_r;
    wire [AMOUNT_BITS-1:0] last = cleared ? previous_q : {AMOUNT_BITS{1'b0}};

    always @(posedge clk) begin
        base    <= cleared ? stored_q : 32'd0;
        gain    <= index_q == LAST[7:0]
                 ? sample_q - last
                 : {{(AMOUNT_BITS-SINGLE_BITS){1'b0}},
                    sample_q[SINGLE_BITS-1:0] - last[SINGLE_BITS-1:0]};
        index_r <= index_q;
    end

    always @(posedge clk)
        if (valid_q)
            samples[index_q] <= sample_q;

    always @(posedge clk or posedge rst)
        if (rst) begin
            valid_r <= 1'b0;
            cleared <= 1'b0;
        end else begin
            valid_r <= valid_q;
            if (valid_q && index_q == LAST[7:0])
                cleared <= 1'b1;
        end

    // ------------------------------------------------------------------------
    // Sweep, stage 5: add, saturate, write back or read out
    // ------------------------------------------------------------------------
    reg         pending;
    reg  [7:0]  pending_index;
    wire [32:0] sum  = {1'b0, base} + {{(33-AMOUNT_BITS){1'b0}}, gain};
    wire [31:0] next = sum[32] ? 32'hFFFFFFFF : sum[31:0];
    wire        hit  = pending && valid_r && index_r == pending_index;

    always @(posedge clk)
        if (valid_r)
            counts[index_r] <= hit ? 32'd0 : next;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pending       <= 1'b0;
            pending_index <= 8'd0;
            read_done     <= 1'b0;
            read_value    <= 32'd0;
        end else begin
            read_done <= 1'b0;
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
