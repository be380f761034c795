// ============================================================================
// mt_engine.v  One-lane mean-timer engine for one cell group
// ============================================================================

// GROUP names the instance for the top level and the testbench; the engine
// itself does not depend on it.
/* verilator lint_off UNUSEDPARAM */
module mt_engine #(
    parameter GROUP     = 0,
    parameter TWO_PORTS = 1,
    parameter ITEM_FILE = "rtl/gen/item_rom.mem",
    parameter CORR_FILE = "rtl/gen/corr_rom.mem"
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire [5:0]  decoder_count,
    input  wire        decoder_phase,

    input  wire        hit_a_valid,
    input  wire [12:0] hit_a,
    // Port b is read only by engines built with TWO_PORTS
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        hit_b_valid,
    input  wire [12:0] hit_b,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire [27:0] cand_n,
    output wire [21:0] cand_n1,

    output wire        ev_overflow,
    output wire        ev_cut,
    output wire        ev_displaced,
    output wire        ev_out_of_window,
    output wire        ev_ghost,
    output wire        ev_queue_full,
    output wire        ev_late,

    output wire        dbg_issue,
    output wire [4:0]  dbg_entry,
    output wire [2:0]  dbg_combo,
    output wire        dbg_half
);

`include "gen/shape_rom.vh"
/* verilator lint_on UNUSEDPARAM */

    localparam E = SHAPE_ENTRIES;

    // Entries with three and with four lateralities, every other entry has two
    /* verilator lint_off UNUSEDSIGNAL */
    function [E-1:0] lateralities_at_least;
        input integer count;
        integer e;
        reg [15:0] w;
        begin
            lateralities_at_least = {E{1'b0}};
            for (e = 0; e < E; e = e + 1) begin
                w = shape_word(e[5:0]);
                lateralities_at_least[e] = {29'd0, w[2:0]} >= count;
            end
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    localparam [E-1:0] THREE = lateralities_at_least(3);
    localparam [E-1:0] FOUR  = lateralities_at_least(4);

    // Own copy of the crossing count and phase. The decoder's registers
    // reach the engine through the relay of its six engines and a register
    // of its own, so each route across the device has a whole cycle. The
    // held count is two cycles old when the sum of the next count is formed,
    // which gives the count of three cycles back, and the count rises once
    // from phase 1 to phase 0, so that count plus one plus the current phase
    // is the next count. The held phase is the current one and the
    // registered copy inverts it. The copy equals the decoder's in every
    // cycle, except in the three cycles after the count is loaded at its
    // start, when the store, the queue and the bins are still empty.
    reg [5:0] count_held;
    reg       phase_held;
    reg [5:0] now;
    reg       cross_phase;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            count_held  <= 6'd0;
            phase_held  <= 1'b0;
            now         <= 6'd0;
            cross_phase <= 1'b0;
        end else begin
            count_held  <= decoder_count;
            phase_held  <= decoder_phase;
            now         <= count_held + 6'd1 + {5'd0, cross_phase};
            cross_phase <= !phase_held;
        end
    end

    // The bin ring and the store ageing have their own copies of the count
    // and phase, so that each copy is placed beside its own loads
    wire [5:0] bins_now;
    wire       bins_phase;
    wire       store_phase;

    mt_count bins_count (
        .clk        (clk),
        .rst        (rst),
        .count_held (count_held),
        .phase_held (phase_held),
        .count      (bins_now),
        .phase      (bins_phase)
    );

    copy_register store_copy (
        .clk (clk),
        .rst (rst),
        .d   (!phase_held),
        .q   (store_phase)
    );

    integer l, s;

    // ========================================================================
    // Hit queue
    // ========================================================================

    reg  [3:0]  queued;
    reg  [2:0]  queue_write;
    reg  [2:0]  queue_read;
    (* keep *)
    wire        pop;

    wire        take_a      = hit_a_valid && !clear && queued != 4'd8;
    wire        take_b;
    wire [2:0]  second_read = queue_read + 3'd1;
    wire [12:0] second;
    wire [12:0] arriving;

    generate
        if (TWO_PORTS) begin : g_two_ports
            // Two banks by position parity, so the hits of both ports in one
            // cycle land in different banks.
            reg [12:0] queue_even [0:3];
            reg [12:0] queue_odd  [0:3];

            wire [3:0] after_a = queued + {3'd0, take_a};
            wire [2:0] place_a = queue_write;
            wire [2:0] place_b = queue_write + {2'd0, take_a};

            assign take_b = hit_b_valid && !clear && after_a != 4'd8;

            wire        even_from_a = take_a && !place_a[0];
            wire        even_write  = even_from_a || (take_b && !place_b[0]);
            wire [1:0]  even_place  = even_from_a ? place_a[2:1] : place_b[2:1];
            wire [12:0] even_data   = even_from_a ? hit_a : hit_b;
            wire        odd_from_a  = take_a && place_a[0];
            wire        odd_write   = odd_from_a || (take_b && place_b[0]);
            wire [1:0]  odd_place   = odd_from_a ? place_a[2:1] : place_b[2:1];
            wire [12:0] odd_data    = odd_from_a ? hit_a : hit_b;

            always @(posedge clk) begin
                if (even_write)
                    queue_even[even_place] <= even_data;
                if (odd_write)
                    queue_odd[odd_place] <= odd_data;
            end

            assign second   = second_read[0] ? queue_odd[second_read[2:1]] : queue_even[second_read[2:1]];
            assign arriving = take_a ? hit_a : hit_b;
        end else begin : g_one_port
            reg [12:0] queue [0:7];

            assign take_b = 1'b0;

            always @(posedge clk)
                if (take_a)
                    queue[queue_write] <= hit_a;

            assign second   = queue[second_read];
            assign arriving = hit_a;
        end
    endgenerate

    // The pop comes late in the cycle, so it only picks between sums made
    // without it
    wire [3:0] queued_in = queued + {3'd0, take_a} + {3'd0, take_b};

    always @(posedge clk) begin
        if (rst || clear) begin
            queued      <= 4'd0;
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
        end else begin
            queued      <= pop ? queued_in - 4'd1 : queued_in;
            queue_write <= queue_write + {2'd0, take_a} + {2'd0, take_b};
            queue_read  <= queue_read + {2'd0, pop};
        end
    end

    // The head is kept in a register, loaded from the entry after it on a
    // pop, or from the arriving hit when the queue runs short. The pop only
    // enables the load, because the choice of the next head follows from
    // the queue count alone.
    wire        load_head   = pop || queued == 4'd0;
    wire [12:0] head_next   = queued >= 4'd2 ? second : arriving;
    reg  [12:0] head;
    reg  [3:0]  head_column;    // cell of the head, one-hot
    reg  [3:0]  head_row;       // layer of the head, one-hot

    always @(posedge clk) begin
        if (load_head) begin
            head        <= head_next;
            head_column <= 4'b0001 << head_next[10:9];
            head_row    <= 4'b0001 << head_next[12:11];
        end
    end

    wire [1:0]  head_layer = head[12:11];
    wire [1:0]  head_j     = head[10:9];
    wire [5:0]  head_cross = head[8:3];
    wire [2:0]  head_fine  = head[2:0];

    // ========================================================================
    // Hit store, one slot per cell {layer, j}
    // ========================================================================

    reg  [15:0] store_valid;
    reg  [79:0] store_cross;    // crossing[4:0] per slot
    reg  [15:0] store_parity;
    reg  [4:0]  aged;

    wire [3:0]  head_cell   = {head_layer, head_j};
    wire [15:0] target_hot  = 16'd1 << head_cell;
    wire        head_parity = !store_parity[head_cell];
    wire        displaced   = pop && store_valid[head_cell];

    // Slots of crossing C - 30 are invalidated at phase 0 of C, applied at
    // the end of phase 1 of C - 1 to the store as it is after a write in
    // that cycle. Five bits of the crossing are enough for this compare,
    // because a hit is inserted at most 21 crossings after its own, so a
    // valid slot never holds a crossing outside C - 30 to C - 12.
    always @(posedge clk)
        aged <= count_held[4:0] - 5'd28;

    always @(posedge clk) begin
        if (rst || clear) begin
            store_valid  <= 16'd0;
            store_parity <= 16'd0;
        end else begin
            for (s = 0; s < 16; s = s + 1)
                if (pop && target_hot[s]) begin
                    store_valid[s]  <= !(store_phase && head_cross[4:0] == aged);
                    store_parity[s] <= head_parity;
                end else if (store_phase && store_cross[5*s +: 5] == aged) begin
                    store_valid[s]  <= 1'b0;
                end
        end
        for (s = 0; s < 16; s = s + 1)
            if (pop && target_hot[s])
                store_cross[5*s +: 5] <= head_cross[4:0];
    end

    // Operand copy {parity, crossing, fine} per layer at j. Its write is one
    // cycle late, so the operand fetch of the last laterality of the
    // previous hit still reads the slot that the new hit overwrites.
    reg [9:0] operands_0 [0:3];
    reg [9:0] operands_1 [0:3];
    reg [9:0] operands_2 [0:3];
    reg [9:0] operands_3 [0:3];
    reg       operand_write;
    reg [1:0] operand_layer;
    reg [1:0] operand_place;
    reg [9:0] operand_data;

    always @(posedge clk) begin
        operand_write <= pop;
        operand_layer <= head_layer;
        operand_place <= head_j;
        operand_data  <= {head_parity, head_cross, head_fine};
    end

    always @(posedge clk) begin
        if (operand_write && operand_layer == 2'd0) operands_0[operand_place] <= operand_data;
        if (operand_write && operand_layer == 2'd1) operands_1[operand_place] <= operand_data;
        if (operand_write && operand_layer == 2'd2) operands_2[operand_place] <= operand_data;
        if (operand_write && operand_layer == 2'd3) operands_3[operand_place] <= operand_data;
    end

    // ========================================================================
    // Job formation
    // ========================================================================

    wire [E-1:0] has_jobs;

    mt_form #(.ENTRIES(E)) form (
        .store_valid (store_valid),
        .head_row    (head_row),
        .head_column (head_column),
        .has_jobs    (has_jobs)
    );

    // Current hit, captured at the pop
    reg [1:0] hit_layer;
    reg [1:0] hit_j;
    reg [5:0] hit_cross;

    always @(posedge clk) begin
        if (pop) begin
            hit_layer <= head_layer;
            hit_j     <= head_j;
            hit_cross <= head_cross;
        end
    end

    // ========================================================================
    // Sequencer
    // ========================================================================

    // Index of a one-hot mask
    function [4:0] encode;
        input [E-1:0] hot;
        integer i;
        begin
            encode = 5'd0;
            for (i = 0; i < E; i = i + 1)
                if (hot[i])
                    encode = encode | i[4:0];
        end
    endfunction

    reg  [E-1:0] left;          // entries whose job has not started
    reg  [E-1:0] first_hot;     // lowest entry of left, one-hot
    reg  [1:0]   issued;        // lateralities of the current job issued, 0 between jobs
    reg  [4:0]   entry_r;
    reg  [1:0]   last_r;        // index of the job's last laterality
    reg  [7:0]   cells_r;
    reg  [4:0]   layers_r;      // {four, present[3:0]} of the job
    reg          edge_late_r;   // job's last laterality applied after bin t - 16 is read

    // The shape word is an OR over the one-hot entry, which is shallower
    // than decoding the encoded index
    wire [4:0]   new_entry = encode(first_hot);
    reg  [15:0]  new_word;
    wire [1:0]   new_own   = new_word[3 + 2*hit_layer +: 2];
    reg  [7:0]   new_cells;

    always @* begin
        new_word = 16'd0;
        for (s = 0; s < E; s = s + 1)
            if (first_hot[s])
                new_word = new_word | shape_word(s[5:0]);
    end

    always @* begin
        for (l = 0; l < 4; l = l + 1)
            new_cells[2*l +: 2] = hit_j + new_word[3 + 2*l +: 2] - new_own;
    end

    wire [1:0]   new_last     = {(first_hot & THREE) != {E{1'b0}}, (first_hot & (FOUR | ~THREE)) != {E{1'b0}}};

    // The sequencer flags are kept as nodes of their own, which stops
    // synthesis from folding them into one deep chain of LUTs
    reg          left_any;      // left is not empty

    wire         in_job       = issued != 2'd0;
    wire         closing      = in_job && issued == last_r;

    // Every entry has at least two lateralities, so at most one issue cycle
    // is left only on the last laterality of the last job, or with no job
    (* keep *)
    wire         at_most_one_cycle = !left_any && (!in_job || closing);

    // Deadline 2(t + 12) + 8 against E = 2C + phase
    wire [5:0]   hit_age      = now - hit_cross;
    (* keep *)
    wire         in_time      = hit_age < 6'd16 || (hit_age == 6'd16 && !cross_phase);

    wire         issue        = !clear && (in_job || (left_any && in_time));
    wire         starting     = !clear && !in_job && left_any && in_time;
    wire         cut          = !clear && !in_job && left_any && !in_time;
    assign       pop          = !clear && at_most_one_cycle && queued != 4'd0;

    wire [4:0]   issue_entry  = in_job ? entry_r : new_entry;
    wire [7:0]   issue_cells  = in_job ? cells_r : new_cells;
    wire [4:0]   issue_layers = in_job ? layers_r : new_word[15:11];
    wire [1:0]   laterality   = in_job ? issued : 2'd0;

    // A job started in cycle E issues its last laterality in E + new_last,
    // and that is after 2t + 33 only in these two cases, because a job
    // starts at hit age 16 in phase 0 at the latest
    wire         new_late     = (hit_age == 6'd16 && !cross_phase && new_last[1]) ||
                                (hit_age == 6'd15 && cross_phase && new_last == 2'd3);
    wire         issue_late   = in_job ? edge_late_r : new_late;

    // The job registers need no reset, since after a pop they are rewritten
    // before they are read again
    always @(posedge clk) begin
        if (starting) begin
            entry_r     <= new_entry;
            last_r      <= new_last;
            cells_r     <= new_cells;
            layers_r    <= new_word[15:11];
            edge_late_r <= new_late;
        end
    end

    // A cut clears the mask through the reset of its flip-flops, and a pop
    // and a new job share their enable, so each bit needs one LUT. A pop
    // never meets a cut or a new job.
    wire [E-1:0] left_next = pop ? has_jobs : left & ~first_hot;

    always @(posedge clk) begin
        if (rst || clear || cut)
            left <= {E{1'b0}};
        else if (pop || starting)
            left <= left_next;
    end

    // The lowest entry is isolated from the mask's next value x as
    // x & ~(x - 1), on two carry chains, one per half of the mask, and
    // registered with it, so the entry choice of a cycle starts from
    // flip-flops. The chains form x - 1 in their own cells as
    // (pop ? has_jobs : left) - first_hot - 1, which keeps the job flags
    // one LUT closer to the register. This holds because a pop finds the
    // mask empty, and otherwise x is left less its lowest entry. The top
    // bits are set when a half is empty.
    localparam LOW = E / 2;

    wire [LOW:0]     low_less;
    wire [E-LOW:0]   high_less;

    mt_sub_choice #(.WIDTH(LOW)) sub_low (
        .a(has_jobs[LOW-1:0]), .b(left[LOW-1:0]), .select(pop), .c(first_hot[LOW-1:0]), .difference(low_less));
    mt_sub_choice #(.WIDTH(E-LOW)) sub_high (
        .a(has_jobs[E-1:LOW]), .b(left[E-1:LOW]), .select(pop), .c(first_hot[E-1:LOW]), .difference(high_less));

    // The emptiness of the mask is registered with it from the chains'
    // top bits, so the pop starts from flip-flops
    always @(posedge clk) begin
        if (rst || clear || cut) begin
            first_hot <= {E{1'b0}};
            left_any  <= 1'b0;
        end else if (pop || starting) begin
            first_hot <= {left_next[E-1:LOW] & ~high_less[E-LOW-1:0] & {E-LOW{low_less[LOW]}},
                          left_next[LOW-1:0] & ~low_less[LOW-1:0]};
            left_any  <= !(low_less[LOW] && high_less[E-LOW]);
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && (first_hot != (left & (~left + {{E-1{1'b0}}, 1'b1})) || left_any != (left != {E{1'b0}}))) begin
            $display("sequencer: lowest entry %h or flag %0d does not match the mask %h", first_hot, left_any, left);
            $stop;
        end
    end
`endif

    always @(posedge clk) begin
        if (rst || clear)
            issued <= 2'd0;
        else if (issue)
            issued <= closing ? 2'd0 : issued + 2'd1;
    end

    // ========================================================================
    // Issued laterality (issue + 1)
    // ========================================================================

    assign dbg_issue = issue;
    assign dbg_entry = issue_entry;
    assign dbg_combo = {1'b0, laterality};
    assign dbg_half  = closing;

    reg        job_valid;
    reg        job_first;
    reg        job_last;
    reg        job_late;
    reg [4:0]  job_layers;
    reg [7:0]  job_cells;
    reg [5:0]  job_cross;

    always @(posedge clk) begin
        job_valid  <= issue && !rst;
        job_first  <= !in_job;
        job_last   <= closing;
        job_late   <= issue_late;
        job_layers <= issue_layers;
        job_cells  <= issue_cells;
        job_cross  <= hit_cross;
    end

    // Item of the issued laterality, read at the issue
    reg [35:0] items [0:255];
    reg [35:0] item;

    initial $readmemh(ITEM_FILE, items);

    always @(posedge clk)
        item <= items[{laterality, 1'b0, issue_entry}];

    // Operand fetch, t_l = 8 dt + fine relative to the hit crossing
    wire [9:0]  fetched_0 = operands_0[job_cells[1:0]];
    wire [9:0]  fetched_1 = operands_1[job_cells[3:2]];
    wire [9:0]  fetched_2 = operands_2[job_cells[5:4]];
    wire [9:0]  fetched_3 = operands_3[job_cells[7:6]];
    wire [39:0] fetched   = {fetched_3, fetched_2, fetched_1, fetched_0};

    // Layers of the issued entry. They are taken from the sequencer's shape
    // word rather than looked up from a registered entry index, because
    // synthesis moves such a lookup ahead of the register and onto the
    // path of the entry choice.
    wire [3:0]  job_present = job_layers[3:0];
    wire        job_four    = job_layers[4];

    // Absent layers are zeroed inside the lane, and of their hit nibble only
    // the present bit is read further on
    reg  [35:0] times_f;
    reg  [15:0] job_hits;

    always @* begin
        for (l = 0; l < 4; l = l + 1) begin
            times_f[9*l +: 9]  = {fetched[10*l + 3 +: 6] - job_cross, fetched[10*l +: 3]};
            job_hits[4*l +: 4] = {job_present[l], job_cells[2*l +: 2], fetched[10*l + 9]};
        end
    end

    // ========================================================================
    // Operands (issue + 2 to 5)
    // ========================================================================

    reg        op_valid, op_first, op_last, op_four, op_late;
    reg [15:0] op_hits;
    reg [5:0]  op_cross;
    reg [3:0]  op_present;
    reg [35:0] op_times;

    always @(posedge clk) begin
        op_valid   <= job_valid && !rst && !clear;
        op_first   <= job_first;
        op_last    <= job_last;
        op_late    <= job_late;
        op_four    <= job_four;
        op_hits    <= job_hits;
        op_cross   <= job_cross;
        op_present <= job_present;
        op_times   <= times_f;
    end

    reg        n_valid, n_first, n_last, n_four, n_late;
    reg [15:0] n_hits;
    reg [5:0]  n_cross;
    reg [35:0] n_times;
    reg [3:0]  n_present;

    always @(posedge clk) begin
        n_valid   <= op_valid && !rst && !clear;
        n_first   <= op_first;
        n_last    <= op_last;
        n_late    <= op_late;
        n_four    <= op_four;
        n_hits    <= op_hits;
        n_cross   <= op_cross;
        n_times   <= op_times;
        n_present <= op_present;
    end

    reg        r_valid, r_first, r_last, r_four, r_late;
    reg [15:0] r_hits;
    reg [5:0]  r_cross;
    reg [35:0] r_times;
    reg [3:0]  r_present;

    always @(posedge clk) begin
        r_valid   <= n_valid && !rst && !clear;
        r_first   <= n_first;
        r_last    <= n_last;
        r_late    <= n_late;
        r_four    <= n_four;
        r_hits    <= n_hits;
        r_cross   <= n_cross;
        r_times   <= n_times;
        r_present <= n_present;
    end

    reg        a_valid, a_first, a_last, a_four, a_late;
    reg [15:0] a_hits;
    reg [5:0]  a_cross;

    always @(posedge clk) begin
        a_valid <= r_valid && !rst && !clear;
        a_first <= r_first;
        a_last  <= r_last;
        a_late  <= r_late;
        a_four  <= r_four;
        a_hits  <= r_hits;
        a_cross <= r_cross;
    end

    // ========================================================================
    // Lane
    // ========================================================================

    reg  [9:0]  corrections [0:511];
    reg  [9:0]  corr;
    wire [8:0]  corr_address;

    initial $readmemh(CORR_FILE, corrections);

    always @(posedge clk)
        corr <= corrections[corr_address];

    // Word {sign, q} at {m == 7, x[9:0]}: q = floor(x/m) for the one x in
    // -1024..1023 with these low bits, sign and q in -127..15, else q = -128
    reg  [8:0]  quotients [0:2047];
    reg  [8:0]  quotient_word;
    wire [10:0] div_address;
    integer     word_index, divisor, low_bits, quotient;

    initial begin
        for (word_index = 0; word_index < 2048; word_index = word_index + 1) begin
            divisor  = word_index >= 1024 ? 7 : 3;
            low_bits = word_index % 1024;
            quotient = -((1024 - low_bits + divisor - 1) / divisor);
            if (quotient >= -127)
                quotients[word_index] = {1'b1, quotient[7:0]};
            else if (low_bits / divisor <= 15)
                quotients[word_index] = {1'b0, low_bits[7:0] / divisor[7:0]};
            else
                quotients[word_index] = 9'h080;
        end
    end

    always @(posedge clk)
        quotient_word <= quotients[div_address];

    wire       kept, outside, on_edge;
    wire [5:0] bin;
    wire [4:0] angle, residual;
    wire [7:0] start;

    mt_lane lane (
        .clk          (clk),
        .valid        (job_valid && item[35]),
        .item         (item[34:0]),
        .four         (job_four),
        .present      (job_present),
        .times        (times_f),
        .corr_address (corr_address),
        .div_address  (div_address),
        .corr_data    (corr),
        .div_data     (quotient_word),
        .late_times   (r_times),
        .late_present (r_present),
        .crossing     (r_cross),
        .kept         (kept),
        .outside      (outside),
        .on_edge      (on_edge),
        .bin          (bin),
        .angle        (angle),
        .residual     (residual),
        .start        (start)
    );

    // ========================================================================
    // Solution queue, bins and readout
    // ========================================================================

    wire late, ghost;

    mt_bins bin_ring (
        .clk           (clk),
        .rst           (rst),
        .clear         (clear),
        .cross_count   (bins_now),
        .cross_phase   (bins_phase),
        .job_valid     (a_valid),
        .job_first     (a_first),
        .job_last      (a_last),
        .job_four      (a_four),
        .job_hits      (a_hits),
        .job_cross     (a_cross),
        .job_edge_late (a_late),
        .kept          (kept),
        .on_edge       (on_edge),
        .bin           (bin),
        .angle         (angle),
        .residual      (residual),
        .start         (start),
        .cand_n        (cand_n),
        .cand_n1       (cand_n1),
        .late          (late),
        .ghost         (ghost)
    );

    // ========================================================================
    // Event pulses
    // ========================================================================

    // Both ports can overflow in one cycle, so overflows leave one per cycle
    // from a backlog
    wire overflow_pulse;

    generate
        if (TWO_PORTS) begin : g_backlog
            reg  [3:0] overflow_backlog;
            wire       overflow_a = hit_a_valid && !clear && !take_a;
            wire       overflow_b = hit_b_valid && !clear && !take_b;
            wire       backlog    = overflow_backlog != 4'd0;

            // Backlog plus overflows less the one that leaves, saturated at
            // 15. The candidates come from the register alone, so the late
            // overflows only pick one.
            wire [3:0] backlog_less = backlog ? overflow_backlog - 4'd1 : 4'd0;
            wire [3:0] backlog_more = overflow_backlog == 4'd15 ? 4'd15 : overflow_backlog + 4'd1;

            always @(posedge clk) begin
                if (rst)
                    overflow_backlog <= 4'd0;
                else if (overflow_a && overflow_b)
                    overflow_backlog <= backlog_more;
                else if (!overflow_a && !overflow_b)
                    overflow_backlog <= backlog_less;
            end

            assign overflow_pulse = backlog || overflow_a || overflow_b;
        end else begin : g_no_backlog
            assign overflow_pulse = hit_a_valid && !clear && !take_a;
        end
    endgenerate

    // The pulses leave through registers, one cycle after their events. The
    // solution queue never holds more than one solution, so it cannot fill
    // and its event stays low.
    reg [6:0] events;

    always @(posedge clk) begin
        if (rst)
            events <= 7'd0;
        else
            events <= {late, 1'b0, ghost, outside, displaced, cut, overflow_pulse};
    end

    assign ev_overflow      = events[0];
    assign ev_cut           = events[1];
    assign ev_displaced     = events[2];
    assign ev_out_of_window = events[3];
    assign ev_ghost         = events[4];
    assign ev_queue_full    = events[5];
    assign ev_late          = events[6];

endmodule
