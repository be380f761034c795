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
    input  wire [1:0]          head_layer,
    input  wire [1:0]          head_j,
    input  wire [5:0]          head_cross,
    output wire [31:0]         usable,
    output reg  [39:0]         window,
    output wire [ENTRIES-1:0]  has_jobs,
    output wire [ENTRIES-1:0]  one_job
);

// The engine includes the same table, so this copy shadows it
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off VARHIDDEN */
`include "gen/shape_rom.vh"
/* verilator lint_on VARHIDDEN */
/* verilator lint_on UNUSEDPARAM */

    localparam E = ENTRIES;

    integer s, l, k;

    // A slot pairs with the new hit when it is valid and |dt| <= 16 modulo 64
    wire [5:0]  window_start = {head_cross[5:4] - 2'd1, head_cross[3:0]};

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_slot
            mt_near near (
                .valid  (store_valid[g]),
                .crossing (store_cross[6*g +: 6]),
                .start  (window_start),
                .usable (usable[g])
            );
        end
    endgenerate

    // Usable slots of each layer at cell offsets -2..+2 from the new hit,
    // bit 10 l + 2 (offset + 2) + slot, zero outside the group

    reg [2:0] column;

    always @* begin
        for (l = 0; l < 4; l = l + 1)
            for (k = 0; k < 5; k = k + 1)
                for (s = 0; s < 2; s = s + 1) begin
                    column = {1'b0, head_j} + k[2:0] - 3'd2;
                    window[10*l + 2*k + s] = (column <= 3'd3) ? usable[8*l + 2*column[1:0] + s] : 1'b0;
                end
    end

    // Per layer and cell offset: some slot usable, exactly one usable
    reg [19:0] some;
    reg [19:0] single;

    always @* begin
        for (l = 0; l < 4; l = l + 1)
            for (k = 0; k < 5; k = k + 1) begin
                some[5*l + k]   = window[10*l + 2*k] | window[10*l + 2*k + 1];
                single[5*l + k] = window[10*l + 2*k] ^ window[10*l + 2*k + 1];
            end
    end

    mt_jobs #(.ENTRIES(E)) jobs (
        .head_layer (head_layer),
        .some       (some),
        .single     (single),
        .has_jobs   (has_jobs),
        .one_job    (one_job)
    );

endmodule
