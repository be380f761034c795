// ============================================================================
// secded_encoder.v  Extended Hamming (39,32) encoder
// ============================================================================

// Bit 0 of the code word is the overall parity. Bits 1 to 38 are Hamming
// positions, with the check bits at the powers of two and the data bits in
// the other positions in ascending order, data bit 0 at position 3.

module secded_encoder (
    input  wire [31:0] data,
    output wire [38:0] code
);

    function automatic [38:0] spread(input [31:0] value);
        reg [5:0] position;
        reg [4:0] data_bit;
        begin
            spread   = 39'd0;
            data_bit = 5'd0;
            for (position = 6'd3; position <= 6'd38; position = position + 6'd1)
                if ((position & (position - 6'd1)) != 6'd0) begin
                    spread[position] = value[data_bit];
                    data_bit         = data_bit + 5'd1;
                end
        end
    endfunction

    function automatic [5:0] syndrome(input [38:0] word);
        reg [5:0] position;
        begin
            syndrome = 6'd0;
            for (position = 6'd1; position <= 6'd38; position = position + 6'd1)
                if (word[position])
                    syndrome = syndrome ^ position;
        end
    endfunction

    // Check bits are the syndrome of the data positions alone
    wire [38:0] data_positions = spread(data);
    wire [5:0]  checks         = syndrome(data_positions);
    wire [38:1] hamming        = data_positions[38:1]
                               | {6'd0, checks[5], 15'd0, checks[4], 7'd0, checks[3],
                                  3'd0, checks[2], 1'b0, checks[1], checks[0]};

    assign code = {hamming, ^hamming};

endmodule
