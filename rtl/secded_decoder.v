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

    function automatic [5:0] syndrome_of(input [38:0] word);
        reg [5:0] position;
        begin
            syndrome_of = 6'd0;
            for (position = 6'd1; position <= 6'd38; position = position + 6'd1)
                if (word[position])
                    syndrome_of = syndrome_of ^ position;
        end
    endfunction

    function automatic [31:0] gather(input [38:0] word);
        reg [5:0] position;
        reg [4:0] data_bit;
        begin
            gather   = 32'd0;
            data_bit = 5'd0;
            for (position = 6'd3; position <= 6'd38; position = position + 6'd1)
                if ((position & (position - 6'd1)) != 6'd0) begin
                    gather[data_bit] = word[position];
                    data_bit         = data_bit + 5'd1;
                end
        end
    endfunction

    // Syndrome and overall parity
    reg [38:0] held;
    reg [5:0]  syndrome;
    reg        odd;

    always @(posedge clk) begin
        held     <= code;
        syndrome <= syndrome_of(code);
        odd      <= ^code;
    end

    // Correction
    // An odd word with syndrome 0 has its error in the overall parity bit,
    // which carries no data, so it is still counted as corrected.
    wire        in_range = syndrome <= 6'd38;
    wire [38:0] flip     = odd && in_range ? 39'd1 << syndrome : 39'd0;

    assign corrected   = odd && in_range;
    assign uncorrected = odd ? !in_range : syndrome != 6'd0;
    assign data        = gather(held ^ flip);

endmodule
