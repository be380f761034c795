// ============================================================================
// secded_decoder.v  Extended Hamming (39,32) decoder, one register stage
// ============================================================================

module secded_decoder (
    input  wire        clk,
    input  wire [38:0] code,
    output wire [31:0] data,
    output wire        corrected,
    output wire        uncorrected
);

    // Syndrome and overall parity
    // Each block of eight positions gives its own low syndrome bits and
    // parity, so the wide sums share their first level.
    reg [5:0] syndrome_next;
    reg       odd_next;
    reg [2:0] block_syndrome;
    reg       block_parity;
    integer   block;
    integer   offset;

    always @(*) begin
        syndrome_next = 6'd0;
        odd_next      = 1'b0;
        for (block = 0; block < 5; block = block + 1) begin
            block_syndrome = 3'd0;
            block_parity   = 1'b0;
            for (offset = 0; offset < 8; offset = offset + 1)
                if (8 * block + offset <= 38) begin
                    block_syndrome = block_syndrome ^ (code[8*block + offset] ? offset[2:0] : 3'd0);
                    block_parity   = block_parity ^ code[8*block + offset];
                end
            syndrome_next = syndrome_next ^ {block_parity ? block[2:0] : 3'd0, block_syndrome};
            odd_next      = odd_next ^ block_parity;
        end
    end

    reg [38:0] held;
    reg [5:0]  syndrome;
    reg        odd;

    always @(posedge clk) begin
        held     <= code;
        syndrome <= syndrome_next;
        odd      <= odd_next;
    end

    // Correction
    // The syndrome is decoded in two halves, the upper one with the parity,
    // so a data bit needs one LUT. An odd word with syndrome 0 has its error
    // in the overall parity bit, which carries no data, so it is still
    // counted as corrected.
    wire [4:0] upper;
    wire [7:0] lower;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_decode
            if (k < 5) begin : g_upper
                assign upper[k] = odd && syndrome[5:3] == k;
            end
            assign lower[k] = syndrome[2:0] == k;
        end
    endgenerate

    function automatic [5:0] position_of(input integer data_bit);
        integer position;
        integer count;
        begin
            position_of = 6'd0;
            count       = 0;
            for (position = 3; position <= 38; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    if (count == data_bit)
                        position_of = position[5:0];
                    count = count + 1;
                end
        end
    endfunction

    generate
        for (k = 0; k < 32; k = k + 1) begin : g_data
            localparam [5:0] POSITION = position_of(k);
            assign data[k] = held[POSITION] ^ (upper[POSITION[5:3]] && lower[POSITION[2:0]]);
        end
    endgenerate

    wire in_range = syndrome <= 6'd38;

    assign corrected   = odd && in_range;
    assign uncorrected = odd ? !in_range : syndrome != 6'd0;

endmodule
