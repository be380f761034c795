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

    // The decode takes two registered stages, because the address comes from
    // the bridge across the device and a one-cycle decode did not fit an eth
    // cycle. Stage 1 compares address ranges, stage 2 merges the engine
    // ranges, and the request is acted on in the cycle after stage 2. The
    // bridge holds the address, write flag and data until the next request.
    wire [15:0] a       = bus_address;
    wire        aligned = a[1:0] == 2'b00;
    wire [2:0]  slot    = a[4:2];

    reg        request_1;
    reg        id_1, version_1, soft_reset_1, status_1, rate_gate_1;
    reg        spy_control_1, spy_start_1, spy_status_1, spy_data_1;
    reg        mdio_cmd_1, mdio_status_1;
    reg [4:0]  eth_count_1;
    reg [2:0]  rate_1;
    reg [5:0]  engine_1;

    always @(posedge eth_clk or posedge eth_rst)
        if (eth_rst)
            request_1 <= 1'b0;
        else
            request_1 <= bus_request;

    // A request for the registers of this unit, from the stage-1 flags, so
    // the loads of the local reply start at a flip-flop
    reg local_request;

    always @(posedge eth_clk or posedge eth_rst)
        if (eth_rst)
            local_request <= 1'b0;
        else
            local_request <= request_1 && !(|engine_1) && !(|rate_1);

    // Local copies of the write data, which the bridge holds from the
    // request on, and of the MDIO unit's busy flag, so the loads of the local
    // reply start at flip-flops of this unit. A request comes at least four
    // cycles after the one before, so the copies are always current.
    reg [31:0] wdata;
    reg        mdio_busy_seen;

    always @(posedge eth_clk) begin
        wdata          <= bus_wdata;
        mdio_busy_seen <= mdio_busy;
    end

    integer m;

    always @(posedge eth_clk) begin
        id_1          <= a == 16'h0000;
        version_1     <= a == 16'h0004;
        soft_reset_1  <= a == 16'h0008;
        status_1      <= a == 16'h000C;
        rate_gate_1   <= a == 16'h0018;
        spy_control_1 <= a == 16'h001C;
        spy_start_1   <= a == 16'h0020;
        spy_status_1  <= a == 16'h0024;
        mdio_cmd_1    <= a == 16'h0030;
        mdio_status_1 <= a == 16'h0034;
        spy_data_1    <= aligned && a[15:12] == 4'h8;

        // ETH_COUNT_m, one flag per counter
        for (m = 0; m < 5; m = m + 1)
            eth_count_1[m] <= aligned && a[15:5] == 11'h002 && slot == m[2:0];

        // WIRE_RATE_k_ch, one flag per link
        for (m = 0; m < 3; m = m + 1)
            rate_1[m] <= aligned && a[15:10] == 6'h10 && a[9:8] == m[1:0];

        // Settings, link, wire enable, engine, vote and readout registers
        engine_1[0] <= a == 16'h0010 || a == 16'h0014 || a == 16'h0028;
        engine_1[1] <= aligned && a[15:5] == 11'h008 && slot <= 3'd5;
        engine_1[2] <= aligned && a[15:7] == 9'h004 && a[6:5] != 2'd3 && slot <= 3'd4;
        engine_1[3] <= aligned && a[15:10] == 6'h04 && a[9:5] <= 5'd23 && slot <= 3'd5;
        engine_1[4] <= a == 16'h2000 || a == 16'h2004;
        engine_1[5] <= aligned && a[15:4] == 12'h210;
    end

    reg        is_id, is_version, is_status, is_rate_gate;
    reg        is_spy_control, is_spy_start, is_spy_status, is_spy_data;
    reg        is_mdio_status, is_unmapped;

    always @(posedge eth_clk) begin
        is_id          <= id_1;
        is_version     <= version_1;
        is_status      <= status_1;
        is_rate_gate   <= rate_gate_1;
        is_spy_control <= spy_control_1;
        is_spy_start   <= spy_start_1;
        is_spy_status  <= spy_status_1;
        is_spy_data    <= spy_data_1;
        is_mdio_status <= mdio_status_1;
        is_unmapped    <= !(id_1 || version_1 || soft_reset_1 || status_1 || rate_gate_1
                            || spy_control_1 || spy_start_1 || spy_status_1 || spy_data_1
                            || mdio_cmd_1 || mdio_status_1 || |eth_count_1);
    end

    // Write strobes of the writable registers and the read and clear flags
    // of the Ethernet counters, each driving only its own register's logic.
    // They load from the stage-1 flags and bus_write in the cycle in which
    // the flags above load, so in every cycle each equals the product of
    // request flags, address flags and write flag that it replaces.
    reg       soft_reset_write;
    reg       rate_gate_write;
    reg       spy_control_write;
    reg       spy_start_write;
    reg       mdio_command_write;
    reg [4:0] count_clear;
    reg [4:0] count_pick;

    always @(posedge eth_clk or posedge eth_rst)
        if (eth_rst) begin
            soft_reset_write   <= 1'b0;
            rate_gate_write    <= 1'b0;
            spy_control_write  <= 1'b0;
            spy_start_write    <= 1'b0;
            mdio_command_write <= 1'b0;
            count_clear        <= 5'b00000;
        end else begin
            soft_reset_write   <= request_1 && bus_write && soft_reset_1;
            rate_gate_write    <= request_1 && bus_write && rate_gate_1;
            spy_control_write  <= request_1 && bus_write && spy_control_1;
            spy_start_write    <= request_1 && bus_write && spy_start_1;
            mdio_command_write <= request_1 && bus_write && mdio_cmd_1;
            count_clear        <= request_1 && !bus_write ? eth_count_1 : 5'b00000;
        end

    always @(posedge eth_clk)
        count_pick <= bus_write ? 5'b00000 : eth_count_1;

    // ========================================================================
    // Handshakes to the engine and rx domains
    // ========================================================================

    wire [3:0]   link_done;
    wire [127:0] link_rdata;
    wire [7:0]   link_status;

    // Start of a handshake, from the stage-1 flags, so the request holding
    // registers of every handshake load from a flip-flop
    reg  [3:0]   link_start;

    always @(posedge eth_clk or posedge eth_rst)
        if (eth_rst)
            link_start <= 4'b0000;
        else
            link_start <= request_1 ? {rate_1, |engine_1} : 4'b0000;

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
    reg  [31:0] eth_count [0:4];
    reg  [31:0] count_word;

    always @(posedge eth_clk or posedge eth_rst)
        if (eth_rst) begin
            for (m = 0; m < 5; m = m + 1)
                eth_count[m] <= 32'd0;
        end else begin
            for (m = 0; m < 5; m = m + 1)
                if (count_clear[m])
                    eth_count[m] <= {31'd0, count_event[m]};
                else if (count_event[m] && eth_count[m] != 32'hFFFFFFFF)
                    eth_count[m] <= eth_count[m] + 32'd1;
        end

    always @(*) begin
        count_word = 32'd0;
        for (m = 0; m < 5; m = m + 1)
            count_word = count_word | ({32{count_pick[m]}} & eth_count[m]);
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
    reg [31:0] count_rdata;
    reg [1:0]  local_status;
    reg [2:0]  spy_wait;
    reg [4:0]  arm_count;
    reg [4:0]  reset_count;
    reg [4:0]  reset_bits;

    assign spy_read_index = a[11:2];

    // The decode is one-hot, so the read data is an AND-OR of the sources.
    // The counters have a reply register of their own, which is zero after
    // any other request, and the two registers are ORed in the reply.
    wire [31:0] read_value = ({32{is_id}}          & ID_VALUE)
                           | ({32{is_version}}     & VERSION_VALUE)
                           | ({32{is_status}}      & {25'd0, status_sync})
                           | ({32{is_rate_gate}}   & {16'd0, rate_gate})
                           | ({32{is_spy_control}} & {30'd0, spy_source})
                           | ({32{is_spy_start}}   & spy_start)
                           | ({32{is_spy_status}}  & {29'd0, spy_state})
                           | ({32{is_mdio_status}} & {15'd0, mdio_busy_seen, mdio_rdata});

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
            count_rdata   <= 32'd0;
            local_status  <= STATUS_OK;
            spy_wait      <= 3'd0;
            arm_count     <= 5'd0;
            reset_count   <= 5'd0;
            reset_bits    <= 5'd0;
        end else begin
            local_done <= 1'b0;
            mdio_start <= 1'b0;
            spy_arm    <= 1'b0;
            spy_wait   <= {spy_wait[1:0], 1'b0};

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

            // Spy data, seven cycles after the address. The bridge still holds
            // the spy address then, so read_value is zero and the two sources
            // of the register are simply ORed.
            if (spy_wait[2])
                local_done <= 1'b1;

            if (local_request || spy_wait[2])
                local_rdata <= read_value
                             | (spy_wait[2] && spy_state[2] ? spy_read_data : 32'd0);

            if (local_request) begin
                count_rdata  <= count_word;
                local_status <= is_unmapped ? STATUS_ADDRESS : STATUS_OK;
                local_done   <= !is_spy_data && !(spy_control_write && wdata[2]);

                if (is_spy_data)
                    spy_wait <= 3'b001;
            end

            // Writes
            if (soft_reset_write && wdata[4:0] != 5'd0) begin
                reset_bits  <= wdata[4:0];
                reset_count <= RESET_HOLD;
            end
            if (rate_gate_write)
                rate_gate <= wdata[15:0];
            if (spy_control_write) begin
                spy_source <= wdata[1:0];
                spy_arm    <= wdata[2];
                if (wdata[2])
                    arm_count <= ARM_HOLD;
            end
            if (spy_start_write)
                spy_start <= wdata;
            if (mdio_command_write && !mdio_busy_seen) begin
                mdio_start    <= 1'b1;
                mdio_wdata    <= wdata[15:0];
                mdio_register <= wdata[20:16];
                mdio_phy      <= wdata[25:21];
                mdio_read     <= wdata[26];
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
                bus_rdata  <= local_rdata | count_rdata;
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
