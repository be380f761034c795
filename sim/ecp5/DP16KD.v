// ============================================================================
// DP16KD.v  Behavioural ECP5 block RAM for simulation only
// ============================================================================

`timescale 1ns / 1ps

module DP16KD (
    input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
                DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6,
                ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  wire CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
    input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
                DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6,
                ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  wire CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
    output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
                DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
    output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
                DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter GSR                 = "ENABLED";

    // Only the simple dual-port use is modelled: port A writes and port B
    // reads, both ports 9, 18 or 36 bits wide, chip selects unused. Width 36
    // takes DIB and DOA as the upper and lower halves, as synthesis maps it.

    localparam integer WIDTH = DATA_WIDTH_B;
    localparam integer WORDS = 18432 / WIDTH;
    localparam integer LOW   = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : 3;

    initial
        if (DATA_WIDTH_A != DATA_WIDTH_B || (WIDTH != 9 && WIDTH != 18 && WIDTH != 36)
            || CLKAMUX != "CLKA" || CLKBMUX != "CLKB") begin
            $display("DP16KD: mode %0d/%0d is not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
            $finish;
        end

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                       ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                       ADB4, ADB3, ADB2, ADB1, ADB0};

    // Byte enables sit in the address bits below the word address
    wire [35:0] write_data  = WIDTH == 36 ? {dib, dia} : {18'd0, dia};
    wire [3:0]  write_bytes = WIDTH == 36 ? ada[3:0] : WIDTH == 18 ? {2'b00, ada[1:0]} : 4'b0001;

    reg  [35:0] memory [0:WORDS-1];
    reg  [35:0] array_q  = 36'd0;
    reg  [35:0] output_q = 36'd0;
    integer     lane;
    integer     word;

    // Configured contents are zero
    initial
        for (word = 0; word < WORDS; word = word + 1)
            memory[word] = 36'd0;

    // Write port A
    always @(posedge CLKA)
        if (CEA && WEA)
            for (lane = 0; lane < 4; lane = lane + 1)
                if (write_bytes[lane] && lane * 9 < WIDTH)
                    memory[ada[13:LOW]][lane * 9 +: 9] <= write_data[lane * 9 +: 9];

    // Read port B with its optional output register
    always @(posedge CLKB) begin
        if (WEB && CEB) begin
            $display("DP16KD: a write on port B is not modelled");
            $finish;
        end
        if (RSTB)
            array_q <= 36'd0;
        else if (CEB)
            array_q <= memory[adb[13:LOW]];
        if (RSTB)
            output_q <= 36'd0;
        else if (OCEB)
            output_q <= array_q;
    end

    wire [35:0] read_data = REGMODE_B == "OUTREG" ? output_q : array_q;
    wire [17:0] doa       = WIDTH == 36 ? read_data[17:0] : 18'd0;
    wire [17:0] dob       = WIDTH == 36 ? read_data[35:18] : read_data[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
