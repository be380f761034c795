// ============================================================================
// async_fifo.v  Dual-clock block RAM FIFO with Gray pointers
// ============================================================================

module async_fifo #(
    parameter WIDTH            = 36,
    parameter ADDR_BITS        = 9,
    parameter REGISTERED_WRITE = 0,
    parameter REGISTERED_READ  = 0
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_open,
    output wire             wr_full,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_pop,
    output wire             rd_valid,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_open
);

    localparam P = ADDR_BITS;

    // ------------------------------------------------------------------------
    // Reset of both sides
    // ------------------------------------------------------------------------
    // A side's own reset resets it at once and raises its request, which
    // stays high until the side has seen the other side's alive flag low.
    // Each side is held in reset while the other side's request, passed
    // through a two-flop synchronizer, is high, so its flags change only on
    // its own clock. Both pointers therefore restart from zero before either
    // side reads the other's, and a side opens once the other is alive.
    //
    // A side closes in the cycle in which the other side's request leaves
    // the synchronizer. A pointer moved by the other side's reset exposes a
    // word one cycle later at the earliest, as long as the request path is
    // shorter than one period of this side's clock (Clock and Reset Plan,
    // section 4).
    reg [1:0] wr_peer_request;
    reg [1:0] wr_peer_alive;
    reg       wr_request;
    reg [1:0] wr_reset_sync;
    reg       wr_alive;
    reg       wr_ready;
    reg [1:0] rd_peer_request;
    reg [1:0] rd_peer_alive;
    reg       rd_request;
    reg [1:0] rd_reset_sync;
    reg       rd_alive;
    reg       rd_ready;

    wire wr_hold = wr_peer_request[1] || wr_request;
    wire rd_hold = rd_peer_request[1] || rd_request;

    // The synchronizers leave reset showing the other side in reset and
    // alive, so that only a low alive flag seen afterwards ends the request.
    // The alive flag falls in the cycle in which the local reset clears the
    // pointers, never earlier, because a low flag tells the other side that
    // the pointer it reads is already zero.
    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_peer_request <= 2'b11;
            wr_peer_alive   <= 2'b11;
            wr_request      <= 1'b1;
            wr_reset_sync   <= 2'b11;
            wr_alive        <= 1'b0;
            wr_ready        <= 1'b0;
        end else begin
            wr_peer_request <= {wr_peer_request[0], rd_request};
            wr_peer_alive   <= {wr_peer_alive[0], rd_alive};
            if (!wr_peer_alive[1])
                wr_request <= 1'b0;
            wr_reset_sync   <= wr_hold ? 2'b11 : {wr_reset_sync[0], 1'b0};
            wr_alive        <= !wr_reset_sync[1] && !wr_hold;
            wr_ready        <= wr_alive && wr_peer_alive[1] && !wr_hold;
        end
    end

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_peer_request <= 2'b11;
            rd_peer_alive   <= 2'b11;
            rd_request      <= 1'b1;
            rd_reset_sync   <= 2'b11;
            rd_alive        <= 1'b0;
            rd_ready        <= 1'b0;
        end else begin
            rd_peer_request <= {rd_peer_request[0], wr_request};
            rd_peer_alive   <= {rd_peer_alive[0], wr_alive};
            if (!rd_peer_alive[1])
                rd_request <= 1'b0;
            rd_reset_sync   <= rd_hold ? 2'b11 : {rd_reset_sync[0], 1'b0};
            rd_alive        <= !rd_reset_sync[1] && !rd_hold;
            rd_ready        <= rd_alive && rd_peer_alive[1] && !rd_hold;
        end
    end

    wire wr_local_rst = wr_reset_sync[1];
    wire rd_local_rst = rd_reset_sync[1];
    wire wr_open_now  = wr_ready && !wr_peer_request[1];
    wire rd_open_now  = rd_ready && !rd_peer_request[1];

    // A registered side opens a cycle later and closes with the reset
    reg wr_open_late;
    reg rd_open_late;

    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst)
            wr_open_late <= 1'b0;
        else
            wr_open_late <= wr_open_now;

    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst)
            rd_open_late <= 1'b0;
        else
            rd_open_late <= rd_open_now;

    assign wr_open = REGISTERED_WRITE ? wr_open_late : wr_open_now;
    assign rd_open = REGISTERED_READ ? rd_open_late : rd_open_now;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    reg  [P:0] wr_bin;
    reg  [P:0] wr_gray;
    reg  [P:0] rd_gray;
    reg  [P:0] rd_gray_s1;
    reg  [P:0] rd_gray_s2;
    wire [P:0] wr_bin_next  = wr_bin + 1'b1;
    wire [P:0] wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
    wire [P:0] full_gray    = {~rd_gray_s2[P:P-1], rd_gray_s2[P-2:0]};
    wire       push;

    always @(posedge wr_clk or posedge wr_local_rst) begin
        if (wr_local_rst) begin
            wr_bin     <= {(P + 1){1'b0}};
            wr_gray    <= {(P + 1){1'b0}};
            rd_gray_s1 <= {(P + 1){1'b0}};
            rd_gray_s2 <= {(P + 1){1'b0}};
        end else begin
            rd_gray_s1 <= rd_gray;
            rd_gray_s2 <= rd_gray_s1;
            if (push) begin
                wr_bin  <= wr_bin_next;
                wr_gray <= wr_gray_next;
            end
        end
    end

    generate
        if (REGISTERED_WRITE) begin : g_write_registered
            // The full flag is formed a cycle ahead from the synchronized read
            // pointer of this cycle, so it can stay set a cycle after a read
            // frees a place but never misses a full FIFO. Both compares come
            // from registers, and the push only selects between them.
            reg  [P:0] wr_gray_ahead;
            reg        full_late;
            wire [P:0] wr_bin_ahead = wr_bin + {{(P - 1){1'b0}}, 2'd2};

            always @(posedge wr_clk or posedge wr_local_rst)
                if (wr_local_rst) begin
                    wr_gray_ahead <= {{P{1'b0}}, 1'b1};
                    full_late     <= 1'b0;
                end else begin
                    if (push)
                        wr_gray_ahead <= wr_bin_ahead ^ (wr_bin_ahead >> 1);
                    full_late <= push ? wr_gray_ahead == full_gray : wr_gray == full_gray;
                end

            assign wr_full = full_late;
        end else begin : g_write_direct
            assign wr_full = wr_gray == full_gray;
        end
    endgenerate

    assign push = wr_en && wr_open && !wr_full;

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    reg  [P:0] wr_gray_s1;
    reg  [P:0] wr_gray_s2;

    always @(posedge rd_clk or posedge rd_local_rst)
        if (rd_local_rst) begin
            wr_gray_s1 <= {(P + 1){1'b0}};
            wr_gray_s2 <= {(P + 1){1'b0}};
        end else begin
            wr_gray_s1 <= wr_gray;
            wr_gray_s2 <= wr_gray_s1;
        end

    generate
        if (!REGISTERED_READ) begin : g_read_direct

            // ----------------------------------------------------------------
            // Inferred RAM and a two-entry head buffer
            // ----------------------------------------------------------------
            // The RAM is read every cycle at the fetch pointer, so its output
            // already holds the next entry when the synchronized write pointer
            // shows it. A fetch never waits for a pop in the same cycle, to
            // keep the consumer's decision off the RAM address path.
            reg  [WIDTH-1:0] memory [0:(1 << P) - 1];
            reg  [WIDTH-1:0] ram_q;
            reg  [P-1:0]     rd_bin;
            reg  [P:0]       rd_bin_plus;
            reg  [WIDTH-1:0] slot_0;
            reg  [WIDTH-1:0] slot_1;
            reg              head_slot;
            reg              fill_slot;
            reg  [1:0]       held;
            wire             head_valid = held != 2'd0;
            wire             pop        = rd_pop && head_valid && rd_open;
            wire             available  = rd_gray != wr_gray_s2;
            wire             fetch      = available && held != 2'd2;
            wire [P-1:0]     rd_addr    = fetch ? rd_bin_plus[P-1:0] : rd_bin;
            wire [P:0]       rd_plus_2  = rd_bin_plus + 1'b1;

            always @(posedge wr_clk)
                if (push)
                    memory[wr_bin[P-1:0]] <= wr_data;

            always @(posedge rd_clk)
                ram_q <= memory[rd_addr];

            always @(posedge rd_clk or posedge rd_local_rst) begin
                if (rd_local_rst) begin
                    rd_bin      <= {P{1'b0}};
                    rd_bin_plus <= {{P{1'b0}}, 1'b1};
                    rd_gray     <= {(P + 1){1'b0}};
                    head_slot   <= 1'b0;
                    fill_slot   <= 1'b0;
                    held        <= 2'd0;
                end else begin
                    if (fetch) begin
                        rd_bin      <= rd_bin_plus[P-1:0];
                        rd_bin_plus <= rd_plus_2;
                        rd_gray     <= rd_bin_plus ^ (rd_bin_plus >> 1);
                        fill_slot   <= !fill_slot;
                    end
                    if (pop)
                        head_slot <= !head_slot;
                    held <= held + {1'b0, fetch} - {1'b0, pop};
                end
            end

            always @(posedge rd_clk)
                if (fetch) begin
                    if (fill_slot)
                        slot_1 <= ram_q;
                    else
                        slot_0 <= ram_q;
                end

            assign rd_data  = head_slot ? slot_1 : slot_0;
            assign rd_valid = head_valid && rd_open;

        end else begin : g_read_registered

            // ----------------------------------------------------------------
            // Block RAM with output register, head and spare registers
            // ----------------------------------------------------------------
            // A fetch reads the RAM at the fetch count, which is a register,
            // and its word reaches the head or the spare register three
            // cycles later. At most two entries are fetched and not yet
            // popped, so the FIFO holds as many entries as the direct form.
            // The available flag is formed a cycle ahead from the second
            // synchronizer stage, which delays each write by one more cycle.
            // The available and valid flags already include the open flag,
            // and room is set while fewer than two entries are owed.
            reg  [P-1:0]     rd_count;
            reg  [P:0]       rd_count_next;
            reg  [P:0]       rd_gray_next;
            reg              available;
            reg  [1:0]       owed;
            reg              room;
            reg  [1:0]       held;
            reg              arriving_1;
            reg              arriving_2;
            reg              valid;
            reg  [WIDTH-1:0] head;
            reg  [WIDTH-1:0] spare;
            wire [WIDTH-1:0] ram_q;
            wire             pop         = rd_pop && valid;
            wire             fetch       = available && (room || pop);
            wire [P:0]       count_after = rd_count_next + 1'b1;

            // The pop comes from the consumer's logic. The next state of
            // each flag is formed from registers alone for a cycle without
            // and with a pop, and kept as LUT outputs, so the pop meets a
            // single LUT before each register of this side.
            (* keep *) wire       more_after_fetch = rd_gray_next != wr_gray_s2 && rd_open_now;
            (* keep *) wire       more_now         = rd_gray != wr_gray_s2 && rd_open_now;
            (* keep *) wire       available_idle   = available && room ? more_after_fetch : more_now;
            (* keep *) wire       available_popped = available ? more_after_fetch : more_now;
            (* keep *) wire [1:0] owed_idle        = owed + {1'b0, available && room};
            (* keep *) wire [1:0] owed_popped      = owed + {1'b0, available} - 2'd1;
            (* keep *) wire [1:0] held_idle        = held + {1'b0, arriving_2};
            (* keep *) wire [1:0] held_popped      = held + {1'b0, arriving_2} - 2'd1;
            (* keep *) wire       stays            = (arriving_2 || held == 2'd2) && rd_open_now;
            (* keep *) wire       stays_unpopped   = held == 2'd1 && rd_open_now;
            (* keep *) wire       head_fill        = arriving_2 && held == 2'd0;
            (* keep *) wire       head_shift       = (arriving_2 && held == 2'd1) || held == 2'd2;
            (* keep *) wire       spare_fill       = arriving_2 && held == 2'd1;
            (* keep *) wire       room_idle        = owed_idle != 2'd2;
            (* keep *) wire       room_popped      = owed_popped != 2'd2;

            block_ram #(
                .WIDTH      (WIDTH),
                .ADDR_BITS  (P),
                .TWO_CLOCKS (1)
            ) ram (
                .wr_clk     (wr_clk),
                .wr_en      (push),
                .wr_address (wr_bin[P-1:0]),
                .wr_data    (wr_data),
                .rd_clk     (rd_clk),
                .rd_address (rd_count),
                .rd_data    (ram_q)
            );

            always @(posedge rd_clk or posedge rd_local_rst) begin
                if (rd_local_rst) begin
                    rd_count      <= {P{1'b0}};
                    rd_count_next <= {{P{1'b0}}, 1'b1};
                    rd_gray       <= {(P + 1){1'b0}};
                    rd_gray_next  <= {{P{1'b0}}, 1'b1};
                    available     <= 1'b0;
                    owed          <= 2'd0;
                    room          <= 1'b1;
                    held          <= 2'd0;
                    arriving_1    <= 1'b0;
                    arriving_2    <= 1'b0;
                    valid         <= 1'b0;
                end else begin
                    if (fetch) begin
                        rd_count      <= rd_count_next[P-1:0];
                        rd_count_next <= count_after;
                        rd_gray       <= rd_gray_next;
                        rd_gray_next  <= count_after ^ (count_after >> 1);
                    end
                    available  <= pop ? available_popped : available_idle;
                    owed       <= pop ? owed_popped : owed_idle;
                    room       <= pop ? room_popped : room_idle;
                    arriving_1 <= fetch;
                    arriving_2 <= arriving_1;
                    held       <= pop ? held_popped : held_idle;
                    valid      <= stays || (stays_unpopped && !pop);
                end
            end

            // The word of a fetch in cycle t is on ram_q in cycle t + 2
            always @(posedge rd_clk) begin
                if (head_fill || (head_shift && pop))
                    head <= held == 2'd2 ? spare : ram_q;
                if (spare_fill && !pop)
                    spare <= ram_q;
            end

            assign rd_data  = head;
            assign rd_valid = valid;

        end
    endgenerate

endmodule
