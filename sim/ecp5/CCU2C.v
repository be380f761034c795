// ============================================================================
// CCU2C.v  Behavioural ECP5 carry cell for simulation only
// ============================================================================

module CCU2C (
    input  wire CIN,
    input  wire A0,
    input  wire B0,
    input  wire C0,
    input  wire D0,
    input  wire A1,
    input  wire B1,
    input  wire C1,
    input  wire D1,
    output wire S0,
    output wire S1,
    output wire COUT
);

    parameter [15:0] INIT0     = 16'h0000;
    parameter [15:0] INIT1     = 16'h0000;
    parameter        INJECT1_0 = "YES";
    parameter        INJECT1_1 = "YES";

    // Each half's LUT4 gives the propagate term, and its first four
    // entries, a LUT2 of A and B, the generate term. An injected half
    // ignores the carry into its sum and generates nothing.
    localparam INJECT0 = INJECT1_0 == "YES";
    localparam INJECT1 = INJECT1_1 == "YES";

    wire propagate0 = INIT0[{D0, C0, B0, A0}];
    wire generate0  = INIT0[{2'b00, B0, A0}] && !INJECT0;
    wire carry0     = propagate0 ? CIN : generate0;

    wire propagate1 = INIT1[{D1, C1, B1, A1}];
    wire generate1  = INIT1[{2'b00, B1, A1}] && !INJECT1;

    assign S0   = propagate0 ^ (CIN && !INJECT0);
    assign S1   = propagate1 ^ (carry0 && !INJECT1);
    assign COUT = propagate1 ? carry0 : generate1;

endmodule
