// ============================================================================
// hit_release.v  Per-link hit release FIFOs and group router
// ============================================================================

module hit_release (
    input  wire              clk,
    input  wire              rst,
    input  wire              clear_next,
    input  wire              sync_ok,
    input  wire [15:0]       count_next,
    input  wire              phase_next,

    input  wire [2:0]        frame_ok,
    input  wire [2:0]        hit_valid,
    // CRC and in-orbit crossing bits are consumed by the link receiver
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3*24-1:0]   hit,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3*16-1:0]   hit_cross,
    input  wire [2:0]        hit_enabled,

    output wire [23:0]       grp_a_valid,
    output wire [24*13-1:0]  grp_a_hit,
    output wire [23:0]       grp_b_valid,
    output wire [24*13-1:0]  grp_b_hit,

    output reg  [3*3-1:0]    masked_count
);

    // Entry {valid, enabled, due_age[2:0], payload}
    localparam EW = 20;
    // Payload {layer[1:0], cell - 1, cell + 1, cross[5:0], fine[2:0]}, with
    // the low two bits of the board cell, which give the local cell index j
    // of every group port
    localparam PW = 15;

    // Every frame gives at most one entry and every entry is due within four
    // crossings of its arrival, so at most 5 hits are queued after a release
    // and each leaves within four cycles, by age 6. An 8-deep FIFO would
    // never fill.

    // ========================================================================
    // Own copies of the count, phase and clear
    // ========================================================================

    // Each equals the decoder's register in every cycle
    reg [15:0] cross_count;
    reg        cross_phase;
    reg        clear;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cross_count <= 16'd0;
            cross_phase <= 1'b0;
            clear       <= 1'b0;
        end else begin
            cross_count <= count_next;
            cross_phase <= phase_next;
            clear       <= clear_next;
        end
    end

    // ========================================================================
    // Release hold at the count start and after resynchronization
    // ========================================================================

    // Hits of crossings before the count start, and after a clear those
    // before C0, are never released. Those releases fall in the first 12
    // crossings of the count and in the 12 crossings from the clear on, so
    // they are held back by count. The count reaches 11 once after it starts.
    reg  [3:0] hold;
    reg        held;
    reg        started;
    wire       release_ok = sync_ok & ~clear & ~cross_phase & ~held & started;

    always @(posedge clk) begin
        if (rst)
            started <= 1'b0;
        else if (sync_ok && cross_phase && cross_count == 16'd11)
            started <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            hold <= 4'd0;
            held <= 1'b0;
        end else if (clear) begin
            hold <= 4'd11;
            held <= 1'b1;
        end else if (~cross_phase && hold != 4'd0) begin
            hold <= hold - 4'd1;
            held <= hold != 4'd1;
        end
    end

    // ========================================================================
    // Group ports of each link
    // ========================================================================

    // Port a takes the lower link of a group and port b the higher one.
    // Groups fed by a single link use port a only. Link k feeds port a of
    // groups FIRST_A(k) to FIRST_A(k) + 8 at most, and port b of groups
    // FIRST_B(k) and FIRST_B(k) + 1 (links 1 and 2).
    localparam NP = 11;

    function integer first_a;
        input integer link;
        first_a = link == 0 ? 0 : link == 1 ? 9 : 17;
    endfunction

    function integer first_b;
        input integer link;
        first_b = link == 1 ? 7 : 15;
    endfunction

    function integer link_a;
        input integer group;
        link_a = group <= 8 ? 0 : group <= 16 ? 1 : 2;
    endfunction

    // Ports of a link that take a hit of a board cell. Group g covers board
    // cells 2g - 1 - 16k to 2g + 2 - 16k of link k.
    function [NP-1:0] ports_of;
        input integer link;
        input [3:0]   board_cell;
        integer i;
        integer group;
        integer low;
        integer position;
        begin
            ports_of = {NP{1'b0}};
            position = {28'd0, board_cell};
            for (i = 0; i < 9; i = i + 1) begin
                group = first_a(link) + i;
                low   = 2 * group - 1 - 16 * link;
                if (group < 24 && link_a(group) == link && position >= low && position <= low + 3)
                    ports_of[i] = 1'b1;
            end
            for (i = 0; i < 2; i = i + 1) begin
                group = first_b(link) + i;
                low   = 2 * group - 1 - 16 * link;
                if (link != 0 && position >= low && position <= low + 3)
                    ports_of[9 + i] = 1'b1;
            end
        end
    endfunction

    // ========================================================================
    // Per-link frame ring and release FIFO
    // ========================================================================

    wire [2:0]      pop_valid;
    wire [3*PW-1:0] pop_data;
    wire [3*NP-1:0] pop_ports;

    genvar link;
    generate
        for (link = 0; link < 3; link = link + 1) begin : g_link

            // Incoming frame C-8
            wire [5:0]  in_chan  = hit[24*link + 18 +: 6];
            wire [2:0]  in_fine  = hit[24*link + 3 +: 3];
            wire [15:0] in_cross = hit_cross[16*link +: 16];
            wire [15:0] age_diff = cross_count - in_cross;
            wire        in_window = (age_diff >= 16'd8) && (age_diff <= 16'd12);
            wire [2:0]  due_age   = 3'd4 - age_diff[2:0];
            wire        timely    = hit_valid[link] & frame_ok[link] & in_window;
            wire        in_enable = hit_enabled[link];
            wire [1:0]    in_minus = in_chan[1:0] - 2'd1;
            wire [1:0]    in_plus  = in_chan[1:0] + 2'd1;
            wire [EW-1:0] incoming = {timely, in_enable, due_age, in_chan[5:4], in_minus, in_plus,
                                      in_cross[5:0], in_fine};

            // Frames by age. The incoming frame C-8 is age 0 and ring entry
            // k-1 holds age k. Ages 5 and 6 keep only the payload, for hits
            // still queued after their release.
            reg [4*EW-1:0] ring;
            reg [2*PW-1:0] ring_old;

            always @(posedge clk) begin
                if (rst)
                    ring <= {4*EW{1'b0}};
                else if (~cross_phase)
                    ring <= {ring[3*EW-1:0], incoming};
                if (~cross_phase)
                    ring_old <= {ring_old[PW-1:0], ring[3*EW +: PW]};
            end

            wire [7*PW-1:0] by_age = {ring_old, ring[3*EW +: PW], ring[2*EW +: PW],
                                      ring[EW +: PW], ring[0 +: PW], incoming[PW-1:0]};

            // The group ports of every frame are decoded as it arrives and
            // kept beside it, so no decode follows the head selection on the
            // path to the port registers by the engines.
            wire [NP-1:0]   in_ports = ports_of(link, in_chan[3:0]);
            reg  [6*NP-1:0] ports_ring;

            always @(posedge clk)
                if (~cross_phase)
                    ports_ring <= {ports_ring[5*NP-1:0], in_ports};

            wire [7*NP-1:0] ports_by_age = {ports_ring, in_ports};

            // Release candidates. The frame of age a releases its hit when it
            // is due at age a, so frames C-12 .. C-8 are ages 4 .. 0. Ages 1
            // to 4 stay in place from phase 1 of C-1 to phase 0 of C, so
            // their due flags are registered in phase 1. The incoming frame
            // is tested by equality to keep the subtraction off the path to
            // the group ports. The wire mask is applied as the frame arrives,
            // from the enable bit that the link receiver looks up with the
            // hit.
            reg [4:1] due_held;
            reg [4:0] due;
            integer   a;
            integer   held_age;

            always @(posedge clk)
                if (rst)
                    due_held <= 4'd0;
                else if (cross_phase)
                    for (held_age = 1; held_age < 5; held_age = held_age + 1)
                        due_held[held_age] <= ring[EW*held_age-1] && ring[EW*held_age-2] &&
                                              ring[EW*held_age-3 -: 3] == held_age[2:0];

            always @(*) begin
                due[0] = hit_valid[link] && frame_ok[link] && in_enable &&
                         in_cross == cross_count - 16'd12;
                for (a = 1; a < 5; a = a + 1)
                    due[a] = due_held[a];
            end

            wire [4:0] take = {5{release_ok}} & due;

            // The release FIFO is kept as a queued flag and the crossings
            // since release on every frame of the ring. Hits leave from the
            // oldest release first and within one release from the oldest
            // frame first, which is the order in which a FIFO is filled.
            // Hits queued earlier always precede the ones released now.
            reg [6:1]  queued;
            reg [11:0] since;

            reg [1:0]    oldest;
            reg [6:1]    eldest;
            reg [6:1]    pick_old;
            reg [4:0]    pick_new;
            integer k;

            always @(*) begin
                oldest = 2'd0;
                for (k = 1; k < 7; k = k + 1)
                    if (queued[k] && since[2*(k-1)+1])
                        oldest[1] = 1'b1;
                for (k = 1; k < 7; k = k + 1)
                    if (queued[k] && since[2*(k-1)+1] == oldest[1] && since[2*(k-1)])
                        oldest[0] = 1'b1;

                for (k = 1; k < 7; k = k + 1)
                    eldest[k] = queued[k] && since[2*(k-1) +: 2] == oldest;
                for (k = 1; k < 7; k = k + 1)
                    pick_old[k] = eldest[k] && (eldest >> k) == 6'd0;
                for (k = 0; k < 5; k = k + 1)
                    pick_new[k] = take[k] && (take >> (k + 1)) == 5'd0;
            end

            wire          any_old = queued != 6'd0;
            wire [6:0]    waiting = {queued, 1'b0} | {2'b00, take};
            wire [6:0]    pick    = any_old ? {pick_old, 1'b0} : {2'b00, pick_new};
            reg  [PW-1:0] head;
            reg  [NP-1:0] head_ports;

            always @(*) begin
                head       = {PW{1'b0}};
                head_ports = {NP{1'b0}};
                for (k = 0; k < 7; k = k + 1) begin
                    head       = head | ({PW{pick[k]}} & by_age[PW*k +: PW]);
                    head_ports = head_ports | ({NP{pick[k]}} & ports_by_age[NP*k +: NP]);
                end
            end

            wire          pop     = sync_ok && !clear && waiting != 7'd0;
            integer age;

            always @(posedge clk) begin
                if (rst || clear || !sync_ok) begin
                    queued <= 6'd0;
                end else if (!cross_phase) begin
                    queued <= waiting[5:0] & ~pick[5:0];
                    since[1:0]   <= 2'd1;
                    for (age = 2; age < 6; age = age + 1)
                        since[2*(age-1) +: 2] <= take[age-1] ? 2'd1 : since[2*(age-2) +: 2] + 2'd1;
                    since[11:10] <= since[9:8] + 2'd1;
                end else begin
                    queued <= waiting[6:1] & ~pick[6:1];
                end
            end

            // Masked hits are counted as their frame arrives
            always @(posedge clk) begin
                if (rst)
                    masked_count[3*link +: 3] <= 3'd0;
                else
                    masked_count[3*link +: 3] <= {2'b00, sync_ok & ~cross_phase & timely & ~in_enable};
            end

            assign pop_valid[link]          = pop;
            assign pop_data[PW*link +: PW]  = head;
            assign pop_ports[NP*link +: NP] = head_ports;
        end
    endgenerate

    // ========================================================================
    // Router to group ports
    // ========================================================================

    // Every group port has its own register, loaded with the hit in the
    // cycle of the pop, so the placer can put it next to its engine. Its
    // load comes from the port bits of the head. The data registers load
    // only with their own port's hit, which also keeps synthesis from merging
    // the copies of one link. The ports do not depend on the clear, because
    // the engines gate their queues with it.

    genvar group;
    generate
        for (group = 0; group < 24; group = group + 1) begin : g_group
            localparam integer LINK_A = (group <= 8) ? 0 : (group <= 16) ? 1 : 2;
            localparam integer LINK_B = (group <= 8) ? 1 : 2;
            localparam         HAS_B  = (group == 7) || (group == 8) || (group == 15) || (group == 16);
            localparam integer LOW_A  = 2 * group - 1 - 16 * LINK_A;
            localparam integer LOW_B  = 2 * group - 1 - 16 * LINK_B;
            localparam integer BIT_A  = group - first_a(LINK_A);
            localparam integer BIT_B  = 9 + group - first_b(LINK_B);

            // A port whose first board cell is 1 modulo 4 takes cell - 1 as
            // j, one whose first cell is 3 modulo 4 takes cell + 1
            /* verilator lint_off UNUSEDSIGNAL */
            wire [PW-1:0] data_a = pop_data[PW*LINK_A +: PW];
            /* verilator lint_on UNUSEDSIGNAL */
            wire [1:0]    j_a    = LOW_A[1:0] == 2'd1 ? data_a[PW-3:PW-4] : data_a[PW-5:PW-6];

            reg           valid_a;
            reg  [12:0]   hit_a;

            wire          load_a = pop_valid[LINK_A] && pop_ports[NP*LINK_A + BIT_A];

            always @(posedge clk) begin
                if (rst)
                    valid_a <= 1'b0;
                else
                    valid_a <= load_a;
                if (load_a)
                    hit_a <= {data_a[PW-1:PW-2], j_a, data_a[8:0]};
            end

            assign grp_a_valid[group]        = valid_a;
            assign grp_a_hit[13*group +: 13] = hit_a;

            if (HAS_B) begin : g_port_b
                /* verilator lint_off UNUSEDSIGNAL */
                wire [PW-1:0] data_b = pop_data[PW*LINK_B +: PW];
                /* verilator lint_on UNUSEDSIGNAL */
                wire [1:0]    j_b    = LOW_B[1:0] == 2'd1 ? data_b[PW-3:PW-4] : data_b[PW-5:PW-6];

                reg           valid_b;
                reg  [12:0]   hit_b;

                wire          load_b = pop_valid[LINK_B] && pop_ports[NP*LINK_B + BIT_B];

                always @(posedge clk) begin
                    if (rst)
                        valid_b <= 1'b0;
                    else
                        valid_b <= load_b;
                    if (load_b)
                        hit_b <= {data_b[PW-1:PW-2], j_b, data_b[8:0]};
                end

                assign grp_b_valid[group]        = valid_b;
                assign grp_b_hit[13*group +: 13] = hit_b;
            end else begin : g_no_port_b
                assign grp_b_valid[group]        = 1'b0;
                assign grp_b_hit[13*group +: 13] = 13'd0;
            end
        end
    endgenerate

endmodule
