// ============================================================================
// mt_near.v  Window test of one stored slot
// ============================================================================

// One slot against the window start: |dt| <= 16 modulo 64 is
// crossing - start in 0..32 modulo 64
(* keep_hierarchy *)
module mt_near (
    input  wire       valid,
    input  wire [5:0] crossing,
    input  wire [5:0] start,
    output wire       usable
);

    wire [5:0] distance = crossing - start;
    wire       low_zero;

    mt_zero low (.value(distance[3:0]), .zero(low_zero));

    assign usable = valid && (!distance[5] || (!distance[4] && low_zero));

endmodule
