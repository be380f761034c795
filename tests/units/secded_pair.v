// ============================================================================
// secded_pair.v  Encoder and decoder side by side for the code check
// ============================================================================

module secded_pair (
    input  wire        clk,
    input  wire [31:0] data,
    input  wire [38:0] code_in,
    output wire [38:0] code,
    output wire [31:0] decoded,
    output wire        corrected,
    output wire        uncorrected
);

    secded_encoder encoder (.data(data), .code(code));

    secded_decoder decoder (.clk(clk), .code(code_in), .data(decoded),
                            .corrected(corrected), .uncorrected(uncorrected));

endmodule
