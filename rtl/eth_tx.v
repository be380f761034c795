// ============================================================================
// eth_tx.v  Reply and event frame transmitter
// ============================================================================

module eth_tx #(
    parameter [47:0] MAC_ADDRESS = 48'h02_44_54_42_58_00
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        reply_ready,
    input  wire [47:0] reply_destination,
    input  wire [15:0] reply_sequence,
    input  wire [6:0]  reply_length,
    output wire [6:0]  reply_read_address,
    input  wire [31:0] reply_read_data,
    output reg         reply_sent,

    input  wire [47:0] event_destination,
    input  wire [31:0] event_data,
    input  wire        event_last,
    input  wire        event_valid,
    output wire        event_ready,
    input  wire        event_open,
    output reg         event_sent,

    output reg  [7:0]  tx_byte,
    output reg         tx_enable
);

    localparam [15:0] ETHERTYPE  = 16'h88B5;
    localparam [7:0]  KIND_REPLY = 8'd2;
    localparam [7:0]  KIND_EVENT = 8'd3;
    localparam [5:0]  MIN_BODY   = 6'd60;
    // The idle cycle that follows the last FCS byte counts as the first
    localparam [3:0]  GAP_BYTES  = 4'd12;

    // ========================================================================
    // Event buffer, two halves of 256 words
    // ========================================================================

    // The loader and the sequencer never use one half at the same time
    wire [31:0] event_word;
    reg         ready;
    reg         fill_half;
    reg  [8:0]  fill_count;
    reg  [1:0]  half_full;
    reg  [8:0]  half_length [0:1];
    reg         send_half;

    assign event_ready = ready;

    wire take = event_valid && event_ready;

    // ========================================================================
    // Frame sequencer (stage A)
    // ========================================================================

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] PREAMBLE = 3'd1;
    localparam [2:0] HEADER   = 3'd2;
    localparam [2:0] PAYLOAD  = 3'd3;
    localparam [2:0] PAD      = 3'd4;
    localparam [2:0] FCS      = 3'd5;

    reg [2:0]   state;
    reg         sending_reply;
    reg [3:0]   gap;
    reg [4:0]   index;
    reg [143:0] header_shift;
    reg [31:0]  word_shift;
    reg [8:0]   words_left;
    reg [7:0]   read_index;
    reg [5:0]   body_count;
    reg [15:0]  event_sequence;

    reg         a_enable;
    reg         a_body;
    reg         a_fcs;
    reg [1:0]   a_fcs_index;
    reg [7:0]   a_byte;

    assign reply_read_address = read_index[6:0];

    // Words past the 256th of one event are dropped
    block_ram #(
        .WIDTH     (32),
        .ADDR_BITS (9)
    ) event_buffer (
        .wr_clk     (clk),
        .wr_en      (take && !fill_count[8]),
        .wr_address ({fill_half, fill_count[7:0]}),
        .wr_data    (event_data),
        .rd_clk     (clk),
        .rd_address ({send_half, read_index}),
        .rd_data    (event_word)
    );

    // Both buffers give a word two cycles after its address, from the block
    // RAM output register, so a word is read two cycles ahead of its load
    wire [31:0] read_data = sending_reply ? reply_read_data : event_word;

    wire        pad_needed = body_count < MIN_BODY - 6'd1;
    wire        start      = state == IDLE && gap == GAP_BYTES && (reply_ready || half_full[send_half]);

    // event_ready is a register, formed from the next fill state, so the
    // readout's pop does not wait for the loader's logic
    wire        fill_done      = take && event_last;
    wire        send_done      = state == FCS && index[1:0] == 2'd3 && !sending_reply;
    wire [1:0]  half_full_next = (half_full | (fill_done ? 2'b01 << fill_half : 2'b00))
                               & ~(send_done ? 2'b01 << send_half : 2'b00);
    wire        fill_half_next = fill_done ? !fill_half : fill_half;

    always @(posedge clk) begin
        if (rst) begin
            ready          <= 1'b0;
            fill_half      <= 1'b0;
            fill_count     <= 9'd0;
            half_full      <= 2'b00;
            half_length[0] <= 9'd0;
            half_length[1] <= 9'd0;
            send_half      <= 1'b0;
            state          <= IDLE;
            sending_reply  <= 1'b0;
            gap            <= 4'd0;
            index          <= 5'd0;
            header_shift   <= 144'h0;
            word_shift     <= 32'h0;
            words_left     <= 9'd0;
            read_index     <= 8'd0;
            body_count     <= 6'd0;
            event_sequence <= 16'h0;
            a_enable       <= 1'b0;
            a_body         <= 1'b0;
            a_fcs          <= 1'b0;
            a_fcs_index    <= 2'd0;
            a_byte         <= 8'h00;
            reply_sent     <= 1'b0;
            event_sent     <= 1'b0;
        end else begin
            reply_sent  <= 1'b0;
            event_sent  <= 1'b0;

            // Event loading
            half_full <= half_full_next;
            fill_half <= fill_half_next;
            ready     <= !half_full_next[fill_half_next];
            if (take) begin
                if (event_last) begin
                    half_length[fill_half] <= fill_count[8] ? fill_count : fill_count + 9'd1;
                    fill_count             <= 9'd0;
                end else if (!fill_count[8])
                    fill_count <= fill_count + 9'd1;
            end

            // A reset of the derandomizer cuts the event being loaded, and
            // the next event starts again at the beginning of the half
            if (!event_open)
                fill_count <= 9'd0;

            // Stage A defaults
            a_enable <= 1'b0;
            a_body   <= 1'b0;
            a_fcs    <= 1'b0;
            a_byte   <= 8'h00;

            case (state)
                IDLE: begin
                    if (gap != GAP_BYTES)
                        gap <= gap + 4'd1;
                    if (start) begin
                        sending_reply <= reply_ready;
                        header_shift  <= reply_ready
                            ? {reply_destination, MAC_ADDRESS, ETHERTYPE, KIND_REPLY, 8'h00, reply_sequence}
                            : {event_destination, MAC_ADDRESS, ETHERTYPE, KIND_EVENT, 8'h00, event_sequence};
                        words_left    <= reply_ready ? {2'b00, reply_length} : half_length[send_half];
                        read_index    <= 8'd0;
                        index         <= 5'd0;
                        state         <= PREAMBLE;
                    end
                end

                PREAMBLE: begin
                    a_enable   <= 1'b1;
                    a_byte     <= index == 5'd7 ? 8'hD5 : 8'h55;
                    index      <= index + 5'd1;
                    body_count <= 6'd0;
                    if (index == 5'd7) begin
                        index <= 5'd0;
                        state <= HEADER;
                    end
                end

                HEADER: begin
                    a_enable     <= 1'b1;
                    a_body       <= 1'b1;
                    a_byte       <= header_shift[143:136];
                    header_shift <= {header_shift[135:0], 8'h00};
                    body_count   <= body_count + 6'd1;
                    index        <= index + 5'd1;
                    if (index == 5'd17) begin
                        index      <= 5'd0;
                        word_shift <= read_data;
                        read_index <= 8'd1;
                        state      <= words_left != 9'd0 ? PAYLOAD : pad_needed ? PAD : FCS;
                    end
                end

                PAYLOAD: begin
                    a_enable   <= 1'b1;
                    a_body     <= 1'b1;
                    a_byte     <= word_shift[31:24];
                    word_shift <= {word_shift[23:0], 8'h00};
                    if (body_count != 6'h3F)
                        body_count <= body_count + 6'd1;
                    index      <= index + 5'd1;
                    if (index[1:0] == 2'd3) begin
                        index      <= 5'd0;
                        words_left <= words_left - 9'd1;
                        word_shift <= read_data;
                        read_index <= read_index + 8'd1;
                        if (words_left == 9'd1)
                            state <= pad_needed ? PAD : FCS;
                    end
                end

                PAD: begin
                    a_enable   <= 1'b1;
                    a_body     <= 1'b1;
                    body_count <= body_count + 6'd1;
                    if (!pad_needed)
                        state <= FCS;
                end

                FCS: begin
                    a_enable    <= 1'b1;
                    a_fcs       <= 1'b1;
                    a_fcs_index <= index[1:0];
                    index       <= index + 5'd1;
                    if (index[1:0] == 2'd3) begin
                        index <= 5'd0;
                        gap   <= 4'd1;
                        state <= IDLE;
                        if (sending_reply)
                            reply_sent <= 1'b1;
                        else begin
                            event_sent            <= 1'b1;
                            event_sequence        <= event_sequence + 16'd1;
                            send_half             <= !send_half;
                        end
                    end
                end

                default:
                    state <= IDLE;
            endcase
        end
    end

    // ========================================================================
    // CRC and output register (stage B)
    // ========================================================================

    reg  [31:0] crc;
    wire [31:0] crc_next;

    crc32 crc_step (
        .crc_in  (crc),
        .data    (a_byte),
        .crc_out (crc_next)
    );

    always @(posedge clk) begin
        if (rst) begin
            crc       <= 32'hFFFFFFFF;
            tx_byte   <= 8'h00;
            tx_enable <= 1'b0;
        end else begin
            if (a_body)
                crc <= crc_next;
            else if (!a_enable)
                crc <= 32'hFFFFFFFF;
            tx_enable <= a_enable;
            tx_byte   <= a_fcs ? ~crc[8 * a_fcs_index +: 8] : a_byte;
        end
    end

endmodule
