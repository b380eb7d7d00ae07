module bank_miter (
    input logic         clk,
    input logic         rst_n,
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
    input logic [255:0] fil_data
);

    // FREE CONSTANTS
    // A register that only holds itself starts at any value and keeps it.
    logic [1:0] bank_id;
    logic [7:0] row;                    // the one macro row whose contents are followed

    always_ff @(posedge clk) begin
        bank_id <= bank_id;
        row <= row;
    end

    // ORIGINAL AND MUTATED BANK
    // Only the mutated bank's decode is compared, so its other state stays
    // out of the proof.
    logic        ret_valid;
    logic        ret_hit;
    logic [15:0] ret_data;
    logic [15:0] qst_full;
    logic [3:0]  scan_out;
    logic        gate_valid;
    logic        gate_hit;
    logic [15:0] gate_data;
    logic [15:0] gate_full;
    logic [3:0]  gate_scan;

    ptc_bank gold (
        .clk (clk), .rst_n (rst_n), .bank_id (bank_id),
        .dsp0_valid (dsp0_valid), .dsp0_op (dsp0_op), .dsp0_bank (dsp0_bank), .dsp0_vrf (dsp0_vrf),
        .dsp0_root (dsp0_root), .dsp0_index (dsp0_index), .dsp0_class (dsp0_class), .dsp0_mask (dsp0_mask),
        .dsp1_valid (dsp1_valid), .dsp1_op (dsp1_op), .dsp1_bank (dsp1_bank), .dsp1_vrf (dsp1_vrf),
        .dsp1_root (dsp1_root), .dsp1_index (dsp1_index), .dsp1_class (dsp1_class), .dsp1_mask (dsp1_mask),
        .fil_data (fil_data), .ret_valid (ret_valid), .ret_hit (ret_hit), .ret_data (ret_data),
        .qst_full (qst_full), .scan_en (1'b0), .scan_mode (1'b0), .scan_in (4'b0), .scan_out (scan_out)
    );

`ifndef GOLD_ONLY
    ptc_bank_mutant gate (
        .clk (clk), .rst_n (rst_n), .bank_id (bank_id),
        .dsp0_valid (dsp0_valid), .dsp0_op (dsp0_op), .dsp0_bank (dsp0_bank), .dsp0_vrf (dsp0_vrf),
        .dsp0_root (dsp0_root), .dsp0_index (dsp0_index), .dsp0_class (dsp0_class), .dsp0_mask (dsp0_mask),
        .dsp1_valid (dsp1_valid), .dsp1_op (dsp1_op), .dsp1_bank (dsp1_bank), .dsp1_vrf (dsp1_vrf),
        .dsp1_root (dsp1_root), .dsp1_index (dsp1_index), .dsp1_class (dsp1_class), .dsp1_mask (dsp1_mask),
        .fil_data (fil_data), .ret_valid (gate_valid), .ret_hit (gate_hit), .ret_data (gate_data),
        .qst_full (gate_full), .scan_en (1'b0), .scan_mode (1'b0), .scan_in (4'b0), .scan_out (gate_scan)
    );
`endif

    // RESET HISTORY
    // The top holds the partition reset low for more than 20 cycles, and the
    // dispatch register is cleared at the same edge as the bank's inputs.
    logic first = 1'b1;
    logic reset_sampled = 1'b1;         // the bank's registered reset
    logic reset_before = 1'b1;
    logic cleared_last = 1'b0;          // the bank was cleared at the last edge
    logic cleared_prior = 1'b0;         // and at the edge before

    always_ff @(posedge clk) begin
        first <= 1'b0;
        reset_sampled <= rst_n;
        reset_before <= reset_sampled;
        cleared_last <= !reset_sampled;
        cleared_prior <= cleared_last;
    end

    always_comb begin
        assume (!(!reset_sampled && reset_before && rst_n));
        assert (cleared_last == !reset_before);
        assert (gold.reset_n == reset_sampled);
        if (first)
            assert (reset_before && !cleared_last && !cleared_prior);
    end

    // The bank starts as a reset leaves it, with the dispatch register clear.
    always_comb
        if (first)
            assume (gold.reset_n && gold.slot_valid == 32'h0 && gold.slot_filling == 32'h0
                    && !gold.install_dropped && !gold.install_cancelled && !gold.tag_load && !gold.look_hit
                    && !gold.read_hit && !gold.write_valid && !gold.in0_valid && !gold.in1_valid && gold.in0_op == 3'd0
                    && gold.in1_op == 3'd0 && !gold.in0_inv && !gold.in1_inv);

    always_comb
        if (cleared_last)
            assert (!gold.in0_valid && !gold.in1_valid && gold.slot_valid == 32'h0 && gold.slot_filling == 32'h0
                    && !gold.install_cancelled && !gold.install_dropped && !gold.tag_load && !gold.look_hit
                    && !gold.read_hit && !gold.write_valid);

    // DISPATCH CONTEXT
    always_comb begin
        assume (dsp0_valid || dsp0_op == 3'd0);
        assume (dsp1_valid || dsp1_op == 3'd0);
        if (cleared_last)
            assume (!dsp0_valid && !dsp1_valid);
        assume (!(gold.lookup && gold.fill_write && gold.op_index[4] == gold.beat[0]));
    end

    always_comb begin
        assert (cleared_last || gold.in0_valid || gold.in0_op == 3'd0);
        assert (cleared_last || gold.in1_valid || gold.in1_op == 3'd0);
        assert (gold.in0_inv == (gold.in0_valid && gold.in0_op == 3'd3));
        assert (gold.in1_inv == (gold.in1_valid && gold.in1_op == 3'd3));
        if (cleared_last && !cleared_prior)
            assert (!gold.reset_n);
        if (cleared_last && cleared_prior)
            assert (gold.in0_op == 3'd0 && gold.in1_op == 3'd0);
    end

    // INSTALL PROTOCOL
    // The install engine sends FILL_ALLOC, FILL_WRITE for beats 0 to 15 in
    // order and FILL_COMMIT, one operation a cycle. An aborted install sends
    // its commit early with the stale bit.
    logic       install_open = 1'b0;
    logic [4:0] next_beat = 5'd0;

    always_ff @(posedge clk) begin
        if (!reset_sampled) begin
            install_open <= 1'b0;
            next_beat <= 5'd0;
        end else if (gold.alloc) begin
            install_open <= 1'b1;
            next_beat <= 5'd0;
        end else if (gold.fill_write) begin
            next_beat <= next_beat + 5'd1;
        end else if (gold.commit) begin
            install_open <= 1'b0;
        end
    end

    always_comb begin
        assume ($countones({gold.alloc0, gold.alloc1, gold.write0, gold.write1, gold.commit0, gold.commit1}) <= 1);
        assume (!gold.alloc || !install_open);
        assume (!gold.fill_write || (install_open && {1'b0, gold.beat} == next_beat));
        assume (!gold.commit || (install_open && (gold.commit_stale || next_beat == 5'd16)));
        assert (!(gold.slot_filling != 32'h0 || gold.install_dropped) || install_open);
        assert ($countones(gold.slot_filling) <= 1);
        assert (!gold.install_dropped || gold.slot_filling == 32'h0);
        assert (!install_open || next_beat <= 5'd16);
    end

`ifdef SPARE_DECODE
    // DECODE
    // The decode of the mutated bank matches the original's, except in the
    // first cycle of a reset. There the original has cleared every slot, so a
    // FILL_ALLOC of the mutant could only take slot 0, and every register it
    // loads is read only beside a valid bit that the reset clears.
    wire same_decode = gate.lookup == gold.lookup && gate.alloc == gold.alloc && gate.fill_write == gold.fill_write
                    && gate.commit == gold.commit && gate.tag_op_in1 == gold.tag_op_in1
                    && gate.write1 == gold.write1 && gate.inv0 == gold.inv0 && gate.inv1 == gold.inv1;

    wire same_inputs = gate.reset_n == gold.reset_n && gate.in0_valid == gold.in0_valid
                    && gate.in0_inv == gold.in0_inv && gate.in1_inv == gold.in1_inv && gate.in0_op == gold.in0_op
                    && gate.in0_bank == gold.in0_bank && gate.in1_op == gold.in1_op && gate.in1_bank == gold.in1_bank;

    always_comb begin
        if (first)
            assume (same_inputs);
        assert (same_inputs);
        assert (same_decode || (cleared_last && !cleared_prior));
        if (cleared_last && !cleared_prior && gold.in1_bank == bank_id)
            assert (gold.first_free == 32'h1);
    end
`endif

`ifdef LRU_VICTIM
    // VICTIM
    // The mutated pseudo-LRU runs beside the original one on the same
    // inputs. The bank reads its victim only for a FILL_ALLOC into a bank
    // with no free slot, and that choice must not change.
    logic [31:0] mutant_victim;

    ptc_bank_lru_mutant u_mutant_lru (
        .clk     (clk),
        .rst_n   (gold.reset_n),
        .touch   (gold.lru_touch),
        .exclude (gold.slot_filling),
        .victim  (mutant_victim)
    );

    always_comb begin
        if (first)
            assume (u_mutant_lru.node == gold.u_lru.node);
        assert (u_mutant_lru.node == gold.u_lru.node);
        if (gold.alloc_take)
            assert (mutant_victim == gold.lru_victim);
    end
`endif

`ifdef STRAY_WRITE
    // STRAY WRITE
    // Without its reset, write_valid repeats a FILL_WRITE decoded in the
    // cycle before a reset, and that beat is written into the filling slot's
    // row while the original writes nothing. The written row must be written
    // again by the original before any lookup reads it.
    logic stray_valid = 1'b0;

    always_ff @(posedge clk)
        stray_valid <= gold.write_take;

    wire [3:0] mutant_macros = !stray_valid || gold.write_valid ? 4'b0000 : gold.write_upper ? 4'b1100 : 4'b0011;
    wire       stray_here = mutant_macros != 4'b0000 && gold.write_row == row;

    always_comb
        if (!first)
            assert (!stray_valid || gold.write_valid || cleared_last);

    // A lookup reads the row of its own slot because it never hits two
    // slots, which bank_single_hit proves of the original bank.
    for (genvar s = 0; s < 32; s++) begin : g_hit
        for (genvar t = s + 1; t < 32; t++) begin : g_other
            always_comb
                assume (!(gold.lookup && gold.op_hit[s] && gold.op_hit[t]));
        end
    end

    for (genvar m = 0; m < 4; m++) begin : g_macro
        wire write_here = gold.g_data[m].u_data.enable && gold.g_data[m].u_data.write
                          && gold.g_data[m].u_data.address == row;
        wire read_here = gold.look_hit && gold.look_macro == m && gold.look_row == row;
        logic pending = 1'b0;

        always_ff @(posedge clk)
            if (write_here)
                pending <= 1'b0;
            else if (stray_here && mutant_macros[m])
                pending <= 1'b1;

        always_comb begin
            if (mutant_macros[m])
                assert (!gold.g_data[m].u_data.enable);
            if (read_here)
                assert (!pending);
            if (pending)
                assert (!gold.slot_valid[row[7:3]]
                        && (!gold.slot_filling[row[7:3]] || {1'b0, row[2:0], 1'(m / 2)} >= next_beat
                            || (gold.write_valid && gold.write_upper == 1'(m / 2) && gold.write_row == row)));
        end
    end

    // MUTATED BANK
    // The mutated bank runs beside the original one on the same inputs.
    // Every register but write_valid agrees, a followed row differs only
    // while it is pending, and a result read from the followed row agrees.
`define SAME_BANK(name) (gate.name == gold.name)

    wire same_bank = `SAME_BANK(reset_n) && `SAME_BANK(in0_valid) && `SAME_BANK(in0_inv) && `SAME_BANK(in0_op)
                  && `SAME_BANK(in0_bank) && `SAME_BANK(in0_key) && `SAME_BANK(in0_index) && `SAME_BANK(in0_class)
                  && `SAME_BANK(in0_mask) && `SAME_BANK(in1_valid) && `SAME_BANK(in1_inv) && `SAME_BANK(in1_op)
                  && `SAME_BANK(in1_bank) && `SAME_BANK(in1_key) && `SAME_BANK(in1_index) && `SAME_BANK(in1_class)
                  && `SAME_BANK(in1_mask) && `SAME_BANK(slot_valid) && `SAME_BANK(slot_filling)
                  && `SAME_BANK(install_cancelled) && `SAME_BANK(install_dropped) && `SAME_BANK(u_lru.node)
                  && `SAME_BANK(tag_load) && `SAME_BANK(install_key) && `SAME_BANK(install_class)
                  && `SAME_BANK(look_valid) && `SAME_BANK(look_hit) && `SAME_BANK(look_row) && `SAME_BANK(look_macro)
                  && `SAME_BANK(look_select) && `SAME_BANK(write_row) && `SAME_BANK(write_upper)
                  && `SAME_BANK(beat_data) && `SAME_BANK(read_valid) && `SAME_BANK(read_hit) && `SAME_BANK(read_macro)
                  && `SAME_BANK(read_select) && `SAME_BANK(return_valid) && `SAME_BANK(return_hit);
    wire [31:0] same_slot;

    for (genvar s = 0; s < 32; s++) begin : g_same_slot
        assign same_slot[s] = `SAME_BANK(g_slot[s].tag) && `SAME_BANK(g_slot[s].tenant_class);
    end

    logic read_of_row = 1'b0;           // the last lookup row was the followed row
    logic return_of_row = 1'b0;         // return_data holds an entry of the followed row, or zero

    always_ff @(posedge clk) begin
        read_of_row <= gold.look_row == row;
        return_of_row <= read_of_row || !gold.read_hit;
    end

    always_comb begin
        if (first)
            assume (same_bank && same_slot == 32'hffff_ffff && gate.write_valid == gold.write_valid
                    && gate.g_data[0].u_data.u_macro.word == gold.g_data[0].u_data.u_macro.word
                    && gate.g_data[1].u_data.u_macro.word == gold.g_data[1].u_data.u_macro.word
                    && gate.g_data[2].u_data.u_macro.word == gold.g_data[2].u_data.u_macro.word
                    && gate.g_data[3].u_data.u_macro.word == gold.g_data[3].u_data.u_macro.word
                    && gate.return_data == gold.return_data);
        assert (same_bank && same_slot == 32'hffff_ffff);
        if (!first)
            assert (gate.write_valid == stray_valid);
        assert (gate_valid == ret_valid && gate_hit == ret_hit && gate_full == qst_full && gate_scan == scan_out);
        if (return_of_row)
            assert (gate_data == ret_data);
    end

    for (genvar m = 0; m < 4; m++) begin : g_same_macro
        always_comb begin
            if (!g_macro[m].pending)
                assert (gate.g_data[m].u_data.u_macro.word == gold.g_data[m].u_data.u_macro.word);
            if (gold.read_hit && gold.read_macro == m && read_of_row)
                assert (gate.g_data[m].u_data.u_macro.rd_out == gold.g_data[m].u_data.u_macro.rd_out);
        end
    end

`endif

`ifdef UNIQUE_TAGS
    // UNIQUE TAGS
    // Two slots in use never share a tag, as an install of a cached block is
    // dropped, and a filling slot is valid only in the cycle after its
    // FILL_ALLOC. The pair of slots is free, so the proof covers every pair.
    // In that cycle the filling slot's tag is still the install key register.
    logic [4:0]  slot_a;
    logic [4:0]  slot_b;
    logic [31:0] tags [32];

    always_ff @(posedge clk) begin
        slot_a <= slot_a;
        slot_b <= slot_b;
    end

    for (genvar s = 0; s < 32; s++) begin : g_tag
        assign tags[s] = (gold.tag_load && gold.slot_filling[s]) ? gold.install_key : gold.g_slot[s].tag;
    end

    wire [31:0] slot_used = gold.slot_valid | gold.slot_filling;

    always_comb begin
        assume (slot_a != slot_b);
        assert (gold.tag_load || (gold.slot_valid & gold.slot_filling) == 32'h0);
        assert (!(slot_used[slot_a] && slot_used[slot_b] && tags[slot_a] == tags[slot_b]));
    end
`endif

endmodule
