// ============================================================================
// mdio.v  Clause 22 management master
// ============================================================================

module mdio (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy,
    input  wire [4:0]  register,
    input  wire [15:0] wdata,
    output reg         busy,
    output reg  [15:0] rdata,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_drive,
    input  wire        mdio_in
);

    // eth_mdc period in eth cycles, low half first
    localparam [5:0] PERIOD = 6'd50;
    localparam [5:0] RISE   = 6'd25;

    // Turnaround and data bits of a read, which the PHY drives
    localparam [6:0] TURNAROUND = 7'd46;
    localparam [6:0] BITS       = 7'd64;

    reg [5:0]  phase;
    reg [6:0]  bit_index;
    reg [63:0] frame;
    reg        reading;
    reg [1:0]  sample;

    always @(posedge clk) begin
        if (rst) begin
            busy       <= 1'b0;
            rdata      <= 16'h0;
            mdc        <= 1'b0;
            mdio_out   <= 1'b1;
            mdio_drive <= 1'b0;
            phase      <= 6'd0;
            bit_index  <= 7'd0;
            frame      <= 64'h0;
            reading    <= 1'b0;
            sample     <= 2'b11;
        end else begin
            sample <= {sample[0], mdio_in};

            if (!busy) begin
                if (start) begin
                    busy      <= 1'b1;
                    reading   <= read;
                    frame     <= {32'hFFFFFFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                                  read ? 2'b11 : 2'b10, read ? 16'hFFFF : wdata};
                    phase     <= 6'd0;
                    bit_index <= 7'd0;
                end
            end else begin
                phase <= phase == PERIOD - 6'd1 ? 6'd0 : phase + 6'd1;

                // Falling edge: next bit out, or the end of the frame
                if (phase == 6'd0) begin
                    mdc <= 1'b0;
                    if (bit_index == BITS) begin
                        busy       <= 1'b0;
                        mdio_drive <= 1'b0;
                        mdio_out   <= 1'b1;
                    end else begin
                        mdio_out   <= frame[63];
                        mdio_drive <= !(reading && bit_index >= TURNAROUND);
                        frame      <= {frame[62:0], 1'b1};
                    end
                end

                // Rising edge: the PHY's bit is taken from the synchronizer
                if (phase == RISE) begin
                    mdc       <= 1'b1;
                    bit_index <= bit_index + 7'd1;
                    if (reading && bit_index >= BITS - 7'd16)
                        rdata <= {rdata[14:0], sample[1]};
                end
            end
        end
    end

endmodule
