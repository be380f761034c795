// ============================================================================
// reg_link.v  Tagged register handshake, request and target sides
// ============================================================================

// ============================================================================
// Request side, eth domain
// ============================================================================

// Both sides of the handshake share this file
/* verilator lint_off DECLFILENAME */

module reg_link_request #(
    parameter integer TIMEOUT = 1024,
    parameter integer GAP     = 16
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        write,
    input  wire [15:0] address,
    input  wire [31:0] wdata,
    output reg         done,
    output reg  [31:0] rdata,
    output reg  [1:0]  status,

    output reg         req,
    /* verilator lint_off PROCASSINIT */
    output reg  [3:0]  tag         = 4'd0,
    output reg         req_write   = 1'b0,
    output reg  [15:0] req_address = 16'd0,
    output reg  [31:0] req_wdata   = 32'd0,
    /* verilator lint_on PROCASSINIT */
    input  wire        ack_toggle,
    input  wire [3:0]  ack_tag,
    input  wire [31:0] ack_rdata,
    input  wire [1:0]  ack_status
);

    localparam [1:0] STATUS_OK      = 2'd0;
    localparam [1:0] STATUS_TIMEOUT = 2'd1;

    // ------------------------------------------------------------------------
    // Acknowledge toggle
    // ------------------------------------------------------------------------
    // The target sets tag, data and status one cycle before it flips the
    // toggle and holds them until its next acknowledge, so they are stable
    // when the synchronized toggle is seen to change.
    reg  [1:0] toggle_sync;
    reg        toggle_seen;
    wire       ack_now = toggle_sync[1] != toggle_seen;

    always @(posedge clk or posedge rst)
        if (rst) begin
            toggle_sync <= 2'b00;
            toggle_seen <= 1'b0;
        end else begin
            toggle_sync <= {toggle_sync[0], ack_toggle};
            toggle_seen <= toggle_sync[1];
        end

    // ------------------------------------------------------------------------
    // Request, timeout and withdrawal
    // ------------------------------------------------------------------------
    // Tag 0 is never issued. A target reset clears its acknowledge toggle and
    // tag, which can look like an acknowledge of tag 0, and that one never
    // matches. The line is held low for GAP cycles after every request and
    // after reset, so address and data stay put while a target may still be
    // taking the previous request.
    localparam integer GAP_BITS   = $clog2(GAP + 1);
    localparam integer TIMER_BITS = $clog2(TIMEOUT);

    reg                  pending;
    reg  [GAP_BITS-1:0]  gap;
    reg  [TIMER_BITS-1:0] timer;
    reg                  hold_write;
    reg  [15:0]          hold_address;
    reg  [31:0]          hold_wdata;

    // The acknowledge is matched and the timer's end is taken a cycle
    // later, from registers, because both load the reply and the line
    // state. An acknowledge seen in the timer's last cycle still wins.
    reg                  ack_match;
    reg                  timer_end;
    wire                 matched = req && ack_match;

    // The issue is a register, loaded a cycle ahead, because it enables the
    // request registers, which sit towards the target across the device. A
    // request issues when the line is low, one is pending and the gap has
    // run out, and none can issue in the cycle after an issue.
    reg                  issue;
    wire                 issue_next = !issue && !req && (start || pending)
                                   && gap[GAP_BITS-1:1] == {(GAP_BITS-1){1'b0}};

    always @(posedge clk or posedge rst)
        if (rst)
            issue <= 1'b0;
        else
            issue <= issue_next;

    // The tag, address and data have no reset, because an eth reset drops
    // the line at any time and the target may sample them for two more of
    // its cycles. The kept tag also makes the first tag after the reset
    // differ from the one that the target took last.
    always @(posedge clk)
        if (issue) begin
            tag         <= tag == 4'd15 ? 4'd1 : tag + 4'd1;
            req_write   <= hold_write;
            req_address <= hold_address;
            req_wdata   <= hold_wdata;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            ack_match <= 1'b0;
            timer_end <= 1'b0;
        end else begin
            ack_match <= req && ack_now && ack_tag == tag;
            timer_end <= req && timer == TIMEOUT[TIMER_BITS-1:0] - 1'b1;
        end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            req          <= 1'b0;
            pending      <= 1'b0;
            gap          <= GAP[GAP_BITS-1:0];
            timer        <= {TIMER_BITS{1'b0}};
            hold_write   <= 1'b0;
            hold_address <= 16'd0;
            hold_wdata   <= 32'd0;
            done         <= 1'b0;
            rdata        <= 32'd0;
            status       <= STATUS_OK;
        end else begin
            done <= 1'b0;

            if (start) begin
                pending      <= 1'b1;
                hold_write   <= write;
                hold_address <= address;
                hold_wdata   <= wdata;
            end

            if (gap != {GAP_BITS{1'b0}})
                gap <= gap - 1'b1;

            if (issue) begin
                req     <= 1'b1;
                pending <= 1'b0;
                timer   <= {TIMER_BITS{1'b0}};
            end

            if (req) begin
                timer <= timer + 1'b1;
                if (matched) begin
                    req    <= 1'b0;
                    gap    <= GAP[GAP_BITS-1:0];
                    done   <= 1'b1;
                    rdata  <= ack_rdata;
                    status <= ack_status;
                end else if (timer_end) begin
                    req    <= 1'b0;
                    gap    <= GAP[GAP_BITS-1:0];
                    done   <= 1'b1;
                    rdata  <= 32'd0;
                    status <= STATUS_TIMEOUT;
                end
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && issue != (!req && pending && gap == {GAP_BITS{1'b0}})) begin
            $display("reg_link: the registered issue differs from its terms");
            $stop;
        end
`endif

endmodule

// ============================================================================
// Target side, engine or rx domain
// ============================================================================

module reg_link_target (
    input  wire        clk,
    input  wire        rst,

    input  wire        req,
    input  wire [3:0]  tag,
    input  wire        write,
    input  wire [15:0] address,
    input  wire [31:0] wdata,
    output reg         ack_toggle,
    output reg  [3:0]  ack_tag,
    output reg  [31:0] rdata,
    output reg  [1:0]  ack_status,

    output reg         access,
    output reg         access_write,
    output reg  [15:0] access_address,
    output reg  [31:0] access_wdata,
    input  wire        access_done,
    input  wire [31:0] access_rdata,
    input  wire [1:0]  access_status
);

    // ------------------------------------------------------------------------
    // Request line
    // ------------------------------------------------------------------------
    // The synchronizer leaves reset high, so the line must be seen low after
    // reset before any request is taken. A request raised before or during
    // the reset is therefore never applied. The tag is sampled beside the
    // second stage, one cycle after the line that it belongs to.
    reg  [1:0] req_sync;
    reg  [3:0] tag_sync;
    reg        seen_low;
    reg  [3:0] last_tag;
    reg        busy;
    reg        respond;
    wire       take = seen_low && req_sync[1] && tag_sync != last_tag && !busy;

    always @(posedge clk or posedge rst)
        if (rst) begin
            req_sync <= 2'b11;
            tag_sync <= 4'd0;
            seen_low <= 1'b0;
        end else begin
            req_sync <= {req_sync[0], req};
            tag_sync <= tag;
            if (!req_sync[1])
                seen_low <= 1'b1;
        end

    // ------------------------------------------------------------------------
    // Access and acknowledge
    // ------------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            last_tag       <= 4'd0;
            busy           <= 1'b0;
            respond        <= 1'b0;
            access         <= 1'b0;
            access_write   <= 1'b0;
            access_address <= 16'd0;
            access_wdata   <= 32'd0;
            ack_toggle     <= 1'b0;
            ack_tag        <= 4'd0;
            rdata          <= 32'd0;
            ack_status     <= 2'd0;
        end else begin
            access  <= take;
            respond <= 1'b0;

            if (take) begin
                busy           <= 1'b1;
                last_tag       <= tag_sync;
                access_write   <= write;
                access_address <= address;
                access_wdata   <= wdata;
            end

            if (access_done) begin
                ack_tag    <= last_tag;
                rdata      <= access_rdata;
                ack_status <= access_status;
                respond    <= 1'b1;
            end

            if (respond) begin
                ack_toggle <= !ack_toggle;
                busy       <= 1'b0;
            end
        end
    end

endmodule

/* verilator lint_on DECLFILENAME */
