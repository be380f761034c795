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

    // Each equals the decoder's register in every cycle. Target d is the
    // crossing C - 12 + d of a hit that is due d crossings after its frame.
    // The targets follow the count from its own register, not from the
    // decoder's next value, which comes late from the timing pins. They are
    // wrong only in the first cycle after the count loads, when the link
    // receivers still give no hit.
    reg [15:0]   cross_count;
    reg [5*16-1:0] targets;
    reg          cross_phase;
    reg          clear;
    integer      target;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cross_count <= 16'd0;
            targets     <= {5*16{1'b0}};
            cross_phase <= 1'b0;
            clear       <= 1'b0;
        end else begin
            cross_count <= count_next;
            for (target = 0; target < 5; target = target + 1)
                targets[16*target +: 16] <= cross_count + {15'd0, cross_phase} - 16'd12 + target[15:0];
            cross_phase <= phase_next;
            clear       <= clear_next;
        end
    end

    // ========================================================================
    // Release hold at the count start and after resynchronization
    // ========================================================================

    // Hits of crossings before the count start, and after a clear those
    // before C0, are never released. The early part of crossing t is decided
    // in phase 0 of t + 11 and its late part a crossing later, so the early
    // part is held back by count until the count has reached 11 after its
    // start and until 11 crossings after a clear, and the late part follows
    // the early part of its own crossing.
    reg  [3:0] hold;
    reg        held;
    reg        started;
    reg        early_before;
    wire       release_early = sync_ok & ~clear & ~held & started;
    wire       release_late  = sync_ok & ~clear & early_before;

    always @(posedge clk) begin
        if (rst)
            started <= 1'b0;
        else if (sync_ok && cross_phase && cross_count == 16'd10)
            started <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            hold <= 4'd0;
            held <= 1'b0;
        end else if (clear) begin
            hold <= 4'd10;
            held <= 1'b1;
        end else if (~cross_phase && hold != 4'd0) begin
            hold <= hold - 4'd1;
            held <= hold != 4'd1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            early_before <= 1'b0;
        else if (~cross_phase)
            early_before <= release_early;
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

    // Oldest release first, then the oldest frame of that release
    function [6:1] pick_of;
        input [6:1]  queued;
        input [11:0] since;
        reg   [1:0]  oldest;
        reg   [6:1]  eldest;
        integer      k;
        begin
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
                pick_of[k] = eldest[k] && (eldest >> k) == 6'd0;
        end
    endfunction

    wire [2:0]      pop_valid;
    wire [3*PW-1:0] pop_data;
    wire [3*NP-1:0] pop_ports;

    genvar link;
    generate
        for (link = 0; link < 3; link = link + 1) begin : g_link

            // Incoming frame C-8. A timely hit of crossing t comes in a frame
            // f from t to t + 4 and is due for release t + 4 - f crossings
            // after its frame arrives, which is kept one-hot. The crossing is
            // matched against five registered targets rather than
            // subtracted, to keep a carry chain off the route from the link
            // receiver.
            wire [5:0]  in_chan   = hit[24*link + 18 +: 6];
            wire [2:0]  in_fine   = hit[24*link + 3 +: 3];
            wire [15:0] in_cross  = hit_cross[16*link +: 16];
            wire        in_enable = hit_enabled[link];
            reg  [4:0]  in_timely;
            integer     d;

            always @(*)
                for (d = 0; d < 5; d = d + 1)
                    in_timely[d] = hit_valid[link] && frame_ok[link] && in_cross == targets[16*d +: 16];

            wire          timely   = in_timely != 5'd0;
            wire [4:0]    in_due   = in_timely & {5{in_enable}};
            wire [1:0]    in_minus = in_chan[1:0] - 2'd1;
            wire [1:0]    in_plus  = in_chan[1:0] + 2'd1;
            wire [EW-1:0] incoming = {in_due, in_chan[5:4], in_minus, in_plus, in_cross[5:0], in_fine};

            // Frames by age, moved at the end of phase 0. From phase 1 of C
            // to phase 0 of C + 1, entry a holds frame C - 7 - a, ring entry
            // a - 1 for a up to 3 and the payload alone for ages 4 to 6.
            reg [3*EW-1:0] ring;
            reg [3*PW-1:0] ring_old;

            always @(posedge clk) begin
                if (rst)
                    ring <= {3*EW{1'b0}};
                else if (~cross_phase)
                    ring <= {ring[2*EW-1:0], incoming};
                if (~cross_phase)
                    ring_old <= {ring_old[2*PW-1:0], ring[2*EW +: PW]};
            end

            wire [6*PW-1:0] by_age = {ring_old, ring[2*EW +: PW], ring[EW +: PW], ring[0 +: PW]};

            // The group ports of every frame are decoded as it arrives and
            // kept beside it, so no decode follows the head selection on the
            // path to the port registers by the engines.
            wire [NP-1:0]   in_ports = ports_of(link, in_chan[3:0]);
            reg  [6*NP-1:0] ports_ring;

            always @(posedge clk)
                if (~cross_phase)
                    ports_ring <= {ports_ring[5*NP-1:0], in_ports};

            // Release. In phase 1 of C the frames of entries 1 to 4 release
            // their hits of crossing C - 11 (frames C - 11 to C - 8), and
            // entry 1 its hit of crossing C - 12 (frame C - 8, the last frame
            // of that crossing). Both enter the FIFO at the move that ends
            // phase 0, so the pop never waits for the frame's arrival. The
            // late part has the release age of the early part of its own
            // crossing, one crossing, so it leaves after it and ahead of the
            // crossing after.
            wire [4*EW-1:0] moving = {ring, incoming};
            reg  [4:1]      due_early;
            wire            due_late = moving[PW];
            integer         e;

            always @(*)
                for (e = 1; e < 5; e = e + 1)
                    due_early[e] = moving[EW*(e-1) + PW + e];

            wire [4:1] enter_early = {4{release_early}} & due_early;
            wire       enter_late  = release_late && due_late;

            // The release FIFO is kept as a queued flag and the crossings
            // since release on every frame of the ring. Hits leave from the
            // oldest release first and within one release from the oldest
            // frame first, which is the order in which a FIFO is filled.
            // The choice is registered, so the head leaves its frame in two
            // LUT levels. It is formed for the next queue state from the
            // present one: at the move every entry left queued is older than
            // the frames that enter, so a new frame is chosen only when no
            // older entry is left. The clear and the count start, which come
            // from across the device, gate it last.
            reg [6:1]  queued;
            reg [11:0] since;
            reg [6:1]  pick;
            reg [6:1]  queued_next;
            reg [11:0] since_next;
            reg [6:1]  entering_pick;
            integer    age;

            wire [6:1] left        = queued & ~pick;
            wire       kill        = rst || clear || !sync_ok;
            wire [6:1] kept_pick   = pick_of(left, since);
            /* verilator lint_off UNUSEDSIGNAL */
            wire [6:1] moved_pick  = pick_of({1'b0, left[5:1]}, {2'b00, since[9:0]});
            /* verilator lint_on UNUSEDSIGNAL */
            wire       early_open  = ~held & started;
            wire       left_older  = left[5:1] != 5'd0;

            always @(*) begin
                entering_pick = 6'd0;
                if (early_before && due_late)
                    entering_pick[1] = 1'b1;
                else if (early_open && due_early[4])
                    entering_pick[4] = 1'b1;
                else if (early_open && due_early[3])
                    entering_pick[3] = 1'b1;
                else if (early_open && due_early[2])
                    entering_pick[2] = 1'b1;
                else if (early_open && due_early[1])
                    entering_pick[1] = 1'b1;
            end

            always @(*) begin
                queued_next = left;
                since_next  = since;
                age         = 0;
                if (kill) begin
                    queued_next = 6'd0;
                end else if (!cross_phase) begin
                    queued_next     = {left[5:1], enter_early[1] | enter_late} | {2'b00, enter_early[4:2], 1'b0};
                    since_next[1:0] = {1'b0, enter_late};
                    for (age = 2; age < 5; age = age + 1)
                        since_next[2*(age-1) +: 2] = enter_early[age] ? 2'd0 : since[2*(age-2) +: 2] + 2'd1;
                    for (age = 5; age < 7; age = age + 1)
                        since_next[2*(age-1) +: 2] = since[2*(age-2) +: 2] + 2'd1;
                end
            end

            always @(posedge clk) begin
                queued <= queued_next;
                since  <= since_next;
                if (kill)
                    pick <= 6'd0;
                else if (cross_phase)
                    pick <= kept_pick;
                else if (left_older)
                    pick <= {moved_pick[5:1], 1'b0};
                else
                    pick <= entering_pick;
            end

            reg  [PW-1:0] head;
            reg  [NP-1:0] head_ports;
            integer k;

            always @(*) begin
                head       = {PW{1'b0}};
                head_ports = {NP{1'b0}};
                for (k = 1; k < 7; k = k + 1) begin
                    head       = head | ({PW{pick[k]}} & by_age[PW*(k-1) +: PW]);
                    head_ports = head_ports | ({NP{pick[k]}} & ports_ring[NP*(k-1) +: NP]);
                end
            end

            wire pop = sync_ok && !clear && queued != 6'd0;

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

`ifndef SYNTHESIS
            always @(posedge clk)
                if (!rst && pick != pick_of(queued, since)) begin
                    $display("hit release: link %0d registered choice differs from its queue", link);
                    $stop;
                end

            // A queued hit must leave before its frame leaves the ring and
            // before its count of crossings since release wraps
            always @(posedge clk)
                if (!rst && !clear && sync_ok && !cross_phase &&
                    ((left[6]) || (|(left[5:1] & {since[9], since[7], since[5], since[3], since[1]}
                                               & {since[8], since[6], since[4], since[2], since[0]})))) begin
                    $display("hit release: link %0d kept a hit beyond its ring or its crossing count", link);
                    $stop;
                end
`endif
        end
    endgenerate

    // ========================================================================
    // Transport stage
    // ========================================================================

    // The pop leaves through registers of each link before it crosses the
    // device to the group ports, so neither cycle has both the head choice
    // and the long route. Each port has its own load flag, and the data has
    // one kept copy for every three ports of a link and one for its second
    // ports, so no single flip-flop drives the loads of a whole link. A pop
    // in the cycle before a resync clear is dropped here, as the clear
    // reaches the engines a cycle too early to stop it.
    localparam COPIES = 4;

    // link 0 has no second ports, so its last copy is left out
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3*COPIES*PW-1:0] moved_data;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [3*NP-1:0]        moved_load;

    integer route;

    always @(posedge clk) begin
        for (route = 0; route < 3; route = route + 1)
            if (rst)
                moved_load[NP*route +: NP] <= {NP{1'b0}};
            else
                moved_load[NP*route +: NP] <= pop_ports[NP*route +: NP] & {NP{pop_valid[route] & ~clear_next}};
    end

    genvar link_copy, copy;
    generate
        for (link_copy = 0; link_copy < 3; link_copy = link_copy + 1) begin : g_moved
            for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
                if (copy < COPIES - 1 || link_copy > 0) begin : g_word
                    copy_word #(.WIDTH(PW)) word (
                        .clk (clk),
                        .d   (pop_data[PW*link_copy +: PW]),
                        .q   (moved_data[PW*(COPIES*link_copy + copy) +: PW])
                    );
                end else begin : g_none
                    assign moved_data[PW*(COPIES*link_copy + copy) +: PW] = {PW{1'b0}};
                end
            end
        end
    endgenerate

    // ========================================================================
    // Router to group ports
    // ========================================================================

    // Every group port has its own register, loaded with the hit in the
    // cycle after the pop, so the placer can put it next to its engine. Its
    // load comes from its own flag. The data registers load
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
            wire [PW-1:0] data_a = moved_data[PW*(COPIES*LINK_A + BIT_A/3) +: PW];
            /* verilator lint_on UNUSEDSIGNAL */
            wire [1:0]    j_a    = LOW_A[1:0] == 2'd1 ? data_a[PW-3:PW-4] : data_a[PW-5:PW-6];

            reg           valid_a;
            reg  [12:0]   hit_a;

            wire          load_a = moved_load[NP*LINK_A + BIT_A];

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
                wire [PW-1:0] data_b = moved_data[PW*(COPIES*LINK_B + COPIES - 1) +: PW];
                /* verilator lint_on UNUSEDSIGNAL */
                wire [1:0]    j_b    = LOW_B[1:0] == 2'd1 ? data_b[PW-3:PW-4] : data_b[PW-5:PW-6];

                reg           valid_b;
                reg  [12:0]   hit_b;

                wire          load_b = moved_load[NP*LINK_B + BIT_B];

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
