// Dispatch arbiter over the two lane queues and the fill op, with the dispatch register.
module ptc_top_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         mst_hold,

    // LANE QUEUES
    input  wire         lane0_push,
    input  wire         lane0_valid,
    input  wire [104:0] lane0_entry,
    output wire         lane0_pop,
    input  wire         lane1_push,
    input  wire         lane1_valid,
    input  wire [104:0] lane1_entry,
    output wire         lane1_pop,
    input  wire         lane0_push_barrier,     // pushed beat is an INV or REG_WRITE
    input  wire         lane1_push_barrier,
    input  wire         lane0_barrier_valid,    // an INV or REG_WRITE waits behind the head
    input  wire [104:0] lane0_barrier_entry,
    output wire         lane0_barrier_pop,
    input  wire         lane1_barrier_valid,
    input  wire [104:0] lane1_barrier_entry,
    output wire         lane1_barrier_pop,
    input  wire [7:0]   lane0_release_seq,      // next sequence number to leave the result lane
    input  wire [7:0]   lane1_release_seq,

    // RETRY QUEUES
    input  wire         retry0_valid,
    input  wire [67:0]  retry0_record,
    input  wire         retry0_full,
    output wire         retry0_pop,
    output wire         lane0_held_pop,         // lookup of the lane queue dispatched under hold
    input  wire         retry1_valid,
    input  wire [67:0]  retry1_record,
    input  wire         retry1_full,
    output wire         retry1_pop,
    output wire         lane1_held_pop,

    // FILL-OP REQUESTS
    input  wire         frq_valid,
    input  wire [2:0]   frq_op,
    input  wire [1:0]   frq_bank,
    input  wire [15:0]  frq_vrf,
    input  wire [15:0]  frq_root,
    input  wire [3:0]   frq_class,
    input  wire [3:0]   frq_beat,
    input  wire         frq_stale,
    output wire         frq_grant,

    // DISPATCH, SLOT 0 (OLDER)
    output wire         dsp0_valid,
    output wire [2:0]   dsp0_op,
    output wire [1:0]   dsp0_bank,
    output wire [15:0]  dsp0_vrf,
    output wire [15:0]  dsp0_root,
    output wire [7:0]   dsp0_index,
    output wire [3:0]   dsp0_class,
    output wire [31:0]  dsp0_mask,
    output wire         slot0_lookup,
    output wire         slot0_result,
    output wire         slot0_prefix,
    output wire         slot0_error,
    output wire         slot0_prefix_error,
    output wire         slot0_lane,
    output wire [7:0]   slot0_seq,
    output wire [13:0]  slot0_len,
    output wire         slot0_held,

    // DISPATCH, SLOT 1 (YOUNGER)
    output wire         dsp1_valid,
    output wire [2:0]   dsp1_op,
    output wire [1:0]   dsp1_bank,
    output wire [15:0]  dsp1_vrf,
    output wire [15:0]  dsp1_root,
    output wire [7:0]   dsp1_index,
    output wire [3:0]   dsp1_class,
    output wire [31:0]  dsp1_mask,
    output wire         slot1_lookup,
    output wire         slot1_result,
    output wire         slot1_prefix,
    output wire         slot1_error,
    output wire         slot1_prefix_error,
    output wire         slot1_lane,
    output wire [7:0]   slot1_seq,
    output wire [13:0]  slot1_len,
    output wire         slot1_held
);

    localparam OP_LOCAL       = 2'd0;
    localparam OP_LOOKUP      = 2'd1;
    localparam OP_FILL_ALLOC  = 3'd4;
    localparam OP_FILL_WRITE  = 3'd5;
    localparam OP_FILL_COMMIT = 3'd6;

    // ACCEPTANCE ORDER
    reg  [7:0] order_lane;                   // lane of each queued beat, oldest in bit 0
    reg  [7:0] order_barrier;                // queued beat is an INV or REG_WRITE
    reg  [3:0] order_count;

    // Every beat ahead of a lane's queue head belongs to the other lane, whose
    // queue holds at most four.
    reg     [2:0] head0_position;
    reg     [2:0] head1_position;
    integer       position;

    always @(*) begin
        head0_position = 3'd4;
        head1_position = 3'd4;
        for (position = 3; position >= 0; position = position - 1) begin
            if (!order_lane[position])
                head0_position = position[2:0];
            if (order_lane[position])
                head1_position = position[2:0];
        end
    end

    // First INV or REG_WRITE of each lane
    wire [8:0] occupied = (9'd1 << order_count) - 9'd1;
    wire [7:0] lane0_barriers = order_barrier & ~order_lane & occupied[7:0];
    wire [7:0] lane1_barriers = order_barrier & order_lane & occupied[7:0];

    reg     [2:0] barrier0_position;
    reg     [2:0] barrier1_position;
    integer       slot;

    always @(*) begin
        barrier0_position = 3'd0;
        barrier1_position = 3'd0;
        for (slot = 7; slot >= 0; slot = slot - 1) begin
            if (lane0_barriers[slot])
                barrier0_position = slot[2:0];
            if (lane1_barriers[slot])
                barrier1_position = slot[2:0];
        end
    end

    // LANE CANDIDATES
    // A lane offers its oldest retry while the hold is low, and its queue head
    // otherwise. Retries were accepted before every queued beat.
    reg hold;

    // A queued INV or REG_WRITE goes ahead of older beats of its lane while
    // the lane's head has an older result pending, so it never waits for the
    // hold or for the lane's retries. The head then has no latency to keep,
    // and the beats passed were accepted before the barrier, so either
    // version of a block or register value is correct for them.
    wire barrier0_queued = |lane0_barriers;
    wire barrier1_queued = |lane1_barriers;
    wire barrier0_at_head = barrier0_position == head0_position;
    wire barrier1_at_head = barrier1_position == head1_position;
    // A head that carries a rejected INV_MASK's result is the owner of the
    // number before its own.
    wire [7:0] head0_first_seq = lane0_entry[99:92] - {7'd0, lane0_entry[104]};
    wire [7:0] head1_first_seq = lane1_entry[99:92] - {7'd0, lane1_entry[104]};
    wire       head0_behind = head0_first_seq != lane0_release_seq;
    wire       head1_behind = head1_first_seq != lane1_release_seq;

    wire retry0_ready = retry0_valid & !hold;
    wire retry1_ready = retry1_valid & !hold;
    wire retry0_go = retry0_ready & !barrier0_queued;
    wire retry1_go = retry1_ready & !barrier1_queued;
    wire bypass0 = barrier0_queued & !barrier0_at_head & head0_behind;
    wire bypass1 = barrier1_queued & !barrier1_at_head & head1_behind;

    wire [104:0] queue0_entry = bypass0 ? lane0_barrier_entry : lane0_entry;
    wire [104:0] queue1_entry = bypass1 ? lane1_barrier_entry : lane1_entry;
    wire [2:0]   candidate0_position = bypass0 ? barrier0_position : head0_position;
    wire [2:0]   candidate1_position = bypass1 ? barrier1_position : head1_position;

    wire [7:0]  retry0_seq;
    wire [13:0] retry0_len;
    wire [1:0]  retry0_bank;
    wire [15:0] retry0_vrf;
    wire [15:0] retry0_root;
    wire [7:0]  retry0_index;
    wire [3:0]  retry0_class;
    wire [7:0]  retry1_seq;
    wire [13:0] retry1_len;
    wire [1:0]  retry1_bank;
    wire [15:0] retry1_vrf;
    wire [15:0] retry1_root;
    wire [7:0]  retry1_index;
    wire [3:0]  retry1_class;

    assign {retry0_seq, retry0_len, retry0_bank, retry0_vrf, retry0_root, retry0_index, retry0_class} = retry0_record;
    assign {retry1_seq, retry1_len, retry1_bank, retry1_vrf, retry1_root, retry1_index, retry1_class} = retry1_record;

    wire [104:0] retry0_entry = {3'b001, OP_LOOKUP, retry0_seq, retry0_bank, retry0_vrf, retry0_root,
                                 retry0_index, retry0_class, retry0_len, 32'd0};
    wire [104:0] retry1_entry = {3'b001, OP_LOOKUP, retry1_seq, retry1_bank, retry1_vrf, retry1_root,
                                 retry1_index, retry1_class, retry1_len, 32'd0};

    wire candidate0_valid = retry0_go | lane0_valid;
    wire candidate1_valid = retry1_go | lane1_valid;
    wire both_valid = candidate0_valid & candidate1_valid;

    // The first candidate is a retry where there is one, else the older queued beat.
    wire older1 = candidate1_position < candidate0_position;
    wire first_lane = both_valid ? (retry0_go ? 1'b0 : retry1_go ? 1'b1 : older1) : !candidate0_valid;
    wire first_valid = candidate0_valid | candidate1_valid;
    wire second_valid = both_valid;

    wire         first_retry = first_lane ? retry1_go : retry0_go;
    wire         second_retry = first_lane ? retry0_go : retry1_go;
    wire         first_full = first_lane ? retry1_full : retry0_full;
    wire         second_full = first_lane ? retry0_full : retry1_full;
    wire [2:0]   first_position = first_lane ? candidate1_position : candidate0_position;
    wire [2:0]   second_position = first_lane ? candidate0_position : candidate1_position;
    wire [104:0] first_entry = first_lane ? (retry1_go ? retry1_entry : queue1_entry)
                                          : (retry0_go ? retry0_entry : queue0_entry);
    wire [104:0] second_entry = first_lane ? (retry0_go ? retry0_entry : queue0_entry)
                                           : (retry1_go ? retry1_entry : queue1_entry);

    wire        first_prefix;
    wire        first_prefix_error;
    wire        first_main;
    wire [1:0]  first_op;
    wire [7:0]  first_seq;
    wire [1:0]  first_bank;
    wire [15:0] first_vrf;
    wire [15:0] first_root;
    wire [7:0]  first_index;
    wire [3:0]  first_class;
    wire [13:0] first_len;
    wire [31:0] first_mask;

    assign {first_prefix, first_prefix_error, first_main, first_op, first_seq, first_bank,
            first_vrf, first_root, first_index, first_class, first_len, first_mask} = first_entry;

    wire        second_prefix;
    wire        second_prefix_error;
    wire        second_main;
    wire [1:0]  second_op;
    wire [7:0]  second_seq;
    wire [1:0]  second_bank;
    wire [15:0] second_vrf;
    wire [15:0] second_root;
    wire [7:0]  second_index;
    wire [3:0]  second_class;
    wire [13:0] second_len;
    wire [31:0] second_mask;

    assign {second_prefix, second_prefix_error, second_main, second_op, second_seq, second_bank,
            second_vrf, second_root, second_index, second_class, second_len, second_mask} = second_entry;

    wire       first_lookup = first_main & (first_op == OP_LOOKUP);
    wire       second_lookup = second_main & (second_op == OP_LOOKUP);
    wire [3:0] first_macro = 4'b0001 << first_index[4:3];
    wire [3:0] second_macro = 4'b0001 << second_index[4:3];

    // FILL REQUEST
    reg         fill_valid;
    reg  [2:0]  fill_wait;                   // cycles waited, saturating at 4
    reg  [2:0]  fill_op;
    reg  [1:0]  fill_bank;
    reg  [15:0] fill_vrf;
    reg  [15:0] fill_root;
    reg  [3:0]  fill_class;
    reg  [3:0]  fill_beat;
    reg         fill_stale;
    wire        fill_clk;

    ptc_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (frq_valid),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    always @(posedge fill_clk) begin
        fill_op <= frq_op;
        fill_bank <= frq_bank;
        fill_vrf <= frq_vrf;
        fill_root <= frq_root;
        fill_class <= frq_class;
        fill_beat <= frq_beat;
        fill_stale <= frq_stale;
    end

    wire       fill_tag = (fill_op == OP_FILL_ALLOC) | (fill_op == OP_FILL_COMMIT);
    wire [3:0] fill_macro = (fill_op != OP_FILL_WRITE) ? 4'b0000 : fill_beat[0] ? 4'b1100 : 4'b0011;
    // Under hold the lanes can fill both slots in every cycle, so a fill op wins at once.
    wire       fill_urgent = fill_valid & ((fill_wait == 3'd4) | hold);

    reg [7:0] fill_index;

    always @(*) begin
        case (fill_op)
            OP_FILL_WRITE:  fill_index = {4'd0, fill_beat};
            OP_FILL_COMMIT: fill_index = {7'd0, fill_stale};
            default:        fill_index = 8'd0;
        endcase
    end

    // ARBITRATION
    // A beat may pass older beats of the other lane that wait, but never an
    // older INV or REG_WRITE. Under hold a lane dispatches a lookup only while
    // it has fewer than eight held lookups in flight or waiting for retry.
    wire first_fill_conflict = first_lookup & fill_valid & (first_bank == fill_bank)
                             & (fill_tag | (|(fill_macro & first_macro)));
    wire second_fill_conflict = second_lookup & fill_valid & (second_bank == fill_bank)
                              & (fill_tag | (|(fill_macro & second_macro)));
    wire first_second_conflict = first_lookup & second_lookup & (first_bank == second_bank);

    // A queued beat that goes first has no INV or REG_WRITE ahead of it.
    wire first_allowed = !(first_lookup & hold & first_full);

    // The second may follow a first candidate that is a barrier in the same
    // cycle, since slot 1 is younger. A retry leaves no queued beat.
    wire [7:0] second_ahead = (8'd1 << second_position) - 8'd1;
    wire [7:0] first_bit = first_retry ? 8'd0 : (8'd1 << first_position);
    wire       second_clear = !(|(order_barrier & second_ahead & ~first_bit));
    wire second_allowed = second_retry | (second_clear & !(second_lookup & hold & second_full));

    wire first_go = first_valid & first_allowed & !(fill_urgent & first_fill_conflict);
    wire second_go = second_valid & second_allowed & !(fill_urgent & second_fill_conflict)
                   & !(first_go & (first_second_conflict | fill_urgent));
    wire fill_go = fill_valid & !(first_go & second_go) & !(first_go & first_fill_conflict)
                 & !(second_go & second_fill_conflict);

    wire candidate0_go = first_lane ? second_go : first_go;
    wire candidate1_go = first_lane ? first_go : second_go;
    wire candidate0_lookup = first_lane ? second_lookup : first_lookup;
    wire candidate1_lookup = first_lane ? first_lookup : second_lookup;

    assign retry0_pop = candidate0_go & retry0_go;
    assign retry1_pop = candidate1_go & retry1_go;
    assign lane0_pop = candidate0_go & !retry0_go & !bypass0;
    assign lane1_pop = candidate1_go & !retry1_go & !bypass1;
    assign lane0_barrier_pop = candidate0_go & bypass0;
    assign lane1_barrier_pop = candidate1_go & bypass1;
    assign lane0_held_pop = lane0_pop & candidate0_lookup & hold;
    assign lane1_held_pop = lane1_pop & candidate1_lookup & hold;

    always @(posedge clk) begin
        if (!rst_n)
            hold <= 1'b0;
        else
            hold <= mst_hold;
    end

    // Assertions judge state only once the registered reset has been seen low: from a random start the
    // registered reset may read high before the raw reset has reached it, while the state it clears is still
    // unknown. Synthesis keeps no assertion, so it drops this register too.
    reg checks_armed = 1'b0;
    always @(posedge clk)
        if (!rst_n)
            checks_armed <= 1'b1;

    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (lane0_valid == |(~order_lane & occupied[7:0]));
            assert (lane1_valid == |(order_lane & occupied[7:0]));
            assert (!(lane0_valid && !(barrier0_queued && barrier0_at_head)) || (lane0_barrier_valid == barrier0_queued));
            assert (!(lane1_valid && !(barrier1_queued && barrier1_at_head)) || (lane1_barrier_valid == barrier1_queued));
            assert (!bypass0 || (barrier0_position > head0_position));
            assert (!bypass1 || (barrier1_position > head1_position));
            assert (!(retry0_valid && lane0_valid) || head0_behind);
            assert (!(retry1_valid && lane1_valid) || head1_behind);
        end
    end

    // ORDER UPDATE
    // The next order is built for each set of pops ahead of the grant decision,
    // which then only selects. A pop removes its lane's first beat.
    function [7:0] order_remove;
        input [7:0] bits;
        input [2:0] cut;
        integer     i;
        begin
            order_remove = bits;
            for (i = 0; i < 7; i = i + 1)
                if (i >= cut)
                    order_remove[i] = bits[i + 1];
            order_remove[7] = 1'b0;
        end
    endfunction

    function [19:0] order_after;
        input [7:0] lanes_now;
        input [7:0] barriers_now;
        input [3:0] count;
        input [2:0] position0;
        input [2:0] position1;
        input       pop0;
        input       pop1;
        input       push0;
        input       push1;
        input       push0_barrier;
        input       push1_barrier;
        reg   [7:0] lanes;
        reg   [7:0] barriers;
        reg   [3:0] kept;
        reg   [3:0] lane1_place;
        begin
            lanes = lanes_now;
            barriers = barriers_now;
            // The later of two cuts goes first, so the earlier one keeps its place.
            if (pop0 && pop1 && position0 > position1) begin
                lanes = order_remove(order_remove(lanes, position0), position1);
                barriers = order_remove(order_remove(barriers, position0), position1);
            end else if (pop0 && pop1) begin
                lanes = order_remove(order_remove(lanes, position1), position0);
                barriers = order_remove(order_remove(barriers, position1), position0);
            end else if (pop0) begin
                lanes = order_remove(lanes, position0);
                barriers = order_remove(barriers, position0);
            end else if (pop1) begin
                lanes = order_remove(lanes, position1);
                barriers = order_remove(barriers, position1);
            end
            kept = count - {3'd0, pop0} - {3'd0, pop1};
            lane1_place = kept + {3'd0, push0};
            if (push0) begin
                lanes[kept[2:0]] = 1'b0;
                barriers[kept[2:0]] = push0_barrier;
            end
            if (push1) begin
                lanes[lane1_place[2:0]] = 1'b1;
                barriers[lane1_place[2:0]] = push1_barrier;
            end
            order_after = {lane1_place + {3'd0, push1}, barriers, lanes};
        end
    endfunction

    wire [2:0]  cut0 = candidate0_position;
    wire [2:0]  cut1 = candidate1_position;
    wire [19:0] order_keep = order_after(order_lane, order_barrier, order_count, cut0, cut1,
                                         1'b0, 1'b0, lane0_push, lane1_push, lane0_push_barrier, lane1_push_barrier);
    wire [19:0] order_pop0 = order_after(order_lane, order_barrier, order_count, cut0, cut1,
                                         1'b1, 1'b0, lane0_push, lane1_push, lane0_push_barrier, lane1_push_barrier);
    wire [19:0] order_pop1 = order_after(order_lane, order_barrier, order_count, cut0, cut1,
                                         1'b0, 1'b1, lane0_push, lane1_push, lane0_push_barrier, lane1_push_barrier);
    wire [19:0] order_pop_both = order_after(order_lane, order_barrier, order_count, cut0, cut1,
                                             1'b1, 1'b1, lane0_push, lane1_push, lane0_push_barrier,
                                             lane1_push_barrier);
    wire queue0_pop = lane0_pop | lane0_barrier_pop;
    wire queue1_pop = lane1_pop | lane1_barrier_pop;
    wire [19:0] order_next = queue0_pop ? (queue1_pop ? order_pop_both : order_pop0)
                                        : (queue1_pop ? order_pop1 : order_keep);

    always @(posedge clk) begin
        if (!rst_n) begin
            order_lane <= 8'd0;
            order_barrier <= 8'd0;
            order_count <= 4'd0;
        end else begin
            order_count <= order_next[19:16];
            order_barrier <= order_next[15:8];
            order_lane <= order_next[7:0];
        end
    end

    // FILL WAIT AND GRANT
    reg grant;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_valid <= 1'b0;
            fill_wait <= 3'd0;
            grant <= 1'b0;
        end else begin
            grant <= fill_go;
            if (frq_valid) begin
                fill_valid <= 1'b1;
                fill_wait <= 3'd0;
            end else if (fill_go) begin
                fill_valid <= 1'b0;
            end else if (fill_valid && !fill_urgent) begin
                fill_wait <= fill_wait + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (checks_armed && rst_n)
            assert (!(frq_valid && fill_valid));
    end

    assign frq_grant = grant;

    // SLOT RECORDS
    // Control is {valid, op, lookup, result, prefix}. Data is {bank, vrf, root, index, class, mask, lane, seq, len,
    // error, prefix error, held}.
    wire [6:0] first_control = {first_main & (first_op != OP_LOCAL), 1'b0, first_main ? first_op : OP_LOCAL,
                                first_lookup, first_main & (first_op != OP_LOOKUP), first_prefix};
    wire [6:0] second_control = {second_main & (second_op != OP_LOCAL), 1'b0, second_main ? second_op : OP_LOCAL,
                                 second_lookup, second_main & (second_op != OP_LOOKUP), second_prefix};
    wire [6:0] fill_control = {1'b1, fill_op, 3'b000};

    wire [103:0] first_data = {first_bank, first_vrf, first_root, first_index, first_class, first_mask,
                               first_lane, first_seq, first_len, first_op == OP_LOCAL, first_prefix_error,
                               first_lookup & hold};
    wire [103:0] second_data = {second_bank, second_vrf, second_root, second_index, second_class, second_mask,
                                !first_lane, second_seq, second_len, second_op == OP_LOCAL, second_prefix_error,
                                second_lookup & hold};
    wire [103:0] fill_data = {fill_bank, fill_vrf, fill_root, fill_index, fill_class, 32'd0,
                              1'b0, 8'd0, 14'd0, 1'b0, 1'b0, 1'b0};

    // A second candidate that goes without the first takes slot 0.
    wire lane_go = first_go | second_go;
    wire slot0_from_fill = !lane_go & fill_go;
    wire slot1_from_fill = lane_go & fill_go;
    wire slot1_from_second = first_go & second_go;

    wire [6:0] slot0_control_next = first_go ? first_control : second_go ? second_control
                                  : slot0_from_fill ? fill_control : 7'd0;
    wire [6:0] slot1_control_next = slot1_from_second ? second_control : slot1_from_fill ? fill_control : 7'd0;

    // DISPATCH REGISTER
    reg  [6:0]   slot0_control;
    reg  [6:0]   slot1_control;
    reg  [103:0] slot0_data;
    reg  [103:0] slot1_data;
    wire         slot0_clk;
    wire         slot1_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot0_control <= 7'd0;
            slot1_control <= 7'd0;
        end else begin
            slot0_control <= slot0_control_next;
            slot1_control <= slot1_control_next;
        end
    end

    // The data gates open for any candidate, so the grant only selects.
    ptc_clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (first_valid | fill_valid),
        .test_enable (scan_en),
        .gated_clk   (slot0_clk)
    );

    ptc_clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (second_valid | fill_valid),
        .test_enable (scan_en),
        .gated_clk   (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0_data <= first_go ? first_data : second_go ? second_data : fill_data;
    end

    always @(posedge slot1_clk) begin
        slot1_data <= slot1_from_second ? second_data : fill_data;
    end

    assign {dsp0_valid, dsp0_op, slot0_lookup, slot0_result, slot0_prefix} = slot0_control;
    assign {dsp0_bank, dsp0_vrf, dsp0_root, dsp0_index, dsp0_class, dsp0_mask,
            slot0_lane, slot0_seq, slot0_len, slot0_error, slot0_prefix_error, slot0_held} = slot0_data;

    assign {dsp1_valid, dsp1_op, slot1_lookup, slot1_result, slot1_prefix} = slot1_control;
    assign {dsp1_bank, dsp1_vrf, dsp1_root, dsp1_index, dsp1_class, dsp1_mask,
            slot1_lane, slot1_seq, slot1_len, slot1_error, slot1_prefix_error, slot1_held} = slot1_data;

endmodule
