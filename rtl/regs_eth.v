// ============================================================================
// regs_eth.v  Register decode and eth-domain registers
// ============================================================================

module regs_eth (
    input  wire        eth_clk,
    input  wire        eth_rst,

    input  wire        bus_request,
    input  wire        bus_write,
    input  wire [15:0] bus_address,
    input  wire [31:0] bus_wdata,
    output reg         bus_done,
    output reg  [31:0] bus_rdata,
    output reg  [1:0]  bus_status,

    input  wire [6:0]  status_bits,
    output reg  [4:0]  soft_reset,
    output reg  [15:0] rate_gate,

    output reg         mdio_start,
    output reg         mdio_read,
    output reg  [4:0]  mdio_phy,
    output reg  [4:0]  mdio_register,
    output reg  [15:0] mdio_wdata,
    input  wire        mdio_busy,
    input  wire [15:0] mdio_rdata,

    input  wire        ev_frame_taken,
    input  wire        ev_frame_discarded,
    input  wire        ev_request_lost,
    input  wire        ev_reply_sent,
    input  wire        ev_event_sent,

    output reg  [1:0]  spy_source,
    output reg         spy_arm,
    output reg  [31:0] spy_start,
    input  wire [2:0]  spy_state,
    output wire [9:0]  spy_read_index,
    input  wire [31:0] spy_read_data,

    output wire        engine_req,
    output wire [3:0]  engine_tag,
    output wire        engine_write,
    output wire [15:0] engine_address,
    output wire [31:0] engine_wdata,
    input  wire        engine_ack_toggle,
    input  wire [3:0]  engine_ack_tag,
    input  wire [31:0] engine_rdata,
    input  wire [1:0]  engine_ack_status,

    output wire [2:0]  rx_req,
    output wire [11:0] rx_tag,
    output wire [2:0]  rx_write,
    output wire [47:0] rx_address,
    output wire [95:0] rx_wdata,
    input  wire [2:0]  rx_ack_toggle,
    input  wire [11:0] rx_ack_tag,
    input  wire [95:0] rx_rdata,
    input  wire [5:0]  rx_ack_status
);

    localparam [31:0] ID_VALUE      = 32'h44544258;
    localparam [31:0] VERSION_VALUE = 32'h00020000;
    localparam [1:0]  STATUS_OK      = 2'd0;
    localparam [1:0]  STATUS_ADDRESS = 2'd2;

    // ========================================================================
    // Address decode
    // ========================================================================

    wire [15:0] a       = bus_address;
    wire        aligned = a[1:0] == 2'b00;
    wire [2:0]  slot    = a[4:2];

    wire decode_id          = a == 16'h0000;
    wire decode_version     = a == 16'h0004;
    wire decode_soft_reset  = a == 16'h0008;
    wire decode_status      = a == 16'h000C;
    wire decode_rate_gate   = a == 16'h0018;
    wire decode_spy_control = a == 16'h001C;
    wire decode_spy_start   = a == 16'h0020;
    wire decode_spy_status  = a == 16'h0024;
    wire decode_mdio_cmd    = a == 16'h0030;
    wire decode_mdio_status = a == 16'h0034;
    wire decode_eth_count   = aligned && a >= 16'h0040 && a <= 16'h0050;
    wire decode_spy_data    = aligned && a[15:12] == 4'h8;

    wire decode_engine = a == 16'h0010 || a == 16'h0014 || a == 16'h0028
                      || (aligned && a[15:5] == 11'h008 && slot <= 3'd5)
                      || (aligned && a[15:7] == 9'h004 && a[6:5] != 2'd3 && slot <= 3'd4)
                      || (aligned && a[15:10] == 6'h04 && a[9:5] <= 5'd23 && slot <= 3'd5)
                      || a == 16'h2000 || a == 16'h2004
                      || (aligned && a[15:4] == 12'h210);

    // WIRE_RATE_k_ch, k = 0..2
    wire decode_rate = aligned && a[15:10] == 6'h10 && a[9:8] != 2'd3;

    // The decode is registered, and the request with it, because the path
    // from the bridge's address register through the decode did not fit one
    // eth cycle. The address, write flag and data stay put until bus_done.
    reg request;
    reg is_id, is_version, is_soft_reset, is_status, is_rate_gate;
    reg is_spy_control, is_spy_start, is_spy_status, is_spy_data;
    reg is_mdio_cmd, is_mdio_status, is_eth_count, is_engine, is_rate;

    always @(posedge eth_clk or posedge eth_rst) begin
        if (eth_rst)
            request <= 1'b0;
        else
            request <= bus_request;
    end

    always @(posedge eth_clk) begin
        is_id           <= decode_id;
        is_version      <= decode_version;
        is_soft_reset   <= decode_soft_reset;
        is_status       <= decode_status;
        is_rate_gate    <= decode_rate_gate;
        is_spy_control  <= decode_spy_control;
        is_spy_start    <= decode_spy_start;
        is_spy_status   <= decode_spy_status;
        is_mdio_cmd     <= decode_mdio_cmd;
        is_mdio_status  <= decode_mdio_status;
        is_eth_count    <= decode_eth_count;
        is_spy_data     <= decode_spy_data;
        is_engine       <= decode_engine;
        is_rate         <= decode_rate;
    end

    wire [2:0] rate_link = !is_rate ? 3'b000 : a[9:8] == 2'd0 ? 3'b001
                         : a[9:8] == 2'd1 ? 3'b010 : 3'b100;

    // ========================================================================
    // Handshakes to the engine and rx domains
    // ========================================================================

    wire [3:0]   link_done;
    wire [127:0] link_rdata;
    wire [7:0]   link_status;
    wire [3:0]   link_start = request ? {rate_link, is_engine} : 4'b0000;

    reg_link_request engine_link (
        .clk         (eth_clk),
        .rst         (eth_rst),
        .start       (link_start[0]),
        .write       (bus_write),
        .address     (bus_address),
        .wdata       (bus_wdata),
        .done        (link_done[0]),
        .rdata       (link_rdata[31:0]),
        .status      (link_status[1:0]),
        .req         (engine_req),
        .tag         (engine_tag),
        .req_write   (engine_write),
        .req_address (engine_address),
        .req_wdata   (engine_wdata),
        .ack_toggle  (engine_ack_toggle),
        .ack_tag     (engine_ack_tag),
        .ack_rdata   (engine_rdata),
        .ack_status  (engine_ack_status)
    );

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_rx
            reg_link_request rx_link (
                .clk         (eth_clk),
                .rst         (eth_rst),
                .start       (link_start[k + 1]),
                .write       (bus_write),
                .address     (bus_address),
                .wdata       (bus_wdata),
                .done        (link_done[k + 1]),
                .rdata       (link_rdata[32*(k + 1) +: 32]),
                .status      (link_status[2*(k + 1) +: 2]),
                .req         (rx_req[k]),
                .tag         (rx_tag[4*k +: 4]),
                .req_write   (rx_write[k]),
                .req_address (rx_address[16*k +: 16]),
                .req_wdata   (rx_wdata[32*k +: 32]),
                .ack_toggle  (rx_ack_toggle[k]),
                .ack_tag     (rx_ack_tag[4*k +: 4]),
                .ack_rdata   (rx_rdata[32*k +: 32]),
                .ack_status  (rx_ack_status[2*k +: 2])
            );
        end
    endgenerate

    // ========================================================================
    // Status inputs
    // ========================================================================

    reg [6:0] status_meta;
    reg [6:0] status_sync;

    always @(posedge eth_clk or posedge eth_rst)
        if (eth_rst) begin
            status_meta <= 7'd0;
            status_sync <= 7'd0;
        end else begin
            status_meta <= status_bits;
            status_sync <= status_meta;
        end

    // ========================================================================
    // Ethernet counters
    // ========================================================================

    // Saturating and cleared by a read. An event in the cycle of the read
    // starts the next value.
    wire [4:0]  count_event = {ev_event_sent, ev_reply_sent, ev_request_lost,
                               ev_frame_discarded, ev_frame_taken};
    wire [2:0]  count_select = a[4:2];
    wire        count_read   = request && !bus_write && is_eth_count;
    reg  [31:0] eth_count [0:4];
    reg  [31:0] count_word;
    integer     m;

    always @(posedge eth_clk or posedge eth_rst)
        if (eth_rst) begin
            for (m = 0; m < 5; m = m + 1)
                eth_count[m] <= 32'd0;
        end else begin
            for (m = 0; m < 5; m = m + 1)
                if (count_read && count_select == m[2:0])
                    eth_count[m] <= {31'd0, count_event[m]};
                else if (count_event[m] && eth_count[m] != 32'hFFFFFFFF)
                    eth_count[m] <= eth_count[m] + 32'd1;
        end

    always @(*) begin
        count_word = 32'd0;
        for (m = 0; m < 5; m = m + 1)
            if (count_select == m[2:0])
                count_word = eth_count[m];
    end

    // ========================================================================
    // Registers and local reads
    // ========================================================================

    // A write with arm set finishes after ARM_HOLD cycles, so the spy's
    // domain has taken the source and SPY_START before either can change.
    localparam [4:0] ARM_HOLD   = 5'd16;
    localparam [4:0] RESET_HOLD = 5'd16;

    reg        local_done;
    reg [31:0] local_rdata;
    reg [1:0]  local_status;
    reg [1:0]  spy_wait;
    reg [4:0]  arm_count;
    reg [4:0]  reset_count;
    reg [4:0]  reset_bits;

    assign spy_read_index = a[11:2];

    always @(posedge eth_clk or posedge eth_rst) begin
        if (eth_rst) begin
            soft_reset    <= 5'd0;
            rate_gate     <= 16'd1;
            mdio_start    <= 1'b0;
            mdio_read     <= 1'b0;
            mdio_phy      <= 5'd0;
            mdio_register <= 5'd0;
            mdio_wdata    <= 16'd0;
            spy_source    <= 2'd0;
            spy_arm       <= 1'b0;
            spy_start     <= 32'd0;
            local_done    <= 1'b0;
            local_rdata   <= 32'd0;
            local_status  <= STATUS_OK;
            spy_wait      <= 2'd0;
            arm_count     <= 5'd0;
            reset_count   <= 5'd0;
            reset_bits    <= 5'd0;
        end else begin
            local_done <= 1'b0;
            mdio_start <= 1'b0;
            spy_arm    <= 1'b0;
            spy_wait   <= {spy_wait[0], 1'b0};

            // Soft reset pulse
            if (reset_count != 5'd0) begin
                reset_count <= reset_count - 5'd1;
                soft_reset  <= reset_bits;
            end else
                soft_reset <= 5'd0;

            // Arm hold
            if (arm_count != 5'd0) begin
                arm_count <= arm_count - 5'd1;
                if (arm_count == 5'd1)
                    local_done <= 1'b1;
            end

            // Spy data, two cycles after the index
            if (spy_wait[1]) begin
                local_done  <= 1'b1;
                local_rdata <= spy_state[2] ? spy_read_data : 32'd0;
            end

            if (request && !is_engine && !is_rate) begin
                local_rdata  <= 32'd0;
                local_status <= STATUS_OK;
                local_done   <= 1'b1;

                if (is_id)
                    local_rdata <= ID_VALUE;
                else if (is_version)
                    local_rdata <= VERSION_VALUE;
                else if (is_soft_reset) begin
                    if (bus_write && bus_wdata[4:0] != 5'd0) begin
                        reset_bits  <= bus_wdata[4:0];
                        reset_count <= RESET_HOLD;
                    end
                end else if (is_status)
                    local_rdata <= {25'd0, status_sync};
                else if (is_rate_gate) begin
                    local_rdata <= {16'd0, rate_gate};
                    if (bus_write)
                        rate_gate <= bus_wdata[15:0];
                end else if (is_spy_control) begin
                    local_rdata <= {30'd0, spy_source};
                    if (bus_write) begin
                        spy_source <= bus_wdata[1:0];
                        spy_arm    <= bus_wdata[2];
                        if (bus_wdata[2]) begin
                            local_done <= 1'b0;
                            arm_count  <= ARM_HOLD;
                        end
                    end
                end else if (is_spy_start) begin
                    local_rdata <= spy_start;
                    if (bus_write)
                        spy_start <= bus_wdata;
                end else if (is_spy_status)
                    local_rdata <= {29'd0, spy_state};
                else if (is_mdio_cmd) begin
                    if (bus_write && !mdio_busy) begin
                        mdio_start    <= 1'b1;
                        mdio_wdata    <= bus_wdata[15:0];
                        mdio_register <= bus_wdata[20:16];
                        mdio_phy      <= bus_wdata[25:21];
                        mdio_read     <= bus_wdata[26];
                    end
                end else if (is_mdio_status)
                    local_rdata <= {15'd0, mdio_busy, mdio_rdata};
                else if (is_eth_count)
                    local_rdata <= bus_write ? 32'd0 : count_word;
                else if (is_spy_data) begin
                    local_done <= 1'b0;
                    spy_wait   <= 2'b01;
                end else
                    local_status <= STATUS_ADDRESS;
            end
        end
    end

    // ========================================================================
    // Bus reply
    // ========================================================================

    always @(posedge eth_clk or posedge eth_rst)
        if (eth_rst) begin
            bus_done   <= 1'b0;
            bus_rdata  <= 32'd0;
            bus_status <= STATUS_OK;
        end else begin
            bus_done <= local_done || |link_done;
            if (local_done) begin
                bus_rdata  <= local_rdata;
                bus_status <= local_status;
            end else if (link_done[0]) begin
                bus_rdata  <= link_rdata[31:0];
                bus_status <= link_status[1:0];
            end else if (link_done[1]) begin
                bus_rdata  <= link_rdata[63:32];
                bus_status <= link_status[3:2];
            end else if (link_done[2]) begin
                bus_rdata  <= link_rdata[95:64];
                bus_status <= link_status[5:4];
            end else begin
                bus_rdata  <= link_rdata[127:96];
                bus_status <= link_status[7:6];
            end
        end

endmodule
