// ============================================================================
// mt_jobs.v  Per-entry job flags of a new hit
// ============================================================================

// An entry has a job when, for some layer of the entry that is the new hit's
// layer, every partner cell has a usable slot. A module of its own keeps
// every term to one LUT.
(* keep_hierarchy *)
module mt_jobs #(
    parameter ENTRIES = 28
) (
    input  wire [3:0]          head_row,    // layer of the new hit, one-hot
    input  wire [19:0]         some,
    output reg  [ENTRIES-1:0]  has_jobs
);

// The engine includes the same table, so this copy shadows it
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off VARHIDDEN */
`include "gen/shape_rom.vh"
/* verilator lint_on VARHIDDEN */
/* verilator lint_on UNUSEDPARAM */

    reg [15:0] word;
    reg [2:0]  offset_l, offset_p, k;
    reg        any_ok;
    integer    e, l, p;

    always @* begin
        offset_l = 3'd0;
        offset_p = 3'd0;
        k        = 3'd0;
        any_ok   = 1'b0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            word        = shape_word(e[5:0]);
            has_jobs[e] = 1'b0;
            for (l = 0; l < 4; l = l + 1)
                if (word[11 + l]) begin
                    any_ok   = head_row[l];
                    offset_l = {1'b0, word[3 + 2*l +: 2]};
                    for (p = 0; p < 4; p = p + 1)
                        if (p != l && word[11 + p]) begin
                            offset_p = {1'b0, word[3 + 2*p +: 2]};
                            k        = offset_p - offset_l + 3'd2;
                            any_ok   = any_ok & some[5*p + {29'd0, k}];
                        end
                    has_jobs[e] = has_jobs[e] | any_ok;
                end
        end
    end

endmodule
