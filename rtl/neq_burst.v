module neq_burst (
    input  wire         line_clk,
    input  wire         line_rst_n,
    input  wire         line_released,

    input  wire         map_valid,
    output reg          map_ready,
    input  wire [5:0]   map_onu,
    input  wire [15:0]  map_start,
    input  wire [11:0]  map_preamble,
    input  wire         map_sync,

    input  wire         cmd_set_valid,
    input  wire         cmd_clear_valid,
    input  wire         cmd_lock,
    input  wire         cmd_clear_status,
    input  wire [5:0]   cmd_onu,
    input  wire [30:0]  line_seed,
    input  wire [3:0]   line_gear_early,
    input  wire [3:0]   line_gear_late,
    input  wire [3:0]   line_gear_dd,
    input  wire [11:0]  line_late_start,
    input  wire         line_configured,
    output wire [21:0]  line_status,

    output reg          ctl_train,
    output reg          ctl_adapt,
    output wire [1:0]   ctl_slot,
    output reg  [3:0]   ctl_gear,
    output reg          ctl_start,
    output wire [5:0]   ctl_onu,
    output reg          ctl_store,
    output reg          ctl_load,
    output reg          ctl_defaults,
    output reg  [95:0]  win_ref,

    output wire         symbol_valid,
    output wire         symbol_first,
    output wire         symbol_train
);

    localparam [1:0] KIND_IDLE = 2'd0;
    localparam [1:0] KIND_BURST = 2'd1;
    localparam [1:0] KIND_CANCEL = 2'd2;

    // entry fields: onu, preamble, start
    localparam ENTRY = 34;

    // map input registers
    reg              take;
    reg [ENTRY-1:0]  take_entry;

    always @(posedge line_clk) begin
        if (!line_rst_n) begin
            take <= 1'b0;
        end else begin
            take <= map_valid & map_ready;
        end
    end

    always @(posedge line_clk) begin
        take_entry <= {map_onu, map_preamble, map_start};
    end

    // check stage
    // this stage works on the word sampled at the edge that ends the cycle, one word ahead of the
    // control stage, so that map_ready can count a start at that edge (line_time is that word's time)
    reg [3:0]         queue_valid;
    reg [4*ENTRY-1:0] queue_entry;
    reg               head_checked;
    reg [1:0]         head_kind;
    reg               head_due;
    reg [15:0]        line_time;
    reg               period_start;
    reg [1:0]         pending_kind;
    reg [5:0]         pending_onu;
    reg [11:0]        pending_preamble;
    reg               drop_pending;
    reg               sync_seen;

    reg               period_burst;
    reg [5:0]         period_onu;
    reg [11:0]        period_preamble;
    reg [11:0]        burst_word;
    reg [1:0]         slot;
    reg [4:0]         period_age;
    reg               period_locked;

    wire [3:0] append;
    assign append[0] = take & ~queue_valid[0];
    assign append[1] = take & queue_valid[0] & ~queue_valid[1];
    assign append[2] = take & queue_valid[1] & ~queue_valid[2];
    assign append[3] = take & queue_valid[2] & ~queue_valid[3];

    wire [3:0] entry_valid = queue_valid | append;

    wire [4*ENTRY-1:0] entry;
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : slot_mux
            assign entry[ENTRY*q +: ENTRY] = queue_valid[q] ? queue_entry[ENTRY*q +: ENTRY] : take_entry;
        end
    endgenerate

    wire        head_valid = entry_valid[0];
    wire        checked = queue_valid[0] & head_checked;
    wire [11:0] head_preamble = entry[27:16];
    wire [5:0]  head_onu = entry[33:28];

    // both differences are formed ahead of the head select to keep the compare off the queue muxes
    wire [15:0] queue_distance = queue_entry[15:0] - line_time;
    wire [15:0] take_distance = take_entry[15:0] - line_time;
    wire [15:0] distance = queue_valid[0] ? queue_distance : take_distance;

    wire       span_full = ~period_start & (period_age >= 5'd14);
    wire [4:0] span_plus = span_full ? 5'd16 : period_age + 5'd2;
    wire [4:0] span = period_start ? 5'd1 : span_plus;

    wire [4:0] close_sum = {1'b0, distance[3:0]} + span;
    wire       close_short = close_sum < 5'd16;
    wire       late = (distance[15:2] == 14'd0) | distance[15];
    wire       close = (distance[15:4] == 12'd0) & close_short;
    wire       drop = head_valid & ~checked & (late | close);

    wire [1:0] fresh_kind = (head_preamble == 12'd0) ? KIND_IDLE : KIND_BURST;
    wire [1:0] kind = checked ? head_kind : (drop ? KIND_CANCEL : fresh_kind);
    wire       due = (checked & head_due) | (distance == 16'd0) | (~checked & distance[15]);
    wire       fire = head_valid & due & span_full;

    // a cancel marker already at the head outlives map_sync, so the burst it ends is still not
    // written back; its start then falls due at once
    wire cancel_head = checked & (head_kind == KIND_CANCEL);
    wire keep_cancel = map_sync & cancel_head;
    wire advance = fire & ~keep_cancel;

    wire [3:0]         next_valid = advance ? {1'b0, entry_valid[3:1]} : entry_valid;
    wire [4*ENTRY-1:0] next_entry = advance ? {entry[4*ENTRY-1 -: ENTRY], entry[4*ENTRY-1:ENTRY]} : entry;

    // map_ready counts this edge's pop and transfer, so it takes the raw map_valid and map_sync
    wire queue_full = entry_valid[3] & ~fire;
    wire queue_filling = entry_valid[2] & ~entry_valid[3] & ~fire & map_valid & map_ready;
    wire full_next = ~map_sync & (queue_full | queue_filling);
    wire sync_known = sync_seen | map_sync;

    always @(posedge line_clk) begin
        if (!line_rst_n) begin
            queue_valid <= 4'd0;
            head_checked <= 1'b0;
            head_kind <= KIND_IDLE;
            head_due <= 1'b0;
            line_time <= 16'd0;
            period_start <= 1'b0;
            drop_pending <= 1'b0;
            sync_seen <= 1'b0;
            map_ready <= 1'b0;
        end else begin
            // map_sync discards the queue and any start or drop decided for its own word
            queue_valid <= map_sync ? {3'b000, cancel_head} : next_valid;
            head_checked <= (head_valid & ~fire) | keep_cancel;
            head_kind <= kind;
            head_due <= (due & ~fire) | keep_cancel;
            line_time <= map_sync ? 16'd1 : line_time + 16'd1;
            period_start <= fire & ~map_sync;
            drop_pending <= drop & ~map_sync;
            sync_seen <= sync_known;
            // the reset synchronizer's output falls one edge before the line registers are held in
            // reset, so no entry is transferred at an edge that resets the queue
            map_ready <= line_released & line_configured & sync_known & ~full_next;
        end
    end

    always @(posedge line_clk) begin
        queue_entry <= next_entry;
        pending_kind <= kind;
        pending_onu <= head_onu;
        pending_preamble <= head_preamble;
    end

    // control stage, at the lane pins with the word's window
    wire        new_burst = period_start & (pending_kind == KIND_BURST);
    wire        new_cancel = pending_kind == KIND_CANCEL;
    wire        burst_now = period_start ? (pending_kind == KIND_BURST) : period_burst;
    wire [11:0] preamble_now = period_start ? pending_preamble : period_preamble;
    wire [5:0]  onu_now = new_burst ? pending_onu : (period_start ? 6'd0 : period_onu);

    wire [11:0] word_step = (burst_word == 12'hfff) ? burst_word : burst_word + 12'd1;
    wire [11:0] word_now = period_start ? 12'd0 : word_step;
    wire [1:0]  slot_step = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    wire [1:0]  slot_now = period_start ? 2'd0 : slot_step;
    wire [4:0]  age_step = (period_age == 5'd16) ? period_age : period_age + 5'd1;
    wire [4:0]  age_now = period_start ? 5'd0 : age_step;

    wire train_now = burst_now & (word_now < preamble_now);

    reg [63:0] onu_valid;
    reg [63:0] onu_lock;

    // a lock at any time during the burst blocks its write-back, even if released before its end
    wire locked_now = period_locked | onu_lock[period_onu];
    wire store_now = period_start & period_burst & ~new_cancel & ~locked_now;
    // the valid bit that this start's own write-back sets counts, so a burst of the same ONU loads
    // the rows just written
    wire stored_same = store_now & (period_onu == pending_onu);
    wire load_now = new_burst & ~onu_lock[pending_onu] & (onu_valid[pending_onu] | stored_same);

    always @(posedge line_clk) begin
        if (!line_rst_n) begin
            period_burst <= 1'b0;
            period_onu <= 6'd0;
            period_preamble <= 12'd0;
            burst_word <= 12'd0;
            slot <= 2'd0;
            period_age <= 5'd16;
            period_locked <= 1'b0;
            ctl_train <= 1'b0;
            ctl_adapt <= 1'b0;
            ctl_gear <= 4'd0;
            ctl_start <= 1'b0;
            ctl_store <= 1'b0;
            ctl_load <= 1'b0;
            ctl_defaults <= 1'b0;
        end else begin
            period_burst <= burst_now;
            period_onu <= onu_now;
            period_preamble <= preamble_now;
            burst_word <= word_now;
            slot <= slot_now;
            period_age <= age_now;
            period_locked <= period_start ? onu_lock[pending_onu] : locked_now;
            ctl_train <= train_now;
            ctl_adapt <= burst_now & (word_now >= 12'd16);
            if (word_now < line_late_start) begin
                ctl_gear <= line_gear_early;
            end else if (word_now < preamble_now) begin
                ctl_gear <= line_gear_late;
            end else begin
                ctl_gear <= line_gear_dd;
            end
            ctl_start <= period_start;
            ctl_store <= store_now;
            ctl_load <= load_now;
            ctl_defaults <= new_burst & ~load_now;
        end
    end

    assign ctl_onu = period_onu;
    assign ctl_slot = slot;

    // valid and lock bits
    always @(posedge line_clk) begin
        if (!line_rst_n) begin
            onu_valid <= 64'd0;
            onu_lock <= 64'd0;
        end else begin
            if (store_now) begin
                onu_valid[period_onu] <= 1'b1;
            end
            if (cmd_set_valid) begin
                onu_valid[cmd_onu] <= 1'b1;
                onu_lock[cmd_onu] <= 1'b0;
            end
            if (cmd_clear_valid) begin
                onu_valid[cmd_onu] <= 1'b0;
            end
            if (cmd_lock) begin
                onu_valid[cmd_onu] <= 1'b0;
                onu_lock[cmd_onu] <= 1'b1;
            end
        end
    end

    // preamble reference
    function [126:0] prbs_word;
        input [30:0] seed;
        reg   [30:0] state;
        reg   [95:0] bits;
        integer      k;
        begin
            state = seed;
            for (k = 0; k < 96; k = k + 1) begin
                bits[k] = state[30] ^ state[27];
                state = {state[29:0], bits[k]};
            end
            prbs_word = {state, bits};
        end
    endfunction

    reg  [30:0]  prbs_state;
    wire [30:0]  prbs_base = new_burst ? line_seed : prbs_state;
    wire [126:0] prbs_next = prbs_word(prbs_base);

    // symbol i takes bits 2i (msb) and 2i+1 of the word
    wire [95:0] ref_codes;
    genvar s;
    generate
        for (s = 0; s < 48; s = s + 1) begin : symbol
            assign ref_codes[2*s+1] = prbs_next[2*s];
            assign ref_codes[2*s] = prbs_next[2*s+1];
        end
    endgenerate

    always @(posedge line_clk) begin
        if (burst_now) begin
            prbs_state <= prbs_next[126:96];
            win_ref <= ref_codes;
        end
    end

    // status
    reg [15:0] drop_count;
    reg        drop_sticky;
    reg        short_sticky;

    wire        drop_event = drop_pending;
    wire [15:0] count_base = cmd_clear_status ? 16'd0 : drop_count;
    wire        short_event = new_burst & (pending_preamble < 12'd16);

    always @(posedge line_clk) begin
        if (!line_rst_n) begin
            drop_count <= 16'd0;
            drop_sticky <= 1'b0;
            short_sticky <= 1'b0;
        end else begin
            if (drop_event & ~&count_base) begin
                drop_count <= count_base + 16'd1;
            end else begin
                drop_count <= count_base;
            end
            drop_sticky <= drop_event | (drop_sticky & ~cmd_clear_status);
            short_sticky <= short_event | (short_sticky & ~cmd_clear_status);
        end
    end

    assign line_status = {sync_seen, line_configured, onu_lock[cmd_onu], onu_valid[cmd_onu], short_sticky, drop_sticky, drop_count};

    // word flags follow the word down to the lane output register
    reg [7:0] valid_pipe;
    reg [7:0] first_pipe;
    reg [7:0] train_pipe;

    always @(posedge line_clk) begin
        if (!line_rst_n) begin
            valid_pipe <= 8'd0;
            first_pipe <= 8'd0;
            train_pipe <= 8'd0;
        end else begin
            valid_pipe <= {valid_pipe[6:0], period_burst};
            first_pipe <= {first_pipe[6:0], period_burst & ctl_start};
            train_pipe <= {train_pipe[6:0], ctl_train};
        end
    end

    assign symbol_valid = valid_pipe[7];
    assign symbol_first = first_pipe[7];
    assign symbol_train = train_pipe[7];

endmodule
