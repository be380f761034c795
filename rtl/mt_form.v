// ============================================================================
// mt_form.v  Job flags of a new hit
// ============================================================================

// Kept as its own module so that the pop logic of the engine is not merged
// into these terms, which would put both on one path.
(* keep_hierarchy *)
module mt_form #(
    parameter ENTRIES = 28
) (
    input  wire [15:0]         store_valid, // {layer, j}
    input  wire [3:0]          head_row,    // one-hot
    input  wire [3:0]          head_column, // one-hot
    output reg  [ENTRIES-1:0]  has_jobs
);

// The engine includes the same table, so this copy shadows it
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off VARHIDDEN */
`include "gen/shape_rom.vh"
/* verilator lint_on VARHIDDEN */
/* verilator lint_on UNUSEDPARAM */

    integer l, k, c, e, p;

    // Valid slot per layer at cell offsets -2..+2 from the new hit, bit
    // 5 l + offset + 2, zero outside the group
    reg [19:0] near;

    always @* begin
        for (l = 0; l < 4; l = l + 1)
            for (k = 0; k < 5; k = k + 1) begin
                near[5*l + k] = 1'b0;
                for (c = 0; c < 4; c = c + 1)
                    if (c - k + 2 >= 0 && c - k + 2 <= 3)
                        near[5*l + k] = near[5*l + k] | (head_column[c - k + 2] && store_valid[4*l + c]);
            end
    end

    // An entry is a job when it holds the new hit's layer and every partner
    // cell has a valid slot
    reg [15:0] word;
    reg [2:0]  offset;
    reg        complete;

    always @* begin
        offset   = 3'd0;
        complete = 1'b0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            word        = shape_word(e[5:0]);
            has_jobs[e] = 1'b0;
            for (l = 0; l < 4; l = l + 1)
                if (word[11 + l]) begin
                    complete = head_row[l];
                    for (p = 0; p < 4; p = p + 1)
                        if (p != l && word[11 + p]) begin
                            offset   = {1'b0, word[3 + 2*p +: 2]} - {1'b0, word[3 + 2*l +: 2]} + 3'd2;
                            complete = complete & near[5*p + {29'd0, offset}];
                        end
                    has_jobs[e] = has_jobs[e] | complete;
                end
        end
    end

endmodule
