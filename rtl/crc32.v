// ============================================================================
// crc32.v  Ethernet CRC-32, one byte per step
// ============================================================================

module crc32 (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output reg  [31:0] crc_out
);

    // Reflected form of polynomial 0x04C11DB7, least significant bit first
    localparam [31:0] POLYNOMIAL = 32'hEDB88320;

    integer bit_index;

    always @* begin
        crc_out = crc_in;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            crc_out = (crc_out >> 1) ^ ((crc_out[0] ^ data[bit_index]) ? POLYNOMIAL : 32'h0);
    end

endmodule
