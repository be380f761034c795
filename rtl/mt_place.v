// ============================================================================
// mt_place.v  Partner cell offsets of a shape entry
// ============================================================================

// For the layer of the new hit, the window index (cell offset + 2) of every
// partner layer of an entry, and which layers are partners. Kept as its own
// module so that synthesis builds it as a small table ahead of the window
// multiplexers.
(* keep_hierarchy *)
module mt_place (
    input  wire [4:0]  shape,
    input  wire [1:0]  layer,
    output reg  [11:0] index,      // 3 bits per layer
    output reg  [3:0]  partner
);

// The engine includes the same table, so this copy shadows it
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off VARHIDDEN */
`include "gen/shape_rom.vh"
/* verilator lint_on VARHIDDEN */
/* verilator lint_on UNUSEDPARAM */

    reg [15:0] w;
    reg [2:0]  own;
    integer q;

    always @* begin
        w   = shape_word({1'b0, shape});
        own = {1'b0, w[3 + 2*layer +: 2]};
        for (q = 0; q < 4; q = q + 1) begin
            index[3*q +: 3] = {1'b0, w[3 + 2*q +: 2]} - own + 3'd2;
            partner[q]      = w[11 + q] && q[1:0] != layer;
        end
    end

endmodule
