// ============================================================================
// eth_rx.v  RGMII receive checks and request capture
// ============================================================================

module eth_rx #(
    parameter [47:0] MAC_ADDRESS = 48'h02_44_54_42_58_00
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [7:0]  rx_byte,
    input  wire        rx_valid,
    input  wire        rx_error,

    output reg         fifo_write,
    output reg  [33:0] fifo_data,
    input  wire        fifo_open,
    input  wire        fifo_full,

    output reg         taken_toggle,
    output reg         discarded_toggle,
    output reg         lost_toggle
);

    // FIFO entry types in bits 33:32
    localparam [1:0] ENTRY_DATA  = 2'd0;
    localparam [1:0] ENTRY_START = 2'd1;
    localparam [1:0] ENTRY_GOOD  = 2'd2;
    localparam [1:0] ENTRY_BAD   = 2'd3;

    // CRC register after a frame and its own FCS
    localparam [31:0] RESIDUE = 32'hDEBB20E3;

    // ========================================================================
    // Input register
    // ========================================================================

    reg [7:0] data;
    reg       valid;
    reg       error;

    always @(posedge clk) begin
        if (rst) begin
            data  <= 8'h00;
            valid <= 1'b0;
            error <= 1'b0;
        end else begin
            data  <= rx_byte;
            valid <= rx_valid;
            error <= rx_error;
        end
    end

    // ========================================================================
    // Frame state
    // ========================================================================

    reg        active;
    reg        in_body;
    reg [2:0]  preamble_count;
    reg        bad;
    reg [10:0] byte_index;
    reg [31:0] crc;
    reg        unicast;
    reg        broadcast;
    reg        type_ok;
    reg        kind_ok;
    reg [47:0] source;
    reg [15:0] sequence_number;
    reg [7:0]  count;
    reg [9:0]  required;
    reg        length_ok;
    reg        request;
    reg        in_operations;
    reg [1:0]  lane;
    reg [23:0] word_shift;
    reg [6:0]  words_left;

    // Flags that follow byte_index and words_left, so the writer's choice
    // does not wait for their compares
    reg        at_start_word;
    reg        at_source_word;
    reg        at_count_word;
    reg        words_owed;

    reg        writing;
    reg        lost;
    reg        broken;
    reg        pending;
    reg        write_is_pending;

    wire       first       = valid && !active;
    wire       ended       = active && !valid;
    wire       body_byte   = valid && active && in_body && !bad;
    wire [31:0] crc_next;

    crc32 crc_step (
        .crc_in  (crc),
        .data    (data),
        .crc_out (crc_next)
    );

    reg [7:0] mac_byte;

    always @* begin
        case (byte_index[2:0])
            3'd0:    mac_byte = MAC_ADDRESS[47:40];
            3'd1:    mac_byte = MAC_ADDRESS[39:32];
            3'd2:    mac_byte = MAC_ADDRESS[31:24];
            3'd3:    mac_byte = MAC_ADDRESS[23:16];
            3'd4:    mac_byte = MAC_ADDRESS[15:8];
            default: mac_byte = MAC_ADDRESS[7:0];
        endcase
    end

    wire count_ok  = data != 8'd0 && data <= 8'd32;
    wire header_ok = (unicast || broadcast) && type_ok && kind_ok && count_ok && !error;
    wire frame_ok  = in_body && !bad && request && crc == RESIDUE && length_ok;

    // The length check is compared a cycle ahead against one byte less. A
    // frame that passes the other checks at its end had a body byte in the
    // cycle before, so the index grew by exactly one since the compare.
    always @(posedge clk)
        if (rst)
            length_ok <= 1'b0;
        else
            length_ok <= byte_index >= {1'b0, required};

    // A write is checked in the cycle after its push, to keep the FIFO's full
    // compare off the parser. Writes of a frame issued meanwhile can still be
    // pushed, which is harmless because the frame then ends with a bad mark.
    reg checked;
    reg check_refused;
    reg check_closed;
    reg check_pending;
    reg check_terminator;
    reg write_is_terminator;

    wire data_refused = checked && check_refused && !check_pending && !check_terminator;
    wire writing_now  = writing && fifo_open && !data_refused;

    // ========================================================================
    // Outcome, two cycles after the end, when the terminator's push is known
    // ========================================================================

    reg outcome_1;
    reg outcome_2;
    reg outcome_ok;
    reg outcome_lost;
    reg outcome_broken;
    reg outcome_terminator_1;
    reg outcome_terminator_2;

    wire terminator_full   = outcome_terminator_2 && check_refused && !check_closed;
    wire terminator_closed = outcome_terminator_2 && check_closed;

    // ========================================================================
    // Parser and writer
    // ========================================================================

    reg        write_next;
    reg [33:0] data_next;

    always @* begin
        write_next = 1'b0;
        data_next  = {ENTRY_DATA, 32'h0};
        if (body_byte && writing_now) begin
            if (at_start_word) begin
                write_next = 1'b1;
                data_next  = {ENTRY_START, source[47:16]};
            end else if (at_source_word) begin
                write_next = 1'b1;
                data_next  = {ENTRY_DATA, source[15:0], sequence_number};
            end else if (at_count_word) begin
                write_next = 1'b1;
                data_next  = {ENTRY_DATA, count, 24'h0};
            end else if (in_operations && lane == 2'd3 && words_owed) begin
                write_next = 1'b1;
                data_next  = {ENTRY_DATA, word_shift, data};
            end
        end else if (ended && writing_now) begin
            write_next = 1'b1;
            data_next  = {frame_ok && !lost ? ENTRY_GOOD : ENTRY_BAD, 32'h0};
        end else if (pending && !writing && fifo_open && !fifo_full && !fifo_write && !checked) begin
            write_next = 1'b1;
            data_next  = {ENTRY_BAD, 32'h0};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            active             <= 1'b0;
            in_body            <= 1'b0;
            preamble_count     <= 3'd0;
            bad                <= 1'b0;
            byte_index         <= 11'd0;
            crc                <= 32'hFFFFFFFF;
            unicast            <= 1'b0;
            broadcast          <= 1'b0;
            type_ok            <= 1'b0;
            kind_ok            <= 1'b0;
            source             <= 48'h0;
            sequence_number           <= 16'h0;
            count              <= 8'h0;
            required           <= 10'h3FF;
            request            <= 1'b0;
            in_operations      <= 1'b0;
            lane               <= 2'd0;
            word_shift         <= 24'h0;
            words_left         <= 7'd0;
            at_start_word      <= 1'b0;
            at_source_word     <= 1'b0;
            at_count_word      <= 1'b0;
            words_owed         <= 1'b0;
            writing            <= 1'b0;
            lost               <= 1'b0;
            broken             <= 1'b0;
            pending            <= 1'b0;
            write_is_pending     <= 1'b0;
            write_is_terminator  <= 1'b0;
            fifo_write           <= 1'b0;
            fifo_data            <= {ENTRY_DATA, 32'h0};
            checked              <= 1'b0;
            check_refused        <= 1'b0;
            check_closed         <= 1'b0;
            check_pending        <= 1'b0;
            check_terminator     <= 1'b0;
            outcome_1            <= 1'b0;
            outcome_2            <= 1'b0;
            outcome_ok           <= 1'b0;
            outcome_lost         <= 1'b0;
            outcome_broken       <= 1'b0;
            outcome_terminator_1 <= 1'b0;
            outcome_terminator_2 <= 1'b0;
            taken_toggle       <= 1'b0;
            discarded_toggle   <= 1'b0;
            lost_toggle        <= 1'b0;
        end else begin
            active <= valid;

            // FIFO write register
            fifo_write          <= write_next;
            fifo_data           <= data_next;
            write_is_pending    <= write_next && pending && !writing;
            write_is_terminator <= write_next && ended;

            // Check of the push
            checked          <= fifo_write;
            check_refused    <= fifo_write && (fifo_full || !fifo_open);
            check_closed     <= fifo_write && !fifo_open;
            check_pending    <= write_is_pending;
            check_terminator <= write_is_terminator;

            if (checked && check_pending && (!check_refused || check_closed))
                pending <= 1'b0;
            if (data_refused) begin
                if (check_closed)
                    broken <= 1'b1;
                else begin
                    lost    <= 1'b1;
                    pending <= 1'b1;
                end
            end
            if (!writing_now)
                writing <= 1'b0;

            // Preamble and delimiter
            if (first) begin
                in_body        <= 1'b0;
                required       <= 10'h3FF;
                preamble_count <= 3'd1;
                bad            <= error || data != 8'h55;
                byte_index     <= 11'd0;
                crc            <= 32'hFFFFFFFF;
                unicast        <= 1'b1;
                broadcast      <= 1'b1;
                type_ok        <= 1'b0;
                kind_ok        <= 1'b0;
                request        <= 1'b0;
                in_operations  <= 1'b0;
                lane           <= 2'd0;
                words_left     <= 7'd0;
                at_start_word  <= 1'b0;
                at_source_word <= 1'b0;
                at_count_word  <= 1'b0;
                words_owed     <= 1'b0;
                writing        <= 1'b0;
                lost           <= 1'b0;
                broken         <= 1'b0;
            end else if (valid && active && !in_body && !bad) begin
                if (error)
                    bad <= 1'b1;
                else if (data == 8'h55) begin
                    if (preamble_count == 3'd7)
                        bad <= 1'b1;
                    preamble_count <= preamble_count + 3'd1;
                end else if (data == 8'hD5)
                    in_body <= 1'b1;
                else
                    bad <= 1'b1;
            end

            // Body
            if (body_byte) begin
                if (error)
                    bad <= 1'b1;
                crc <= crc_next;
                if (byte_index != 11'h7FF)
                    byte_index <= byte_index + 11'd1;
                at_start_word  <= byte_index == 11'd18;
                at_source_word <= at_start_word;
                at_count_word  <= at_source_word;

                if (byte_index < 11'd6) begin
                    unicast   <= unicast && data == mac_byte;
                    broadcast <= broadcast && data == 8'hFF;
                end
                if (byte_index >= 11'd6 && byte_index < 11'd12)
                    source <= {source[39:0], data};
                if (byte_index == 11'd12)
                    type_ok <= data == 8'h88;
                if (byte_index == 11'd13)
                    type_ok <= type_ok && data == 8'hB5;
                if (byte_index == 11'd14)
                    kind_ok <= data == 8'h01;
                if (byte_index == 11'd16 || byte_index == 11'd17)
                    sequence_number <= {sequence_number[7:0], data};
                if (byte_index == 11'd18) begin
                    count      <= data;
                    required   <= 10'd25 + {1'b0, data[5:0], 3'b000};
                    words_left <= {data[5:0], 1'b0};
                    words_owed <= data[5:0] != 6'd0;
                    request    <= header_ok;
                    if (header_ok) begin
                        if (pending)
                            lost <= 1'b1;
                        else if (!fifo_open)
                            broken <= 1'b1;
                        else
                            writing <= 1'b1;
                    end
                end
                if (byte_index == 11'd21)
                    in_operations <= 1'b1;

                // Operation words
                if (in_operations) begin
                    lane       <= lane + 2'd1;
                    word_shift <= {word_shift[15:0], data};
                    if (lane == 2'd3 && words_left != 7'd0) begin
                        words_left <= words_left - 7'd1;
                        words_owed <= words_left != 7'd1;
                    end
                end
            end

            // End of frame
            outcome_1            <= ended;
            outcome_2            <= outcome_1;
            outcome_terminator_1 <= ended && writing_now;
            outcome_terminator_2 <= outcome_terminator_1;
            if (ended) begin
                outcome_ok     <= frame_ok;
                outcome_lost   <= lost;
                outcome_broken <= broken || (writing && !writing_now);
                in_body        <= 1'b0;
                writing        <= 1'b0;
            end

            if (terminator_full)
                pending <= 1'b1;

            // A reset of the FIFO empties it, so nothing is owed any more
            if (!fifo_open) begin
                pending <= 1'b0;
                if (writing)
                    broken <= 1'b1;
            end

            if (outcome_2) begin
                if (!outcome_ok)
                    discarded_toggle <= !discarded_toggle;
                else if (outcome_lost || terminator_full)
                    lost_toggle <= !lost_toggle;
                else if (outcome_broken || terminator_closed)
                    discarded_toggle <= !discarded_toggle;
                else
                    taken_toggle <= !taken_toggle;
            end
        end
    end

endmodule
