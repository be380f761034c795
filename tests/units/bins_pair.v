// ============================================================================
// bins_pair.v  Reference and changed bin ring side by side
// ============================================================================

module bins_pair (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire [5:0]  cross_count,
    input  wire        cross_phase,
    input  wire        job_valid,
    input  wire        job_first,
    input  wire        job_last,
    input  wire        job_four,
    input  wire [15:0] job_hits,
    input  wire [5:0]  job_cross,
    input  wire        job_edge_late,
    input  wire        kept,
    input  wire        on_edge,
    input  wire [5:0]  bin,
    input  wire [4:0]  angle,
    input  wire [4:0]  residual,
    input  wire [7:0]  start,

    output wire [27:0] ref_cand_n,
    output wire [21:0] ref_cand_n1,
    output wire        ref_late,
    output wire        ref_ghost,
    output wire [27:0] dut_cand_n,
    output wire [21:0] dut_cand_n1,
    output wire        dut_late,
    output wire        dut_ghost,

    output wire        ref_apply,
    output wire        ref_raise,
    output wire        ref_push,
    output wire [4:0]  ref_apply_slot,
    output reg  [19:0] hard_case
);

    mt_bins_reference reference (
        .clk(clk), .rst(rst), .clear(clear), .cross_count(cross_count), .cross_phase(cross_phase),
        .job_valid(job_valid), .job_first(job_first), .job_last(job_last), .job_four(job_four),
        .job_hits(job_hits), .job_cross(job_cross), .job_edge_late(job_edge_late), .kept(kept),
        .on_edge(on_edge), .bin(bin), .angle(angle), .residual(residual), .start(start),
        .cand_n(ref_cand_n), .cand_n1(ref_cand_n1), .late(ref_late), .ghost(ref_ghost));

    mt_bins changed (
        .clk(clk), .rst(rst), .clear(clear), .cross_count(cross_count), .cross_phase(cross_phase),
        .job_valid(job_valid), .job_first(job_first), .job_last(job_last), .job_four(job_four),
        .job_hits(job_hits), .job_cross(job_cross), .job_edge_late(job_edge_late), .kept(kept),
        .on_edge(on_edge), .bin(bin), .angle(angle), .residual(residual), .start(start),
        .cand_n(dut_cand_n), .cand_n1(dut_cand_n1), .late(dut_late), .ghost(dut_ghost));

    // ========================================================================
    // Hard cases, seen in the reference
    // ========================================================================

    // The counts are taken from the reference's own nets, so they say what
    // the stimulus reached and not what the generator aimed at
    wire       apply      = reference.apply;
    wire [4:0] apply_slot = reference.apply_slot;
    wire       raise      = reference.raise;
    wire       push       = reference.push;
    wire [4:0] read_slot  = reference.read_slot;
    wire [1:0] next_entry = reference.ghost_next;

    assign ref_apply      = apply;
    assign ref_raise      = raise;
    assign ref_push       = push;
    assign ref_apply_slot = apply_slot;

    reg        apply_1, apply_2, raise_1, push_1, phase_1, rst_1;
    reg [4:0]  slot_1, slot_2;
    reg [1:0]  entry_1;
    reg        overwritten_valid;
    reg [5:0]  overwritten_bin;
    reg [11:0] overwritten_hits;
    reg [5:0]  count_1;

    always @(posedge clk) begin
        apply_1 <= apply;
        apply_2 <= apply_1;
        slot_1  <= apply_slot;
        slot_2  <= slot_1;
        raise_1 <= raise;
        push_1  <= push;
        entry_1 <= next_entry;
        phase_1 <= cross_phase;
        rst_1   <= rst;
        count_1 <= cross_count;
        overwritten_valid <= reference.ghost_valid[next_entry];
        overwritten_bin   <= reference.ghost_bin[6*next_entry +: 6];
        overwritten_hits  <= reference.ghost_hits[12*next_entry +: 12];
    end

    // Whether a ghost entry holds every present hit of the candidate latched
    // for bin n
    wire [26:0] early     = reference.early;
    wire        single    = early[26:25] == 2'd1;
    wire [11:0] new_hits  = reference.ghost_hits[12*entry_1 +: 12];
    wire [5:0]  old_age   = cross_count - overwritten_bin;

    function covers;
        input [11:0] entry;
        input [15:0] hits;
        integer layer;
        begin
            covers = 1'b1;
            for (layer = 0; layer < 4; layer = layer + 1)
                if (hits[4*layer + 3] && entry[3*layer +: 3] != hits[4*layer +: 3])
                    covers = 1'b0;
        end
    endfunction

    wire old_near = overwritten_valid && old_age >= 6'd20 && old_age <= 6'd52 && old_age != 6'd36;

    always @* begin
        hard_case = 20'd0;

        // Applies to one slot in consecutive cycles
        hard_case[0] = apply && apply_1 && apply_slot == slot_1;
        hard_case[1] = apply && apply_1 && apply_slot == slot_1 && raise_1 && !raise;

        // Apply against the readout of its slot, by the phase of the read
        hard_case[2] = apply && apply_slot == read_slot && cross_phase;
        hard_case[3] = apply && apply_slot == read_slot && !cross_phase;
        hard_case[4] = apply_1 && slot_1 == read_slot && cross_phase;
        hard_case[5] = apply_1 && slot_1 == read_slot && !cross_phase;
        hard_case[6] = apply_2 && slot_2 == read_slot && cross_phase;
        hard_case[7] = apply_2 && slot_2 == read_slot && !cross_phase;

        // Ghost rule on the entry pushed in the cycle before, and on the
        // live entry that this push overwrote
        hard_case[8]  = ref_ghost;
        hard_case[9]  = !cross_phase && push_1 && phase_1 && single && reference.near[entry_1] &&
                        covers(new_hits, early[15:0]);
        hard_case[10] = push && reference.ghost_valid[next_entry];
        hard_case[11] = !cross_phase && push_1 && phase_1 && single && old_near &&
                        covers(overwritten_hits, early[15:0]);

        // Clear and reset against work in flight
        hard_case[12] = clear && (reference.held || job_valid);
        hard_case[13] = clear && apply_1;
        hard_case[14] = rst && !rst_1 && apply_1;

        // Count wrap with live bins, late solutions, edge exclusion, full count
        hard_case[15] = cross_count == 6'd0 && count_1 == 6'd63 && reference.bin_valid != 32'd0;
        hard_case[16] = ref_late;
        hard_case[17] = job_valid && job_four && kept && on_edge && job_edge_late;
        hard_case[18] = apply && reference.same && reference.rank_old[3:0] == 4'd15;
        hard_case[19] = push;
    end

    // ========================================================================
    // Stimulus limits
    // ========================================================================

    // A solution is applied 15 to 35 crossings after its bin, or at 36 as
    // a late one (Design Specification, 8.7). The copies may rely on this,
    // so a stimulus outside it stops the run rather than fail a copy.
    wire [5:0] apply_age = cross_count - reference.sol_bin;

    always @(posedge clk) begin
        if (reference.applying && (apply_age < 6'd15 || apply_age > 6'd36)) begin
            $display("stimulus: solution of bin %0d applied at count %0d", reference.sol_bin, cross_count);
            $stop;
        end
        if (!rst && !rst_1 && (cross_phase == phase_1 || cross_count != count_1 + {5'd0, phase_1})) begin
            $display("stimulus: count %0d phase %0d after count %0d phase %0d", cross_count, cross_phase,
                     count_1, phase_1);
            $stop;
        end
    end

endmodule
