// ============================================================================
// mt_form.v  Usable partner slots and jobs of a new hit
// ============================================================================

// Kept as its own module so that the pop logic of the engine is not merged
// into these terms, which would put both on one path.
(* keep_hierarchy *)
module mt_form #(
    parameter ENTRIES = 28
) (
    input  wire [31:0]         store_valid,
    input  wire [191:0]        store_cross,
    input  wire [3:0]          head_row,    // one-hot
    input  wire [3:0]          head_column, // one-hot
    input  wire [5:0]          start,       // head crossing - 16
    output wire [31:0]         usable,
    output wire [ENTRIES-1:0]  has_jobs
);

// The engine includes the same table, so this copy shadows it
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off VARHIDDEN */
`include "gen/shape_rom.vh"
/* verilator lint_on VARHIDDEN */
/* verilator lint_on UNUSEDPARAM */

    localparam E = ENTRIES;

    integer l, k, c;

    // A slot pairs with the new hit when it is valid and |dt| <= 16 modulo 64
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_slot
            mt_near near (
                .valid  (store_valid[g]),
                .crossing (store_cross[6*g +: 6]),
                .start  (start),
                .usable (usable[g])
            );
        end
    endgenerate

    // Some slot usable per layer at cell offsets -2..+2 from the new hit,
    // bit 5 l + offset + 2, zero outside the group. The cell of the new hit
    // comes one-hot, so every bit is an OR of at most four terms.
    reg [19:0] some;

    always @* begin
        for (l = 0; l < 4; l = l + 1)
            for (k = 0; k < 5; k = k + 1) begin
                some[5*l + k] = 1'b0;
                for (c = 0; c < 4; c = c + 1)
                    if (c - k + 2 >= 0 && c - k + 2 <= 3)
                        some[5*l + k] = some[5*l + k] |
                                        (head_column[c - k + 2] && (usable[8*l + 2*c] || usable[8*l + 2*c + 1]));
            end
    end

    mt_jobs #(.ENTRIES(E)) jobs (
        .head_row   (head_row),
        .some       (some),
        .has_jobs   (has_jobs)
    );

endmodule
