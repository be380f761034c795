// ============================================================================
// regs_engine.v  Engine-domain registers and event counters
// ============================================================================

module regs_engine (
    input  wire         clk,
    input  wire         rst,

    input  wire         engine_req,
    input  wire [3:0]   engine_tag,
    input  wire         engine_write,
    input  wire [15:0]  engine_address,
    input  wire [31:0]  engine_wdata,
    output wire         engine_ack_toggle,
    output wire [3:0]   engine_ack_tag,
    output wire [31:0]  engine_rdata,
    output wire [1:0]   engine_ack_status,

    output reg  [11:0]  accept_latency,
    output reg  [5:0]   window,
    output reg  [191:0] wire_enable,
    output reg          inject_single,
    output reg          inject_double,

    input  wire [14:0]  link_events,
    input  wire [143:0] engine_events,
    input  wire         vote_primitive,
    input  wire [4:0]   vote_duplicates,
    input  wire         vote_strobe,
    input  wire [3:0]   readout_events
);

    localparam [1:0] STATUS_OK      = 2'd0;
    localparam [1:0] STATUS_ADDRESS = 2'd2;

    // ========================================================================
    // Handshake target
    // ========================================================================

    wire        access;
    wire        access_write;
    wire [15:0] access_address;
    wire [31:0] access_wdata;
    reg         access_done;
    reg  [31:0] access_rdata;
    reg  [1:0]  access_status;

    reg_link_target target (
        .clk            (clk),
        .rst            (rst),
        .req            (engine_req),
        .tag            (engine_tag),
        .write          (engine_write),
        .address        (engine_address),
        .wdata          (engine_wdata),
        .ack_toggle     (engine_ack_toggle),
        .ack_tag        (engine_ack_tag),
        .rdata          (engine_rdata),
        .ack_status     (engine_ack_status),
        .access         (access),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata),
        .access_status  (access_status)
    );

    // ========================================================================
    // Event counters
    // ========================================================================

    // Index: link 5k+m (0..14), engine 15+6g+m (15..158), primitives 159,
    // readout 160+m (160..163), duplicates 164
    wire        counter_done;
    wire [31:0] counter_value;
    reg         counter_read;
    reg  [7:0]  counter_index;

    event_counters #(
        .SINGLE (164),
        .AMOUNT (5)
    ) counters (
        .clk           (clk),
        .rst           (rst),
        .events        ({readout_events, vote_primitive, engine_events, link_events}),
        .amount        (vote_duplicates),
        .amount_strobe (vote_strobe),
        .read          (counter_read),
        .read_index    (counter_index),
        .read_done     (counter_done),
        .read_value    (counter_value)
    );

    // ========================================================================
    // Address decode
    // ========================================================================

    wire [15:0] a        = access_address;
    wire        aligned  = a[1:0] == 2'b00;
    wire [2:0]  slot     = a[4:2];
    wire [4:0]  block    = a[9:5];

    wire        is_latency = a == 16'h0010;
    wire        is_window  = a == 16'h0014;
    wire        is_inject  = a == 16'h0028;
    wire        is_enable  = aligned && a[15:5] == 11'h008 && slot <= 3'd5;
    wire        is_link    = aligned && a[15:7] == 9'h004 && a[6:5] != 2'd3 && slot <= 3'd4;
    wire        is_engine  = aligned && a[15:10] == 6'h04 && block <= 5'd23 && slot <= 3'd5;
    wire        is_vote    = a == 16'h2000 || a == 16'h2004;
    wire        is_readout = aligned && a[15:4] == 12'h210;
    wire        is_counter = is_link || is_engine || is_vote || is_readout;

    // link 5k + m, engine 15 + 6g + m
    wire [7:0]  link_index   = {3'd0, a[6:5], 2'd0} + {6'd0, a[6:5]} + {5'd0, slot};
    wire [7:0]  engine_index = 8'd15 + {block, 2'd0} + {2'd0, block, 1'b0} + {5'd0, slot};
    wire [7:0]  index        = is_link    ? link_index
                             : is_engine  ? engine_index
                             : is_readout ? 8'd160 + {6'd0, a[3:2]}
                             : a[2]       ? 8'd164 : 8'd159;

    // The decode is registered and the access acts a cycle later, which the
    // address allows because it holds until the response. The enables of the
    // 192 mask flip-flops then start from a register.
    reg        access_q;
    reg        latency_q, window_q, inject_q, enable_q, counter_q;
    reg  [5:0] enable_slot_q;
    reg  [7:0] index_q;
    integer    w;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            access_q      <= 1'b0;
            latency_q     <= 1'b0;
            window_q      <= 1'b0;
            inject_q      <= 1'b0;
            enable_q      <= 1'b0;
            counter_q     <= 1'b0;
            enable_slot_q <= 6'd0;
            index_q       <= 8'd0;
        end else begin
            access_q  <= access;
            latency_q <= is_latency;
            window_q  <= is_window;
            inject_q  <= is_inject;
            enable_q  <= is_enable;
            counter_q <= is_counter;
            index_q   <= index;
            for (w = 0; w < 6; w = w + 1)
                enable_slot_q[w] <= is_enable && slot == w[2:0];
        end
    end

    // ========================================================================
    // Registers
    // ========================================================================

    reg [31:0] enable_word;

    always @(*) begin
        enable_word = 32'd0;
        for (w = 0; w < 6; w = w + 1)
            if (slot == w[2:0])
                enable_word = wire_enable[32*w +: 32];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            accept_latency <= 12'd500;
            window         <= 6'd16;
            wire_enable    <= {192{1'b1}};
            inject_single  <= 1'b0;
            inject_double  <= 1'b0;
            access_done    <= 1'b0;
            access_rdata   <= 32'd0;
            access_status  <= STATUS_OK;
            counter_read   <= 1'b0;
            counter_index  <= 8'd0;
        end else begin
            access_done   <= 1'b0;
            counter_read  <= 1'b0;
            inject_single <= 1'b0;
            inject_double <= 1'b0;

            // Counters: a read waits for the sweep, a write is ignored
            if (access_q && counter_q && !access_write) begin
                counter_read  <= 1'b1;
                counter_index <= index_q;
            end else if (access_q) begin
                access_done   <= 1'b1;
                access_rdata  <= 32'd0;
                access_status <= STATUS_OK;
                if (latency_q) begin
                    access_rdata <= {20'd0, accept_latency};
                    if (access_write)
                        accept_latency <= access_wdata[11:0];
                end else if (window_q) begin
                    access_rdata <= {26'd0, window};
                    if (access_write)
                        window <= access_wdata[5:0];
                end else if (inject_q) begin
                    if (access_write) begin
                        inject_single <= access_wdata[0];
                        inject_double <= access_wdata[1];
                    end
                end else if (enable_q) begin
                    access_rdata <= enable_word;
                    if (access_write)
                        for (w = 0; w < 6; w = w + 1)
                            if (enable_slot_q[w])
                                wire_enable[32*w +: 32] <= access_wdata;
                end else if (!counter_q)
                    access_status <= STATUS_ADDRESS;
            end

            if (counter_done) begin
                access_done   <= 1'b1;
                access_rdata  <= counter_value;
                access_status <= STATUS_OK;
            end
        end
    end

endmodule
