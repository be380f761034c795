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
    input  wire [5:0]  count_next,
    input  wire        phase_next,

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

    // Own copy of the crossing count and phase, equal to the decoder's in
    // every cycle, so no shared register drives logic across the device
    reg [5:0] now;
    reg       cross_phase;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            now         <= 6'd0;
            cross_phase <= 1'b0;
        end else begin
            now         <= count_next;
            cross_phase <= phase_next;
        end
    end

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
    // pop, or from the arriving hit when the queue runs short. The start of
    // its pairing window is registered with it, so the slot tests begin at
    // a register. The pop only enables the load, because the choice of the
    // next head follows from the queue count alone.
    wire        load_head   = pop || queued == 4'd0;
    wire [12:0] head_next   = queued >= 4'd2 ? second : arriving;
    reg  [12:0] head;
    reg  [1:0]  head_back;      // crossing[5:4] of the head minus one
    reg  [3:0]  head_column;    // cell of the head, one-hot
    reg  [3:0]  head_row;       // layer of the head, one-hot

    always @(posedge clk) begin
        if (load_head) begin
            head        <= head_next;
            head_back   <= head_next[8:7] - 2'd1;
            head_column <= 4'b0001 << head_next[10:9];
            head_row    <= 4'b0001 << head_next[12:11];
        end
    end

    wire [1:0]  head_layer = head[12:11];
    wire [1:0]  head_j     = head[10:9];
    wire [5:0]  head_cross = head[8:3];
    wire [2:0]  head_fine  = head[2:0];

    // ========================================================================
    // Hit store, slot {layer, j, slot}
    // ========================================================================

    reg [31:0]  store_valid;
    reg [191:0] store_cross;
    reg [15:0]  next_slot;

    wire [3:0]  head_cell   = {head_layer, head_j};
    wire        head_slot   = next_slot[head_cell];
    wire [4:0]  head_target = {head_cell, head_slot};
    wire [31:0] target_hot;

    mt_decode decode (.slot(head_target), .hot(target_hot));

    wire [31:0]  usable;
    wire [E-1:0] has_jobs;

    mt_form #(.ENTRIES(E)) form (
        .store_valid (store_valid),
        .store_cross (store_cross),
        .head_row    (head_row),
        .head_column (head_column),
        .start       ({head_back, head_cross[3:0]}),
        .usable      (usable),
        .has_jobs    (has_jobs)
    );

    wire displaced = pop && usable[head_target];

    // Slots of crossing C-40 are invalidated at phase 0 of C, applied at the
    // end of phase 1 of C-1 to the store as it is after a write in that cycle.
    // now - 39 in two pieces, which stay in LUTs
    wire [5:0] aged = {now[5:3] - (now[2:0] == 3'd7 ? 3'd4 : 3'd5), now[2:0] + 3'd1};

    always @(posedge clk) begin
        if (rst || clear) begin
            store_valid <= 32'd0;
            next_slot   <= 16'd0;
        end else begin
            for (s = 0; s < 32; s = s + 1)
                if (pop && target_hot[s])
                    store_valid[s] <= !(cross_phase && head_cross == aged);
                else if (cross_phase && store_cross[6*s +: 6] == aged)
                    store_valid[s] <= 1'b0;
            if (pop)
                next_slot[head_cell] <= ~head_slot;
        end
        for (s = 0; s < 32; s = s + 1)
            if (pop && target_hot[s])
                store_cross[6*s +: 6] <= head_cross;
    end

    // Operand copy {cross, fine} per layer at {j, slot}. Its write is one
    // cycle late, so the operand fetch of the last laterality of the previous
    // hit still reads the slot that the new hit displaces.
    reg [8:0] operands_0 [0:7];
    reg [8:0] operands_1 [0:7];
    reg [8:0] operands_2 [0:7];
    reg [8:0] operands_3 [0:7];
    reg       operand_write;
    reg [1:0] operand_layer;
    reg [2:0] operand_place;
    reg [8:0] operand_data;

    always @(posedge clk) begin
        operand_write <= pop;
        operand_layer <= head_layer;
        operand_place <= {head_j, head_slot};
        operand_data  <= {head_cross, head_fine};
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

    // Current hit, captured at the pop
    reg [31:0]  hit_usable;
    reg [1:0]   hit_layer;
    reg [1:0]   hit_j;
    reg [5:0]   hit_cross;
    reg         hit_slot;

    always @(posedge clk) begin
        if (pop) begin
            hit_usable <= usable;
            hit_layer  <= head_layer;
            hit_j      <= head_j;
            hit_cross  <= head_cross;
            hit_slot   <= head_slot;
        end
    end

    // ========================================================================
    // Sequencer
    // ========================================================================

    // More than one bit set, in groups of four
    function several;
        input [E-1:0] mask;
        reg   [31:0]  m;
        reg   [7:0]   any;
        reg   [7:0]   two;
        reg           seen;
        integer i;
        begin
            m = {{32-E{1'b0}}, mask};
            for (i = 0; i < 8; i = i + 1) begin
                any[i] = m[4*i +: 4] != 4'd0;
                two[i] = m[4*i +: 4] != 4'd0 && m[4*i +: 4] != 4'd1 && m[4*i +: 4] != 4'd2 &&
                         m[4*i +: 4] != 4'd4 && m[4*i +: 4] != 4'd8;
            end
            several = 1'b0;
            seen    = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                several = several | two[i] | (seen & any[i]);
                seen    = seen | any[i];
            end
        end
    endfunction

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

    // Lowest usable slot of every partner
    function [3:0] first_choice;
        input [7:0] slots;
        integer q;
        begin
            for (q = 0; q < 4; q = q + 1)
                first_choice[q] = !slots[2*q];
        end
    endfunction

    // A partner with both slots usable is one binary digit, layer 3 the least
    // significant
    function more_choices;
        input [7:0] slots;
        input [3:0] choice;
        integer q;
        begin
            more_choices = 1'b0;
            for (q = 0; q < 4; q = q + 1)
                if (slots[2*q] && slots[2*q + 1] && !choice[q])
                    more_choices = 1'b1;
        end
    endfunction

    function [3:0] next_choice;
        input [7:0] slots;
        input [3:0] choice;
        integer q;
        reg carry;
        begin
            carry       = 1'b1;
            next_choice = choice;
            for (q = 3; q >= 0; q = q - 1)
                if (slots[2*q] && slots[2*q + 1] && carry) begin
                    next_choice[q] = !choice[q];
                    carry          = choice[q];
                end
        end
    endfunction

    // A job starts a new entry, the lowest of the entries not yet started,
    // or continues the current entry with its next combination, so only the
    // first job of an entry goes through the priority encoder. A job issues
    // one laterality per cycle.
    reg  [E-1:0] left;          // entries with jobs not yet started
    reg          continuing;    // the current entry has combinations left
    reg  [1:0]   issued;        // lateralities of the current job issued, 0 between jobs
    reg  [4:0]   entry_r;
    reg  [7:0]   slots_r;
    reg  [3:0]   choice_r;
    reg  [1:0]   last_index_r;  // index of the job's last laterality
    reg          fresh_r;       // the job is the first of its entry
    reg          fresh_start;   // the first laterality of such a job was issued last cycle
    reg          more_r;
    reg          rest_r;

    // Lowest entry left, isolated as x & ~(x - 1) on two carry chains, one
    // per half of the mask
    localparam LOW = E / 2;

    wire [LOW-1:0]   low_less;
    wire [E-LOW-1:0] high_less;
    wire [E-1:0]     first_hot = {left[E-1:LOW] & ~high_less & {E-LOW{left[LOW-1:0] == {LOW{1'b0}}}},
                                  left[LOW-1:0] & ~low_less};

    mt_sub #(.WIDTH(LOW))   sub_low  (.a(left[LOW-1:0]), .b({{LOW-1{1'b0}}, 1'b1}), .difference(low_less));
    mt_sub #(.WIDTH(E-LOW)) sub_high (.a(left[E-1:LOW]), .b({{E-LOW-1{1'b0}}, 1'b1}), .difference(high_less));

    // Cell of every layer of the new entry and usable slots of its partners
    wire [4:0]   new_entry = encode(first_hot);
    reg  [15:0]  new_word;
    wire [1:0]   new_own   = new_word[3 + 2*hit_layer +: 2];
    reg  [7:0]   new_cells;
    reg  [7:0]   new_slots;

    // The shape word is an OR over the one-hot entry, which is shallower
    // than decoding the encoded index
    always @* begin
        new_word = 16'd0;
        for (s = 0; s < E; s = s + 1)
            if (first_hot[s])
                new_word = new_word | shape_word(s[5:0]);
    end

    always @* begin
        for (l = 0; l < 4; l = l + 1) begin
            new_cells[2*l +: 2] = hit_j + new_word[3 + 2*l +: 2] - new_own;
            new_slots[2*l +: 2] = (new_word[11 + l] && l[1:0] != hit_layer) ?
                                  hit_usable[8*l + 2*new_cells[2*l +: 2] +: 2] : 2'b00;
        end
    end

    wire [3:0]   new_choice   = first_choice(new_slots);
    wire [1:0]   new_last     = {(first_hot & THREE) != {E{1'b0}}, (first_hot & (FOUR | ~THREE)) != {E{1'b0}}};
    wire         others       = several(left);

    wire [3:0]   next_combo   = next_choice(slots_r, choice_r);
    wire         next_more    = more_choices(slots_r, next_combo);

    wire         in_job       = issued != 2'd0;
    wire         held_job     = in_job || continuing;
    wire [4:0]   issue_entry  = held_job ? entry_r : new_entry;
    wire [7:0]   slots        = held_job ? slots_r : new_slots;
    wire [3:0]   held_choice  = fresh_start ? first_choice(slots_r) : choice_r;
    wire [3:0]   choice       = in_job ? held_choice : continuing ? next_combo : new_choice;
    wire [3:0]   later_choice = in_job ? held_choice : next_combo;
    wire [1:0]   last_index   = held_job ? last_index_r : new_last;

    // The sequencer flags are kept as nodes of their own, which stops
    // synthesis from folding them into one deep chain of LUTs
    wire         left_any;

    mt_any #(.WIDTH(E)) any_left (.value(left), .any(left_any));

    wire         rest         = continuing ? left_any : others;
    (* keep *)
    wire         jobs_left    = continuing || left_any;

    wire         closing      = in_job && issued == last_index_r;

    // The first job of an entry has more when some partner has two usable
    // slots. It is worked out from the registered slots in the job's later
    // cycles, which keeps it off the entry selection path.
    wire         more_jobs    = fresh_r ? (slots_r & {slots_r[6:0], 1'b0} & 8'haa) != 8'd0 : more_r;
    wire         last_job     = !more_jobs && !rest_r;

    // Every entry has at least two lateralities, so at most one issue cycle
    // is left only on the last laterality of the last job, or with no job
    (* keep *)
    wire         at_most_one_cycle = in_job ? closing && last_job : !jobs_left;

    // Deadline 2(t + 12) + 8 against E = 2C + phase
    wire [5:0]   hit_age      = now - hit_cross;
    (* keep *)
    wire         in_time      = hit_age < 6'd16 || (hit_age == 6'd16 && !cross_phase);

    wire         issue        = !clear && (in_job || (jobs_left && in_time));
    wire         cut          = !clear && !in_job && jobs_left && !in_time;
    assign       pop          = !clear && at_most_one_cycle && queued != 4'd0;

    wire [E-1:0] started      = held_job ? {E{1'b0}} : first_hot;

    // The job registers need no reset and follow every issue, since after a
    // pop they are rewritten before they are read again. The choice of the
    // first job of an entry is not registered at its issue but taken from
    // the registered slots a cycle later, which keeps the entry selection
    // path short. Every job has a second cycle to store it.
    always @(posedge clk) begin
        if (issue) begin
            entry_r      <= issue_entry;
            slots_r      <= slots;
            choice_r     <= later_choice;
            last_index_r <= last_index;
        end
        if (issue && !in_job) begin
            fresh_r <= !continuing;
            more_r  <= next_more;
            rest_r  <= rest;
        end
    end

    always @(posedge clk) begin
        if (rst || clear)
            fresh_start <= 1'b0;
        else
            fresh_start <= issue && !held_job;
    end

    always @(posedge clk) begin
        if (rst || clear) begin
            left       <= {E{1'b0}};
            continuing <= 1'b0;
            issued     <= 2'd0;
        end else if (pop) begin
            left       <= has_jobs;
            continuing <= 1'b0;
            issued     <= 2'd0;
        end else if (cut) begin
            left       <= {E{1'b0}};
            continuing <= 1'b0;
        end else if (issue) begin
            left <= left & ~started;
            if (closing) begin
                issued     <= 2'd0;
                continuing <= more_jobs;
            end else begin
                issued     <= issued + 2'd1;
                continuing <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Issued laterality (issue + 1)
    // ========================================================================

    // Shape word of the issued entry, held for the later jobs of the entry
    reg  [15:0] job_word;
    wire [15:0] issue_word = held_job ? job_word : new_word;

    always @(posedge clk)
        if (issue)
            job_word <= issue_word;

    // Debug view of the issue
    reg  [2:0]  combo;

    always @* begin
        combo = 3'd0;
        for (l = 0; l < 4; l = l + 1)
            if (issue_word[11 + l] && l[1:0] != hit_layer)
                combo = {combo[1:0], choice[l]};
    end

    assign dbg_issue = issue;
    assign dbg_entry = issue_entry;
    assign dbg_combo = combo;
    assign dbg_half  = in_job;

    reg        job_valid;
    reg        job_first;
    reg        job_last;
    reg [4:0]  job_entry;
    reg [3:0]  job_choice;
    reg [7:0]  job_cells;
    reg [1:0]  job_layer;
    reg        job_slot;
    reg [5:0]  job_cross;

    always @(posedge clk) begin
        job_valid  <= issue && !rst;
        job_first  <= !in_job;
        job_last   <= closing;
        job_entry  <= issue_entry;
        job_choice <= later_choice;
        job_cells  <= held_job ? job_cells : new_cells;
        job_layer  <= hit_layer;
        job_slot   <= hit_slot;
        job_cross  <= hit_cross;
    end

    // Slots and hit nibbles of the job
    wire [3:0]  job_present = job_word[14:11];
    wire        job_four    = job_word[15];

    reg  [3:0]  job_picks;
    reg  [15:0] job_hits;

    always @* begin
        for (l = 0; l < 4; l = l + 1) begin
            job_picks[l]       = (l[1:0] == job_layer) ? job_slot : fresh_start ? !slots_r[2*l] : job_choice[l];
            job_hits[4*l +: 4] = job_present[l] ? {1'b1, job_cells[2*l +: 2], job_picks[l]} : 4'd0;
        end
    end

    // Item of the issued laterality, read at the issue
    reg [35:0] items [0:255];
    reg [35:0] item;

    initial $readmemh(ITEM_FILE, items);

    wire [1:0] laterality = in_job ? issued : 2'd0;

    always @(posedge clk)
        item <= items[{laterality, 1'b0, issue_entry}];

    // {valid, s[3:0], c3, c0, dcode[1:0], pair_i, pair_j}
    /* verilator lint_off UNUSEDSIGNAL */
    function [18:0] item_fields;
        input [35:0] word;
        item_fields = {word[35:27], word[18:15], word[13:8]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire [18:0] fields = item_fields(item);

    // Operand fetch, t_l = 8 dt + fine relative to the hit crossing
    wire [8:0] fetched_0 = operands_0[{job_cells[1:0], job_picks[0]}];
    wire [8:0] fetched_1 = operands_1[{job_cells[3:2], job_picks[1]}];
    wire [8:0] fetched_2 = operands_2[{job_cells[5:4], job_picks[2]}];
    wire [8:0] fetched_3 = operands_3[{job_cells[7:6], job_picks[3]}];
    wire [35:0] fetched  = {fetched_3, fetched_2, fetched_1, fetched_0};

    // Absent layers are zeroed inside the lane
    reg  [35:0] times_f;

    always @* begin
        for (l = 0; l < 4; l = l + 1)
            times_f[9*l +: 9] = {fetched[9*l + 3 +: 6] - job_cross, fetched[9*l +: 3]};
    end

    // ========================================================================
    // Operands (issue + 2 to 5)
    // ========================================================================

    reg        op_valid, op_first, op_last, op_four;
    reg [15:0] op_hits;
    reg [5:0]  op_cross;
    reg [3:0]  op_present;
    reg [35:0] op_times;

    always @(posedge clk) begin
        op_valid   <= job_valid && !rst && !clear;
        op_first   <= job_first;
        op_last    <= job_last;
        op_four    <= job_four;
        op_hits    <= job_hits;
        op_cross   <= job_cross;
        op_present <= job_present;
        op_times   <= times_f;
    end

    reg        n_valid, n_first, n_last, n_four;
    reg [15:0] n_hits;
    reg [5:0]  n_cross;
    reg [35:0] n_times;
    reg [3:0]  n_present;

    always @(posedge clk) begin
        n_valid   <= op_valid && !rst && !clear;
        n_first   <= op_first;
        n_last    <= op_last;
        n_four    <= op_four;
        n_hits    <= op_hits;
        n_cross   <= op_cross;
        n_times   <= op_times;
        n_present <= op_present;
    end

    reg        r_valid, r_first, r_last, r_four;
    reg [15:0] r_hits;
    reg [5:0]  r_cross;
    reg [35:0] r_times;
    reg [3:0]  r_present;

    always @(posedge clk) begin
        r_valid   <= n_valid && !rst && !clear;
        r_first   <= n_first;
        r_last    <= n_last;
        r_four    <= n_four;
        r_hits    <= n_hits;
        r_cross   <= n_cross;
        r_times   <= n_times;
        r_present <= n_present;
    end

    reg        a_valid, a_first, a_last, a_four;
    reg [15:0] a_hits;

    always @(posedge clk) begin
        a_valid <= r_valid && !rst && !clear;
        a_first <= r_first;
        a_last  <= r_last;
        a_four  <= r_four;
        a_hits  <= r_hits;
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

    wire       kept, outside;
    wire [5:0] bin;
    wire [4:0] angle, residual;

    mt_lane lane (
        .clk          (clk),
        .valid        (job_valid && fields[18]),
        .item         (fields[17:0]),
        .four         (job_four),
        .present      (job_present),
        .times        (times_f),
        .entry        (job_entry),
        .held_times   (op_times),
        .corr_address (corr_address),
        .div_address  (div_address),
        .corr_data    (corr),
        .div_data     (quotient_word),
        .late_times   (r_times),
        .late_present (r_present),
        .crossing     (r_cross),
        .kept         (kept),
        .outside      (outside),
        .bin          (bin),
        .angle        (angle),
        .residual     (residual)
    );

    // ========================================================================
    // Solution queue, bins and readout
    // ========================================================================

    wire late, ghost;

    mt_bins bin_ring (
        .clk         (clk),
        .rst         (rst),
        .clear       (clear),
        .cross_count (now),
        .cross_phase (cross_phase),
        .job_valid   (a_valid),
        .job_first   (a_first),
        .job_last    (a_last),
        .job_four    (a_four),
        .job_hits    (a_hits),
        .kept        (kept),
        .bin         (bin),
        .angle       (angle),
        .residual    (residual),
        .cand_n      (cand_n),
        .cand_n1     (cand_n1),
        .late        (late),
        .ghost       (ghost)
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
            wire [1:0] overflows      = {1'b0, hit_a_valid && !clear && !take_a} +
                                        {1'b0, hit_b_valid && !clear && !take_b};
            wire [4:0] overflow_total = {1'b0, overflow_backlog} + {3'd0, overflows};
            wire [4:0] overflow_after = overflow_total - {4'd0, overflow_total != 5'd0};

            always @(posedge clk) begin
                if (rst)
                    overflow_backlog <= 4'd0;
                else
                    overflow_backlog <= overflow_after > 5'd15 ? 4'd15 : overflow_after[3:0];
            end

            assign overflow_pulse = overflow_total != 5'd0;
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
