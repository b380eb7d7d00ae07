module hit_harness (
    input logic         clk,
    input logic         rst_n,
    input logic [1:0]   bank_id,
    input logic         dsp0_valid,
    input logic [2:0]   dsp0_op,
    input logic [1:0]   dsp0_bank,
    input logic [15:0]  dsp0_vrf,
    input logic [15:0]  dsp0_root,
    input logic [7:0]   dsp0_index,
    input logic [3:0]   dsp0_class,
    input logic [31:0]  dsp0_mask,
    input logic         dsp1_valid,
    input logic [2:0]   dsp1_op,
    input logic [1:0]   dsp1_bank,
    input logic [15:0]  dsp1_vrf,
    input logic [15:0]  dsp1_root,
    input logic [7:0]   dsp1_index,
    input logic [3:0]   dsp1_class,
    input logic [31:0]  dsp1_mask,
    input logic [255:0] fil_data,
    input logic [4:0]   slot_a,
    input logic [4:0]   slot_b
);

    // BANK IN ANY STATE
    // The check runs on the first step alone, where every register of the
    // bank holds a free value, so it covers every state.
    logic        ret_valid;
    logic        ret_hit;
    logic [15:0] ret_data;
    logic [15:0] qst_full;
    logic [3:0]  scan_out;

    ptc_bank gold (
        .clk (clk), .rst_n (rst_n), .bank_id (bank_id),
        .dsp0_valid (dsp0_valid), .dsp0_op (dsp0_op), .dsp0_bank (dsp0_bank), .dsp0_vrf (dsp0_vrf),
        .dsp0_root (dsp0_root), .dsp0_index (dsp0_index), .dsp0_class (dsp0_class), .dsp0_mask (dsp0_mask),
        .dsp1_valid (dsp1_valid), .dsp1_op (dsp1_op), .dsp1_bank (dsp1_bank), .dsp1_vrf (dsp1_vrf),
        .dsp1_root (dsp1_root), .dsp1_index (dsp1_index), .dsp1_class (dsp1_class), .dsp1_mask (dsp1_mask),
        .fil_data (fil_data), .ret_valid (ret_valid), .ret_hit (ret_hit), .ret_data (ret_data),
        .qst_full (qst_full), .scan_en (1'b0), .scan_mode (1'b0), .scan_in (4'b0), .scan_out (scan_out)
    );

    // FACTS OF EVERY REACHABLE STATE
    // The INV flags match their ops, as the bank miter proves, and two slots
    // in use never share a tag and a filling slot is valid only in the cycle
    // after its FILL_ALLOC, as bank_unique_tags proves (in that cycle a
    // filling slot's tag counts as the install key register).
    logic [31:0] tags [32];

    for (genvar s = 0; s < 32; s++) begin : g_tag
        assign tags[s] = (gold.tag_load && gold.slot_filling[s]) ? gold.install_key : gold.g_slot[s].tag;
    end

    wire [31:0] slot_used = gold.slot_valid | gold.slot_filling;

    always_comb begin
        assume (gold.in0_inv == (gold.in0_valid && gold.in0_op == 3'd3));
        assume (gold.in1_inv == (gold.in1_valid && gold.in1_op == 3'd3));
        assume (slot_a < slot_b);
        assume (gold.tag_load || (gold.slot_valid & gold.slot_filling) == 32'h0);
        assume (!(slot_used[slot_a] && slot_used[slot_b] && tags[slot_a] == tags[slot_b]));
    end

    // SINGLE HIT
    // The pair of slots is free, so the check covers every pair. Checked for
    // all 496 pairs at once, it gave no verdict within 15 minutes.
    always_comb
        assert (!(gold.lookup && gold.op_hit[slot_a] && gold.op_hit[slot_b]));

endmodule
