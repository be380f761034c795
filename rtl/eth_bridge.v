// ============================================================================
// eth_bridge.v  Request execution on the register bus
// ============================================================================

module eth_bridge (
    input  wire        clk,
    input  wire        rst,

    input  wire        fifo_valid,
    input  wire [33:0] fifo_data,
    input  wire        fifo_open,
    output wire        fifo_ready,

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
    output wire [31:0] reply_read_data,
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
    // operation is overwritten in place with its reply. Writes pass through a
    // register and reads take two cycles, because the RAM's output register
    // is used. No word is read within two cycles of its write.
    reg        buffer_write;
    reg [6:0]  write_address;
    reg [31:0] write_data;
    reg        write_pending;
    reg [6:0]  write_address_held;
    reg [31:0] write_data_held;
    reg [6:0]  read_address;
    wire [31:0] read_word;

    block_ram #(
        .WIDTH     (32),
        .ADDR_BITS (7)
    ) buffer (
        .wr_clk     (clk),
        .wr_en      (write_pending),
        .wr_address (write_address_held),
        .wr_data    (write_data_held),
        .rd_clk     (clk),
        .rd_address (read_address),
        .rd_data    (read_word)
    );

    always @(posedge clk) begin
        write_address_held <= write_address;
        write_data_held    <= write_data;
    end

    always @(posedge clk)
        if (rst)
            write_pending <= 1'b0;
        else
            write_pending <= buffer_write;

    assign reply_read_data = read_word;

    // ========================================================================
    // Loading from the eth_rx FIFO
    // ========================================================================

    // Each entry is registered as it is popped and handled in the next
    // cycle. Popping stops at every end mark until that mark is handled.
    // The FIFO pops its valid head while fifo_ready is set, and the bridge
    // takes the entry from the same two registers, so the pop decision is
    // not passed back and forth between the units within one cycle. The
    // entry kind is decoded as the entry is taken.
    reg        loading;
    reg        word_taken;
    reg        start_taken;
    reg        mark_taken;
    reg        good_taken;
    reg [31:0] entry;
    wire       take        = loading && fifo_valid;
    wire       entry_taken = word_taken || start_taken || mark_taken;

    assign fifo_ready = loading;

    always @(posedge clk) begin
        if (rst) begin
            word_taken  <= 1'b0;
            start_taken <= 1'b0;
            mark_taken  <= 1'b0;
            good_taken  <= 1'b0;
            entry       <= 32'h0;
        end else begin
            word_taken  <= take && fifo_data[33:32] == ENTRY_DATA;
            start_taken <= take && fifo_data[33:32] == ENTRY_START;
            mark_taken  <= take && fifo_data[33];
            good_taken  <= take && fifo_data[33:32] == ENTRY_GOOD;
            if (take)
                entry <= fifo_data[31:0];
        end
    end

    reg [1:0]  step;
    reg [47:0] source;
    reg [15:0] sequence_number;
    reg [5:0]  count;
    reg [6:0]  loaded;
    reg [6:0]  words_left;
    reg        runnable;
    reg [6:0]  slot;
    reg [6:0]  slot_data;
    reg [5:0]  remaining;
    reg [31:0] result;

    wire request_good = good_taken && runnable;

    // The request is taken a cycle after its end mark, from a register,
    // because the reply and event fields load about 140 flip-flops on it. Nothing
    // is popped in that cycle, so the loaded fields are still those of the
    // request.
    reg accept;

    always @(posedge clk) begin
        if (rst)
            accept <= 1'b0;
        else
            accept <= request_good;
    end

    // Loading stops at a popped end mark and starts again when the mark is
    // handled without a request to run, or when the reply has left. It is
    // set only in LOAD, so the pop of a mark needs no state decode.
    always @(posedge clk) begin
        if (rst)
            loading <= 1'b1;
        else if (mark_taken)
            loading <= !request_good;
        else if (take && fifo_data[33])
            loading <= 1'b0;
        else if (state == REPLY && reply_sent)
            loading <= 1'b1;
    end

    always @* begin
        buffer_write  = 1'b0;
        write_address = 7'd0;
        write_data    = entry;
        read_address  = reply_read_address;
        case (state)
            LOAD: begin
                if (word_taken && step == 2'd2)
                    buffer_write = 1'b1;
                if (word_taken && step == 2'd3) begin
                    buffer_write  = words_left != 7'd0;
                    write_address = loaded + 7'd1;
                end
            end
            FETCH_OP:
                read_address = slot;
            FETCH_DATA:
                read_address = slot_data;
            WAIT: begin
                buffer_write  = bus_done;
                write_address = slot;
                write_data    = {bus_write, bus_status, 13'h0, bus_address};
            end
            STORE_DATA: begin
                buffer_write  = 1'b1;
                write_address = slot_data;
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
            sequence_number   <= 16'h0;
            count             <= 6'd0;
            loaded            <= 7'd0;
            words_left        <= 7'd0;
            runnable          <= 1'b0;
            slot              <= 7'd1;
            slot_data         <= 7'd2;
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
                    // An entry popped before the FIFO closed is still handled
                    if (!fifo_open) begin
                        step     <= 2'd0;
                        runnable <= 1'b0;
                    end

                    if (entry_taken)
                        runnable <= 1'b0;

                    if (start_taken) begin
                        source[47:16] <= entry;
                        step          <= 2'd1;
                        loaded        <= 7'd0;
                    end

                    if (word_taken) begin
                        if (step == 2'd1) begin
                            source[15:0]    <= entry[31:16];
                            sequence_number <= entry[15:0];
                            step            <= 2'd2;
                        end else if (step == 2'd2) begin
                            count      <= entry[29:24];
                            words_left <= {entry[29:24], 1'b0};
                            step       <= 2'd3;
                        end else if (step == 2'd3) begin
                            if (words_left == 7'd0)
                                step <= 2'd0;
                            else begin
                                loaded     <= loaded + 7'd1;
                                words_left <= words_left - 7'd1;
                                runnable   <= words_left == 7'd1;
                            end
                        end
                    end

                    if (mark_taken)
                        step <= 2'd0;

                    if (accept) begin
                        state             <= FETCH_OP;
                        slot              <= 7'd1;
                        slot_data         <= 7'd2;
                        remaining         <= count;
                        reply_destination <= source;
                        reply_sequence    <= sequence_number;
                        reply_length      <= {count, 1'b1};
                        event_destination <= source;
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
                    slot_data <= slot_data + 7'd2;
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
