// ============================================================================
// event_counters.v  Saturating event counters in block RAM
// ============================================================================

module event_counters #(
    parameter integer SINGLE = 164,
    parameter integer AMOUNT = 5
) (
    input  wire              clk,
    input  wire              rst,

    input  wire [SINGLE-1:0] events,
    input  wire [AMOUNT-1:0] amount,
    input  wire              amount_strobe,

    input  wire              read,
    input  wire [7:0]        read_index,
    output reg               read_done,
    output reg  [31:0]       read_value
);

    // Counter SINGLE adds amount on each strobe, every other counter adds
    // one for each cycle its event is high.
    localparam integer COUNTERS = SINGLE + 1;
    localparam integer LAST     = COUNTERS - 1;

    // ------------------------------------------------------------------------
    // Pre-counter bound
    // ------------------------------------------------------------------------
    // Every pre-counter runs free and wraps. The sweep samples pre-counter i
    // exactly once every COUNTERS cycles, never held, because a read waits
    // for the sweep instead of interrupting it, and adds the difference to
    // the previous sample into counter i. A one-bit event steps an 8-bit
    // LFSR of STATES states, whose sample the sweep turns back into a step
    // count through a table. The difference modulo STATES is exact while
    // fewer than STATES events fall between two samples: at most COUNTERS
    // (165) do, below 255. The amount pre-counter stays binary, and gains
    // at most COUNTERS x (2^AMOUNT - 1) = 5,115 even at one strobe per
    // cycle, below 2^13.
    localparam integer STATES      = 255;
    localparam integer AMOUNT_BITS = $clog2(COUNTERS * ((1 << AMOUNT) - 1) + 1);

    // XNOR feedback from taps 8, 6, 5 and 4 runs through every state except
    // all ones, so the reset state is zero
    function [7:0] lfsr_step;
        input [7:0] state;
        lfsr_step = {state[6:0], ~(state[7] ^ state[5] ^ state[4] ^ state[3])};
    endfunction

    function [7:0] lfsr_steps;
        input [7:0] state;
        reg   [7:0] walk;
        integer     step;
        begin
            lfsr_steps = 8'd0;
            walk       = 8'd0;
            for (step = 0; step < STATES; step = step + 1) begin
                if (walk == state)
                    lfsr_steps = step[7:0];
                walk = lfsr_step(walk);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pre-counters
    // ------------------------------------------------------------------------
    reg  [7:0]             single_state [0:SINGLE-1];
    reg  [AMOUNT_BITS-1:0] amount_count;

    genvar i;
    generate
        for (i = 0; i < SINGLE; i = i + 1) begin : g_single
            always @(posedge clk or posedge rst)
                if (rst)
                    single_state[i] <= 8'd0;
                else if (events[i])
                    single_state[i] <= lfsr_step(single_state[i]);
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            amount_count <= {AMOUNT_BITS{1'b0}};
        else if (amount_strobe)
            amount_count <= amount_count + {{(AMOUNT_BITS-AMOUNT){1'b0}}, amount};

    // ------------------------------------------------------------------------
    // Sweep, stage 1: sample selection by group
    // ------------------------------------------------------------------------
    // A one-hot copy of the sweep position masks every pre-counter but the
    // one in turn, and the masked states are ORed, which takes fewer LUTs
    // than a binary multiplexer. A sample may be taken at any fixed delay,
    // because only its difference to the previous one counts. Groups of
    // eight keep the OR behind the long routes from the pre-counters to two
    // LUT levels.
    localparam integer GROUP  = 8;
    localparam integer GROUPS = (SINGLE + GROUP - 1) / GROUP;

    reg  [7:0]    sweep;
    reg  [LAST:0] position;
    reg  [7:0]    pick_index;
    reg           pick_last;
    reg  [7:0]    group_state [0:GROUPS-1];

    generate
        for (i = 0; i < GROUPS; i = i + 1) begin : g_group
            reg     [7:0] masked;
            integer       member;

            always @(*) begin
                masked = 8'd0;
                for (member = GROUP * i; member < GROUP * (i + 1); member = member + 1)
                    if (member < SINGLE)
                        masked = masked | (single_state[member] & {8{position[member]}});
            end

            always @(posedge clk)
                group_state[i] <= masked;
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            sweep      <= 8'd0;
            position   <= {{LAST{1'b0}}, 1'b1};
            pick_index <= 8'd0;
            pick_last  <= 1'b0;
        end else begin
            sweep      <= sweep == LAST[7:0] ? 8'd0 : sweep + 8'd1;
            position   <= {position[LAST-1:0], position[LAST]};
            pick_index <= sweep;
            pick_last  <= sweep == LAST[7:0];
        end

    // ------------------------------------------------------------------------
    // Sweep, stage 2: step count and RAM reads
    // ------------------------------------------------------------------------
    // Each counter's word holds the count and a sticky saturation bit, and a
    // second RAM the last sample of its pre-counter. Counter i is read again
    // only a sweep after its write, so a read never meets a write of the
    // same word, and no_rw_check keeps synthesis from adding a bypass.
    (* rom_style = "block" *)
    reg  [7:0]             steps [0:255];
    (* no_rw_check *)
    reg  [32:0]            counts  [0:COUNTERS-1];
    (* no_rw_check *)
    reg  [AMOUNT_BITS-1:0] samples [0:COUNTERS-1];
    reg  [7:0]             picked_state;
    reg  [7:0]             picked_steps;
    reg  [AMOUNT_BITS-1:0] amount_sample;
    reg  [32:0]            stored;
    reg  [AMOUNT_BITS-1:0] previous;
    reg  [7:0]             fold_index;
    reg                    fold_last;
    reg                    fold_valid;
    reg                    picked;
    integer                group, address;

    initial
        for (address = 0; address < 256; address = address + 1)
            steps[address] = lfsr_steps(address[7:0]);

    always @(*) begin
        picked_state = 8'd0;
        for (group = 0; group < GROUPS; group = group + 1)
            picked_state = picked_state | group_state[group];
    end

    always @(posedge clk) begin
        picked_steps  <= steps[picked_state];
        amount_sample <= amount_count;
        stored        <= counts[pick_index];
        previous      <= samples[pick_index];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            picked     <= 1'b0;
            fold_index <= 8'd0;
            fold_last  <= 1'b0;
            fold_valid <= 1'b0;
        end else begin
            picked     <= 1'b1;
            fold_index <= pick_index;
            fold_last  <= pick_last;
            fold_valid <= picked;
        end

    // ------------------------------------------------------------------------
    // Sweep, stage 3: RAM outputs registered
    // ------------------------------------------------------------------------
    // The RAMs hold no reset value, so every word read in the first sweep
    // after reset is taken as zero, as the pre-counters are. Counter i is
    // written before its read in the second sweep.
    reg  [32:0]            stored_q;
    reg  [AMOUNT_BITS-1:0] previous_q;
    reg  [AMOUNT_BITS-1:0] sample_q;
    reg  [7:0]             index_q;
    reg                    last_q;
    reg                    valid_q;
    reg                    swept;

    always @(posedge clk) begin
        stored_q   <= swept ? stored : 33'd0;
        previous_q <= swept ? previous : {AMOUNT_BITS{1'b0}};
        sample_q   <= fold_last ? amount_sample : {{(AMOUNT_BITS-8){1'b0}}, picked_steps};
        index_q    <= fold_index;
        last_q     <= fold_last;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            valid_q <= 1'b0;
            swept   <= 1'b0;
        end else begin
            valid_q <= fold_valid;
            if (fold_last)
                swept <= 1'b1;
        end

    // ------------------------------------------------------------------------
    // Sweep, stage 4: gain since the last sample
    // ------------------------------------------------------------------------
    // Both step counts of a one-bit pre-counter are below 256, so a negative
    // difference shows in bit 12 and is taken modulo 255.
    reg  [32:0]            base;
    reg  [AMOUNT_BITS-1:0] gain;
    reg  [7:0]             index_r;
    reg                    valid_r;
    wire [AMOUNT_BITS-1:0] difference = sample_q - previous_q;
    wire                   wrapped    = !last_q && difference[AMOUNT_BITS-1];
    wire [AMOUNT_BITS-1:0] modular    = difference - {{(AMOUNT_BITS-1){1'b0}}, wrapped};

    always @(posedge clk) begin
        base    <= stored_q;
        gain    <= last_q ? modular : {{(AMOUNT_BITS-8){1'b0}}, modular[7:0]};
        index_r <= index_q;
    end

    always @(posedge clk)
        if (valid_q)
            samples[index_q] <= sample_q;

    always @(posedge clk or posedge rst)
        if (rst)
            valid_r <= 1'b0;
        else
            valid_r <= valid_q;

    // ------------------------------------------------------------------------
    // Sweep, stage 5: add and saturate, read out or clear
    // ------------------------------------------------------------------------
    // A saturated counter keeps bit 32 set and its low bits run on unused,
    // so the saturation and the clear both act on register resets and need
    // no multiplexer. read_value is valid in the cycle of read_done.
    reg         pending;
    reg  [7:0]  pending_index;
    reg  [32:0] written;
    reg  [7:0]  write_index;
    reg         write_valid;
    wire [32:0] sum       = {1'b0, base[31:0]} + {{(33-AMOUNT_BITS){1'b0}}, gain};
    wire        saturated = base[32] || sum[32];
    wire        hit       = pending && valid_r && index_r == pending_index;

    always @(posedge clk) begin
        written     <= hit ? 33'd0 : {saturated, sum[31:0]};
        read_value  <= saturated ? 32'hFFFFFFFF : sum[31:0];
        write_index <= index_r;
    end

    always @(posedge clk)
        if (write_valid)
            counts[write_index] <= written;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pending       <= 1'b0;
            pending_index <= 8'd0;
            read_done     <= 1'b0;
            write_valid   <= 1'b0;
        end else begin
            read_done   <= hit;
            write_valid <= valid_r;
            if (read) begin
                pending       <= 1'b1;
                pending_index <= read_index;
            end else if (hit)
                pending <= 1'b0;
        end

endmodule
