module install_miter (
    input logic         clk,
    input logic         rst_n,
    input logic         fetch_up,
    input logic         pick_valid,
    input logic [5:0]   pick_entry,
    input logic [1:0]   pick_slot,
    input logic [31:0]  pick_key,
    input logic [3:0]   pick_class,
    input logic         entry_stale,
    input logic         answer_beat_read,
    input logic [255:0] beat_data,
    input logic [4:0]   arrival_pointer,
    input logic [4:0]   merged_pointer,
    input logic         mst_hold,
    input logic         lane0_push,
    input logic         lane0_valid,
    input logic [104:0] lane0_entry,
    input logic         lane1_push,
    input logic         lane1_valid,
    input logic [104:0] lane1_entry
);

    // ORIGINAL AND MUTATED INSTALL ENGINE
    // Each copy drives its own copy of the top's dispatch arbiter, which
    // returns the grant through the miss partition's grant register.
    logic         gold_start, gate_start;
    logic         gold_busy, gate_busy;
    logic [5:0]   gold_entry, gate_entry;
    logic         gold_frq_valid, gate_frq_valid;
    logic [2:0]   gold_frq_op, gate_frq_op;
    logic [1:0]   gold_frq_bank, gate_frq_bank;
    logic [15:0]  gold_frq_vrf, gate_frq_vrf;
    logic [15:0]  gold_frq_root, gate_frq_root;
    logic [3:0]   gold_frq_class, gate_frq_class;
    logic [3:0]   gold_frq_beat, gate_frq_beat;
    logic         gold_frq_stale, gate_frq_stale;
    logic         gold_grant, gate_grant;
    logic         gold_grant_q, gate_grant_q;
    logic [255:0] gold_fil_data, gate_fil_data;
    logic         gold_prefetch, gate_prefetch;
    logic         gold_beat_read, gate_beat_read;
    logic [5:0]   gold_beat_address, gate_beat_address;

