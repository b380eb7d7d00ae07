// Cache bank: 32 block slots, tags in flops, data in four 256x128 macros.
module ptc_bank (
    input  wire         clk,
    input  wire         rst_n,          // synchronous, from the top's reset pipeline
    input  wire [1:0]   bank_id,        // tied per copy at the top

    // DISPATCH, SLOT 0 (OLDER)
    input  wire         dsp0_valid,
    input  wire [2:0]   dsp0_op,
    input  wire [1:0]   dsp0_bank,
    input  wire [15:0]  dsp0_vrf,
    input  wire [15:0]  dsp0_root,
    input  wire [7:0]   dsp0_index,
    input  wire [3:0]   dsp0_class,
    input  wire [31:0]  dsp0_mask,

    // DISPATCH, SLOT 1 (YOUNGER)
    input  wire         dsp1_valid,
    input  wire [2:0]   dsp1_op,
    input  wire [1:0]   dsp1_bank,
    input  wire [15:0]  dsp1_vrf,
    input  wire [15:0]  dsp1_root,
    input  wire [7:0]   dsp1_index,
    input  wire [3:0]   dsp1_class,
    input  wire [31:0]  dsp1_mask,

    // FILL DATA
    input  wire [255:0] fil_data,

    // RETURN
    output wire         ret_valid,
    output wire         ret_hit,
    output wire [15:0]  ret_data,

    // QUOTA STATUS
    output wire [15:0]  qst_full,

    // SCAN
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    localparam [2:0] OP_LOOKUP = 3'd1;
    localparam [2:0] OP_INV = 3'd3;
    localparam [2:0] OP_FILL_ALLOC = 3'd4;
    localparam [2:0] OP_FILL_WRITE = 3'd5;
    localparam [2:0] OP_FILL_COMMIT = 3'd6;

    genvar s;
    genvar m;
    genvar part;

    // INPUT REGISTER
    // RESET INPUT
    reg         reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    reg         in0_valid;
    reg         in0_inv;
    reg  [2:0]  in0_op;
    reg  [1:0]  in0_bank;
    reg  [31:0] in0_key;            // {vrf, root}
    reg  [7:0]  in0_index;
    reg  [3:0]  in0_class;
    reg  [31:0] in0_mask;

    reg         in1_valid;
    reg         in1_inv;
    reg  [2:0]  in1_op;
    reg  [1:0]  in1_bank;
    reg  [31:0] in1_key;
    reg  [7:0]  in1_index;
    reg  [3:0]  in1_class;
    reg  [31:0] in1_mask;

    // INV is decoded ahead of the register because it selects the compare
    // mask at the head of the tag stage.
    always @(posedge clk) begin
        if (!reset_n) begin
            in0_valid <= 1'b0;
            in0_inv <= 1'b0;
            in1_valid <= 1'b0;
            in1_inv <= 1'b0;
        end else begin
            in0_valid <= dsp0_valid;
            in0_inv <= dsp0_valid && dsp0_op == OP_INV;
            in1_valid <= dsp1_valid;
            in1_inv <= dsp1_valid && dsp1_op == OP_INV;
        end
    end

    // The payload loads every cycle and is read only beside its valid bit. A
    // gate enabled from the port would miss its setup check, because the
    // dispatch arrives late in the cycle and the gate is clocked early.
    always @(posedge clk) begin
        in0_op <= dsp0_op;
        in0_bank <= dsp0_bank;
        in0_key <= {dsp0_vrf, dsp0_root};
        in0_index <= dsp0_index;
        in0_class <= dsp0_class;
        in0_mask <= dsp0_mask;
    end

    always @(posedge clk) begin
        in1_op <= dsp1_op;
        in1_bank <= dsp1_bank;
        in1_key <= {dsp1_vrf, dsp1_root};
        in1_index <= dsp1_index;
        in1_class <= dsp1_class;
        in1_mask <= dsp1_mask;
    end

    // OP DECODE
    wire in0_here = in0_valid && in0_bank == bank_id;
    wire in1_here = in1_valid && in1_bank == bank_id;

    wire inv0 = in0_inv;
    wire lookup0 = in0_here && in0_op == OP_LOOKUP;
    wire alloc0 = in0_here && in0_op == OP_FILL_ALLOC;
    wire write0 = in0_here && in0_op == OP_FILL_WRITE;
    wire commit0 = in0_here && in0_op == OP_FILL_COMMIT;

    wire inv1 = in1_inv;
    wire lookup1 = in1_here && in1_op == OP_LOOKUP;
    wire alloc1 = in1_here && in1_op == OP_FILL_ALLOC;
    wire write1 = in1_here && in1_op == OP_FILL_WRITE;
    wire commit1 = in1_here && in1_op == OP_FILL_COMMIT;

    // Only one tag-using op reaches a bank in a cycle, so its fields are
    // taken from whichever slot holds it.
    wire tag_op_in1 = lookup1 || alloc1 || commit1;
    wire lookup = lookup0 || lookup1;
    wire alloc = alloc0 || alloc1;
    wire commit = commit0 || commit1;
    wire fill_write = write0 || write1;

    // Fields of the tag-using op
    wire [31:0] op_key = tag_op_in1 ? in1_key : in0_key;
    wire [7:0]  op_index = tag_op_in1 ? in1_index : in0_index;
    wire [3:0]  op_class = tag_op_in1 ? in1_class : in0_class;
    wire [3:0]  beat = write1 ? in1_index[3:0] : in0_index[3:0];

    // SLOT STATE
    reg  [31:0] slot_valid;
    reg  [31:0] slot_filling;
    reg         install_cancelled;
    reg         install_dropped;

    wire [31:0] care0 = inv0 ? in0_mask : 32'hffff_ffff;
    wire [31:0] care1 = inv1 ? in1_mask : 32'hffff_ffff;
    wire [31:0] match0;
    wire [31:0] match1;
    wire [31:0] tag_write;
    wire [31:0] victim_clear;       // victim of the FILL_ALLOC one cycle back
    reg  [31:0] install_key;
    reg  [3:0]  install_class;

    // TAG COMPARE
    // Each dispatch slot has its own comparator. An INV compares under its
    // care mask and every other op compares exactly.
    generate
        for (s = 0; s < 32; s = s + 1) begin : g_slot
            wire       tag_clk;
            reg [31:0] tag;
            reg [3:0]  tenant_class;    // read by the quota

            ptc_clock_gate u_tag_gate (
                .clk         (clk),
                .enable      (tag_write[s]),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            always @(posedge tag_clk) begin
                tag <= install_key;
                tenant_class <= install_class;
            end

            assign match0[s] = ((tag ^ in0_key) & care0) == 32'h0;
            assign match1[s] = ((tag ^ in1_key) & care1) == 32'h0;
        end
    endgenerate

    // Slot 0 is older, so a slot-1 op sees the slot-0 INV's clears and a
    // slot-1 INV clears after the slot-0 op.
    wire [31:0] clear0 = inv0 ? match0 : 32'h0;
    wire [31:0] clear1 = inv1 ? match1 : 32'h0;

    // A slot-1 op compares exactly, so a slot that it matches holds its key,
    // and the slot-0 INV clears that slot when the INV covers the key. That
    // key check runs beside the tag compare rather than after it.
    wire        inv0_covers_op = inv0 && ((in0_key ^ in1_key) & in0_mask) == 32'h0;
    wire [31:0] op_match = tag_op_in1 ? (inv0_covers_op ? 32'h0 : match1) : match0;
    wire [31:0] op_hit = op_match & slot_valid & ~victim_clear;
    wire        key_present = |op_hit;

    // INSTALL
    // The filling slot's tag is written a cycle after FILL_ALLOC, so an INV
    // is matched against the install's key register instead.
    wire        install_open = |slot_filling;
    wire        inv0_covers_install = inv0 && ((install_key ^ in0_key) & in0_mask) == 32'h0;
    wire        inv1_covers_install = inv1 && ((install_key ^ in1_key) & in1_mask) == 32'h0;
    wire        inv_hits_install = install_open && (inv0_covers_install || inv1_covers_install);
    wire        inv_hits_new_key = inv1 && alloc0 && ((in0_key ^ in1_key) & in1_mask) == 32'h0;
    wire        commit_cancelled = install_cancelled || (install_open && inv0_covers_install);
    wire        commit_stale = op_index[0];
    wire        commit_take = commit && !commit_stale && !commit_cancelled && !install_dropped;
    wire        alloc_take = alloc && !key_present;
    wire        write_take = fill_write && !install_dropped;

    // VICTIM CHOICE
    // A slot that an INV frees is free for a FILL_ALLOC from the next cycle
    // on, so the choice reads registers only.
    wire [31:0] free = ~slot_valid & ~slot_filling;
    wire        any_free = |free;
    wire [31:0] first_free;
    wire [31:0] lru_victim;
    wire [31:0] lru_touch;
    wire [31:0] victim;

    assign first_free[0] = free[0];

    generate
        for (s = 1; s < 32; s = s + 1) begin : g_first_free
            assign first_free[s] = free[s] && !(|free[s - 1:0]);
        end
    endgenerate

    assign lru_touch = (lookup ? op_hit : 32'h0) | (commit ? slot_filling : 32'h0);

    ptc_bank_lru u_lru (
        .clk     (clk),
        .rst_n   (reset_n),
        .touch   (lru_touch),
        .exclude (slot_filling),
        .victim  (lru_victim)
    );

    assign victim = any_free ? first_free : lru_victim;

    // INSTALL REGISTER
    // The victim is taken at FILL_ALLOC, and its tag is written and its valid
    // bit cleared in the next cycle from these registers. Neither the victim
    // choice nor the key compare then reaches the tag gate enables, which
    // sample early, or slot_valid. Lookups in that cycle are kept off the
    // victim, so at the ports it is taken at once.
    reg         tag_load;
    wire        install_clk;

    ptc_clock_gate u_install_gate (
        .clk         (clk),
        .enable      (alloc),
        .test_enable (scan_en),
        .gated_clk   (install_clk)
    );

    always @(posedge install_clk) begin
        install_key <= op_key;
        install_class <= op_class;
    end

    assign tag_write = tag_load ? slot_filling : 32'h0;
    assign victim_clear = tag_write;

    // STATE UPDATE
    wire [31:0] valid_set = commit_take ? slot_filling : 32'h0;
    wire [31:0] valid_after_op = (slot_valid & ~clear0 & ~victim_clear) | valid_set;

    always @(posedge clk) begin
        if (!reset_n) begin
            slot_valid <= 32'h0;
            slot_filling <= 32'h0;
            install_cancelled <= 1'b0;
            install_dropped <= 1'b0;
            tag_load <= 1'b0;
        end else begin
            slot_valid <= valid_after_op & ~clear1;
            tag_load <= alloc_take;

            if (commit)
                slot_filling <= 32'h0;
            else if (alloc_take)
                slot_filling <= victim;

            if (commit)
                install_cancelled <= 1'b0;
            else if (alloc)
                install_cancelled <= inv_hits_new_key;
            else if (inv_hits_install)
                install_cancelled <= 1'b1;

            if (commit)
                install_dropped <= 1'b0;
            else if (alloc)
                install_dropped <= key_present;
        end
    end

    // SLOT REGISTER
    // One-hot to slot number
    function [4:0] slot_number;
        input [31:0] onehot;
        integer i;
        begin
            slot_number = 5'd0;
            for (i = 0; i < 32; i = i + 1)
                if (onehot[i])
                    slot_number = slot_number | i[4:0];
        end
    endfunction

    reg         look_valid;
    reg         look_hit;
    reg         write_valid;
    reg  [7:0]  look_row;
    reg  [1:0]  look_macro;
    reg  [2:0]  look_select;
    reg  [7:0]  write_row;
    reg         write_upper;        // beat is odd, macros 2 and 3
    reg  [255:0] beat_data;

    wire        slot_clk;

    // Slot and beat clock gates
    ptc_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (lookup || write_take),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            look_valid <= 1'b0;
            look_hit <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            look_valid <= lookup;
            look_hit <= lookup && key_present;
            write_valid <= write_take;
        end
    end

    always @(posedge slot_clk) begin
        look_row <= {slot_number(op_hit), op_index[7:5]};
        look_macro <= op_index[4:3];
        look_select <= op_index[2:0];
        write_row <= {slot_number(slot_filling), beat[3:1]};
        write_upper <= beat[0];
    end

    // One gate per 32 bits of the beat. A single gate for all 256 flops made
    // the deepest gated branch, and every other branch was delayed to match it.
    generate
        for (part = 0; part < 8; part = part + 1) begin : g_beat
            wire beat_clk;

            ptc_clock_gate u_beat_gate (
                .clk         (clk),
                .enable      (write_take),
                .test_enable (scan_en),
                .gated_clk   (beat_clk)
            );

            always @(posedge beat_clk) begin
                beat_data[32 * part +: 32] <= fil_data[32 * part +: 32];
            end
        end
    endgenerate

    // DATA MACROS
    wire [511:0] read_data;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_data
            localparam [1:0] MACRO = m;

            wire write_here = write_valid && write_upper == MACRO[1];
            wire read_here = look_hit && look_macro == MACRO;

            ptc_sram_256x128 u_data (
                .clk        (clk),
                .enable     (write_here || read_here),
                .write      (write_here),
                .address    (write_here ? write_row : look_row),
                .write_data (beat_data[128 * (m % 2) +: 128]),
                .read_data  (read_data[128 * m +: 128])
            );
        end
    endgenerate

    // MACRO STAGE
    reg         read_valid;
    reg         read_hit;
    reg  [1:0]  read_macro;
    reg  [2:0]  read_select;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_hit <= 1'b0;
        end else begin
            read_valid <= look_valid;
            read_hit <= look_hit;
        end
    end

    always @(posedge clk) begin
        read_macro <= look_macro;
        read_select <= look_select;
    end

    // ENTRY SELECT
    // The entry is picked from each macro's word beside that macro, so only
    // 16 bits of each macro cross the bank to the return register.
    wire [63:0] macro_entry;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_entry
            assign macro_entry[16 * m +: 16] = read_data[128 * m + 16 * read_select +: 16];
        end
    endgenerate

    // RETURN REGISTER
    wire [15:0]  read_entry = macro_entry[16 * read_macro +: 16];

    reg         return_valid;
    reg         return_hit;
    reg  [15:0] return_data;

    always @(posedge clk) begin
        if (!reset_n) begin
            return_valid <= 1'b0;
            return_hit <= 1'b0;
        end else begin
            return_valid <= read_valid;
            return_hit <= read_hit;
        end
    end

    // Zero on a miss and between returns, so it needs no reset.
    always @(posedge clk) begin
        return_data <= read_hit ? read_entry : 16'h0;
    end

    assign ret_valid = return_valid;
    assign ret_hit = return_hit;
    assign ret_data = return_data;

    // STATUS AND SCAN
    assign qst_full = 16'h0;
    assign scan_out = 4'h0;

    // Assertions judge state only once the registered reset has been seen low: from a random start the
    // registered reset may read high before the raw reset has reached it, while the state it clears is still
    // unknown. Synthesis keeps no assertion, so it drops this register too.
    reg checks_armed = 1'b0;
    always @(posedge clk)
        if (!reset_n)
            checks_armed <= 1'b1;

    // INVARIANTS
    always @(posedge clk) begin
        if (checks_armed && reset_n) begin
            assert (!(alloc_take && (|(victim & slot_filling))));
            assert (!((fill_write || commit) && !(|slot_filling) && !install_dropped));
        end
    end

endmodule
