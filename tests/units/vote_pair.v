// ============================================================================
// vote_pair.v  Vote and its reference side by side
// ============================================================================

module vote_pair (
    input  wire             clk,
    input  wire             rst,
    input  wire             phase_next,
    input  wire [24*28-1:0] cand_n,
    input  wire [24*22-1:0] cand_n1,
    output wire [24:0]      result,
    output wire [24:0]      expected
);

    vote vote (
        .clk           (clk),
        .rst           (rst),
        .phase_next    (phase_next),
        .cand_n        (cand_n),
        .cand_n1       (cand_n1),
        .prim_quality  (result[24:23]),
        .prim_group    (result[22:18]),
        .prim_angle    (result[17:13]),
        .prim_count    (result[12:9]),
        .prim_links    (result[8:6]),
        .ev_strobe     (result[5]),
        .ev_duplicates (result[4:0])
    );

    vote_reference reference (
        .clk           (clk),
        .rst           (rst),
        .phase_next    (phase_next),
        .cand_n        (cand_n),
        .cand_n1       (cand_n1),
        .prim_quality  (expected[24:23]),
        .prim_group    (expected[22:18]),
        .prim_angle    (expected[17:13]),
        .prim_count    (expected[12:9]),
        .prim_links    (expected[8:6]),
        .ev_strobe     (expected[5]),
        .ev_duplicates (expected[4:0])
    );

endmodule
