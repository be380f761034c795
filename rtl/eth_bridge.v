// ============================================================================
// eth_bridge.v  Request execution on the register bus
// ============================================================================

module eth_bridge (
    input  wire        clk,
    input  wire        rst,

    input  wire        fifo_valid,
    input  wire [33:0] fifo_data,
    input  wire        fifo_open,
    output wire        fifo_pop,

    output reg         bus_request,
    output reg         bus_write,
    output reg  [15:0] bus_address,
    output reg  [31:0] bus_wdata,
    input  wire        bus_done,
    input  wire [31:0] bus_rdata,
    input  wire [1:0]  bus_status,

    output reg         reply_ready,
    output reg  [47:0] reply_destination,
    output reg  [15:0] reply_sequence,
    output reg  [6:0]  reply_length,
    input  wire [6:0]  reply_read_address,
    output reg  [31:0] reply_read_data,
    input  wire        reply_sent,

    output reg  [47:0] event_destination
);

    localparam [1:0] ENTRY_DATA  = 2'd0;
    localparam [1:0] ENTRY_START = 2'd1;
    localparam [1:0] ENTRY_GOOD  = 2'd2;

    localparam [2:0] LOAD       = 3'd0;
    localparam [2:0] FETCH_OP   = 3'd1;
    localparam [2:0] FETCH_DATA = 3'd2;
    localparam [2:0] TAKE_OP    = 3'd3;
    localparam [2:0] ISSUE      = 3'd4;
    localparam [2:0] WAIT       = 3'd5;
    localparam [2:0] STORE_DATA = 3'd6;
    localparam [2:0] REPLY      = 3'd7;

    reg [2:0] state;

    // ========================================================================
    // Request and reply buffer
    // ========================================================================

    // Word 0 holds the count word and words 1 to 64 the operations. Each
    // operation is overwritten in place with its reply. A read of the word
    // being written is never used, so synthesis is told to add no bypass.
    (* no_rw_check *)
    reg [31:0] buffer [0:127];
    reg        buffer_write;
    reg [6:0]  write_address;
    reg [31:0] write_data;
    reg [6:0]  read_address;

    reg [31:0] read_word;

    always @(posedge clk)
        if (buffer_write)
            buffer[write_address] <= write_data;

    always @(posedge clk) begin
        reply_read_data <= buffer[read_address];
        read_word       <= reply_read_data;
    end

    // ========================================================================
    // Loading from the eth_rx FIFO
    // ========================================================================

    wire [1:0]  entry_type = fifo_data[33:32];
    wire [31:0] entry      = fifo_data[31:0];

    assign fifo_pop = state == LOAD && fifo_valid && fifo_open;

    reg [1:0]  step;
    reg [47:0] source;
    reg [15:0] sequence_number;
    reg [5:0]  count;
    reg [6:0]  loaded;
    reg [6:0]  slot;
    reg [5:0]  remaining;
    reg [31:0] result;

    always @* begin
        buffer_write  = 1'b0;
        write_address = 7'd0;
        write_data    = entry;
        read_address  = reply_read_address;
        case (state)
            LOAD: begin
                if (fifo_pop && entry_type == ENTRY_DATA && step == 2'd2)
                    buffer_write = 1'b1;
                if (fifo_pop && entry_type == ENTRY_DATA && step == 2'd3) begin
                    buffer_write  = loaded != {count, 1'b0};
                    write_address = loaded + 7'd1;
                end
            end
            FETCH_OP:
                read_address = slot;
            FETCH_DATA:
                read_address = slot + 7'd1;
            WAIT: begin
                buffer_write  = bus_done;
                write_address = slot;
                write_data    = {bus_write, bus_status, 13'h0, bus_address};
            end
            STORE_DATA: begin
                buffer_write  = 1'b1;
                write_address = slot + 7'd1;
                write_data    = result;
            end
            default: ;
        endcase
    end

    // ========================================================================
    // Execution
    // ========================================================================

    always @(posedge clk) begin
        if (rst) begin
            state             <= LOAD;
            step              <= 2'd0;
            source            <= 48'h0;
            sequence_number          <= 16'h0;
            count             <= 6'd0;
            loaded            <= 7'd0;
            slot              <= 7'd1;
            remaining         <= 6'd0;
            result            <= 32'h0;
            bus_request       <= 1'b0;
            bus_write         <= 1'b0;
            bus_address       <= 16'h0;
            bus_wdata         <= 32'h0;
            reply_ready       <= 1'b0;
            reply_destination <= 48'hFFFFFFFFFFFF;
            reply_sequence    <= 16'h0;
            reply_length      <= 7'd0;
            event_destination <= 48'hFFFFFFFFFFFF;
        end else begin
            bus_request <= 1'b0;

            case (state)
                LOAD: begin
                    if (!fifo_open)
                        step <= 2'd0;
                    else if (fifo_pop) begin
                        case (entry_type)
                            ENTRY_START: begin
                                source[47:16] <= entry;
                                step          <= 2'd1;
                                loaded        <= 7'd0;
                            end
                            ENTRY_DATA: begin
                                if (step == 2'd1) begin
                                    source[15:0] <= entry[31:16];
                                    sequence_number     <= entry[15:0];
                                    step         <= 2'd2;
                                end else if (step == 2'd2) begin
                                    count <= entry[29:24];
                                    step  <= 2'd3;
                                end else if (step == 2'd3) begin
                                    if (loaded == {count, 1'b0})
                                        step <= 2'd0;
                                    else
                                        loaded <= loaded + 7'd1;
                                end
                            end
                            ENTRY_GOOD: begin
                                step <= 2'd0;
                                if (step == 2'd3 && loaded == {count, 1'b0} && count != 6'd0) begin
                                    state             <= FETCH_OP;
                                    slot              <= 7'd1;
                                    remaining         <= count;
                                    reply_destination <= source;
                                    reply_sequence    <= sequence_number;
                                    reply_length      <= {count, 1'b1};
                                    event_destination <= source;
                                end
                            end
                            default:
                                step <= 2'd0;
                        endcase
                    end
                end

                FETCH_OP:
                    state <= FETCH_DATA;

                FETCH_DATA:
                    state <= TAKE_OP;

                TAKE_OP: begin
                    bus_write   <= read_word[31];
                    bus_address <= read_word[15:0];
                    state       <= ISSUE;
                end

                ISSUE: begin
                    bus_wdata   <= read_word;
                    bus_request <= 1'b1;
                    state       <= WAIT;
                end

                WAIT:
                    if (bus_done) begin
                        result <= bus_write ? bus_wdata : bus_rdata;
                        state  <= STORE_DATA;
                    end

                STORE_DATA: begin
                    remaining <= remaining - 6'd1;
                    slot      <= slot + 7'd2;
                    if (remaining == 6'd1) begin
                        reply_ready <= 1'b1;
                        state       <= REPLY;
                    end else
                        state <= FETCH_OP;
                end

                REPLY:
                    if (reply_sent) begin
                        reply_ready <= 1'b0;
                        state       <= LOAD;
                    end

                default:
                    state <= LOAD;
            endcase
        end
    end

endmodule