`define INSTALL_PORTS(prefix) \
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .fetch_up (fetch_up), .pick_valid (pick_valid), \
        .pick_entry (pick_entry), .pick_slot (pick_slot), .pick_key (pick_key), .pick_class (pick_class), \
        .start (prefix``_start), .busy (prefix``_busy), .entry (prefix``_entry), .entry_stale (entry_stale), \
        .frq_valid (prefix``_frq_valid), .frq_op (prefix``_frq_op), .frq_bank (prefix``_frq_bank), \
        .frq_vrf (prefix``_frq_vrf), .frq_root (prefix``_frq_root), .frq_class (prefix``_frq_class), \
        .frq_beat (prefix``_frq_beat), .frq_stale (prefix``_frq_stale), .grant (prefix``_grant_q), \
        .fil_data (prefix``_fil_data), .prefetch_pending (prefix``_prefetch), \
        .answer_beat_read (answer_beat_read), .beat_read (prefix``_beat_read), \
        .beat_address (prefix``_beat_address), .beat_data (beat_data), .arrival_pointer (arrival_pointer), \
        .merged_pointer (merged_pointer)

    ptc_miss_install gold (`INSTALL_PORTS(gold));
    ptc_miss_install_mutant gate (`INSTALL_PORTS(gate));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gold_grant_q <= 1'b0;
            gate_grant_q <= 1'b0;
        end else begin
            gold_grant_q <= gold_grant;
            gate_grant_q <= gate_grant;
        end
    end

    // DISPATCH ARBITER
    logic [1:0]   gold_dispatch_valid, gate_dispatch_valid;
    logic [217:0] gold_dispatch, gate_dispatch;
    logic [1:0]   gold_pop, gate_pop;

`define ARBITER_PORTS(prefix) \
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .mst_hold (mst_hold), \
        .lane0_push (lane0_push), .lane0_valid (lane0_valid), .lane0_entry (lane0_entry), \
        .lane0_pop (prefix``_pop[0]), .lane1_push (lane1_push), .lane1_valid (lane1_valid), \
        .lane1_entry (lane1_entry), .lane1_pop (prefix``_pop[1]), \
        .frq_valid (prefix``_frq_valid), .frq_op (prefix``_frq_op), .frq_bank (prefix``_frq_bank), \
        .frq_vrf (prefix``_frq_vrf), .frq_root (prefix``_frq_root), .frq_class (prefix``_frq_class), \
        .frq_beat (prefix``_frq_beat), .frq_stale (prefix``_frq_stale), .frq_grant (prefix``_grant), \
        .dsp0_valid (prefix``_dispatch_valid[0]), .dsp0_op (prefix``_dispatch[2:0]), \
        .dsp0_bank (prefix``_dispatch[4:3]), .dsp0_vrf (prefix``_dispatch[20:5]), \
        .dsp0_root (prefix``_dispatch[36:21]), .dsp0_index (prefix``_dispatch[44:37]), \
        .dsp0_class (prefix``_dispatch[48:45]), .dsp0_mask (prefix``_dispatch[80:49]), \
        .slot0_lookup (prefix``_dispatch[81]), .slot0_result (prefix``_dispatch[82]), \
        .slot0_prefix (prefix``_dispatch[83]), .slot0_error (prefix``_dispatch[84]), \
        .slot0_prefix_error (prefix``_dispatch[85]), .slot0_lane (prefix``_dispatch[86]), \
        .slot0_seq (prefix``_dispatch[94:87]), .slot0_len (prefix``_dispatch[108:95]), \
        .dsp1_valid (prefix``_dispatch_valid[1]), .dsp1_op (prefix``_dispatch[111:109]), \
        .dsp1_bank (prefix``_dispatch[113:112]), .dsp1_vrf (prefix``_dispatch[129:114]), \
        .dsp1_root (prefix``_dispatch[145:130]), .dsp1_index (prefix``_dispatch[153:146]), \
        .dsp1_class (prefix``_dispatch[157:154]), .dsp1_mask (prefix``_dispatch[189:158]), \
        .slot1_lookup (prefix``_dispatch[190]), .slot1_result (prefix``_dispatch[191]), \
        .slot1_prefix (prefix``_dispatch[192]), .slot1_error (prefix``_dispatch[193]), \
        .slot1_prefix_error (prefix``_dispatch[194]), .slot1_lane (prefix``_dispatch[195]), \
        .slot1_seq (prefix``_dispatch[203:196]), .slot1_len (prefix``_dispatch[217:204])

    ptc_top_arbiter gold_arbiter (`ARBITER_PORTS(gold));
    ptc_top_arbiter gate_arbiter (`ARBITER_PORTS(gate));

    // START STATE
    // Both copies power up in one state and start in a core reset.
`define SAME(name) (gold.name == gate.name)
`define SAME_ARBITER(name) (gold_arbiter.name == gate_arbiter.name)

    wire same_install = `SAME(state) && `SAME(slot) && `SAME(beats_sent) && `SAME(age) && `SAME(outstanding)
                     && `SAME(prefetch_arriving) && `SAME(prefetch_valid) && `SAME(prefetch)
                     && `SAME(watch_count) && `SAME(snapped) && `SAME(snapshot) && `SAME(entry)
                     && `SAME(frq_valid) && `SAME(frq_bank) && `SAME(frq_vrf) && `SAME(frq_root)
                     && `SAME(frq_class) && `SAME(frq_beat) && `SAME(frq_stale) && `SAME(fil_data)
                     && `SAME(prefetch_pending) && gold_grant_q == gate_grant_q;
    wire same_arbiter = `SAME_ARBITER(order_lane) && `SAME_ARBITER(order_count) && `SAME_ARBITER(fill_valid)
                     && `SAME_ARBITER(fill_wait) && `SAME_ARBITER(fill_op) && `SAME_ARBITER(fill_bank)
                     && `SAME_ARBITER(fill_vrf) && `SAME_ARBITER(fill_root) && `SAME_ARBITER(fill_class)
                     && `SAME_ARBITER(fill_beat) && `SAME_ARBITER(fill_stale) && `SAME_ARBITER(hold)
                     && `SAME_ARBITER(grant) && `SAME_ARBITER(slot0_control) && `SAME_ARBITER(slot1_control)
                     && `SAME_ARBITER(slot0_data) && `SAME_ARBITER(slot1_data);

    logic first = 1'b1;

    always_ff @(posedge clk)
        first <= 1'b0;

    always_comb
        if (first)
            assume (same_install && same_arbiter && `SAME(frq_op) && gold_dispatch_valid == gate_dispatch_valid
                    && gold_dispatch == gate_dispatch && !rst_n);

    // STATE AND PORTS
    // The mutant may change frq_op only while frq_valid is low, when the
    // arbiter's fill register does not load it.
    always_comb begin
        assert (same_install);
        assert (same_arbiter);
        assert (`SAME(frq_op) || !gold.frq_valid);
        assert (gold_frq_op[1:0] == gate_frq_op[1:0]);
        assert (gold_start == gate_start && gold_busy == gate_busy && gold_entry == gate_entry);
        assert (gold_frq_valid == gate_frq_valid && gold_frq_bank == gate_frq_bank);
        assert (gold_frq_vrf == gate_frq_vrf && gold_frq_root == gate_frq_root && gold_frq_class == gate_frq_class);
        assert (gold_frq_beat == gate_frq_beat && gold_frq_stale == gate_frq_stale);
        assert (gold_fil_data == gate_fil_data && gold_prefetch == gate_prefetch);
        assert (gold_beat_read == gate_beat_read && gold_beat_address == gate_beat_address);
        assert (gold_grant == gate_grant && gold_pop == gate_pop);
        assert (gold_dispatch_valid == gate_dispatch_valid && gold_dispatch == gate_dispatch);
    end

`ifdef OP_EVERY_CYCLE
    // The same mutant fails once frq_op is compared in every cycle.
    always_comb
        assert (`SAME(frq_op));
`endif

endmodule
