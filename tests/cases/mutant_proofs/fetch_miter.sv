module fetch_miter (
    input logic         clk,
    input logic         rst_n,
    input logic         aclk,
    input logic         arst_n,
    input logic         aresetn,
    input logic         ar_valid,
    input logic [47:0]  ar_address,
    input logic         read_valid,
    input logic [5:0]   read_beat,
    input logic         free_block,
    input logic         flush_done,
    input logic         axi_arready,
    input logic         axi_rvalid,
    input logic [3:0]   axi_rid,
    input logic [255:0] axi_rdata,
    input logic [1:0]   axi_rresp,
    input logic         axi_rlast
);

    // FREE CONSTANT
    logic [5:0] row;                    // the one ring word whose contents are followed

    always_ff @(posedge clk)
        row <= row;

    // ORIGINAL AND MUTATED FETCH UNIT
    logic         gold_ar_ready, gate_ar_ready;
    logic [6:0]   gold_written, gate_written;
    logic [3:0]   gold_error, gate_error;
    logic [255:0] gold_data, gate_data;
    logic         gold_up, gate_up;
    logic         gold_flush, gate_flush;
    logic         gold_arvalid, gate_arvalid;
    logic [3:0]   gold_arid, gate_arid;
    logic [47:0]  gold_araddr, gate_araddr;
    logic [7:0]   gold_arlen, gate_arlen;
    logic [2:0]   gold_arsize, gate_arsize;
    logic [1:0]   gold_arburst, gate_arburst;
    logic         gold_rready, gate_rready;

`define FETCH_PORTS(prefix) \
        .clk (clk), .rst_n (rst_n), .aclk (aclk), .arst_n (arst_n), .aresetn (aresetn), .scan_en (1'b0), \
        .ar_valid (ar_valid), .ar_address (ar_address), .ar_ready (prefix``_ar_ready), \
        .fill_written (prefix``_written), .fill_error (prefix``_error), .read_valid (read_valid), \
        .read_beat (read_beat), .read_data (prefix``_data), .free_block (free_block), .fetch_up (prefix``_up), \
        .flush_request (prefix``_flush), .flush_done (flush_done), .axi_arvalid (prefix``_arvalid), \
        .axi_arready (axi_arready), .axi_arid (prefix``_arid), .axi_araddr (prefix``_araddr), \
        .axi_arlen (prefix``_arlen), .axi_arsize (prefix``_arsize), .axi_arburst (prefix``_arburst), \
        .axi_rvalid (axi_rvalid), .axi_rready (prefix``_rready), .axi_rid (axi_rid), .axi_rdata (axi_rdata), \
        .axi_rresp (axi_rresp), .axi_rlast (axi_rlast)

    ptc_miss_fetch gold (`FETCH_PORTS(gold));
    ptc_miss_fetch_mutant gate (`FETCH_PORTS(gate));

    // STATE OF BOTH COPIES
    // Both copies power up in one state, and every register but the first
    // stage of u_free_sync must then hold the same value in both.
`define SAME(name) (gold.name == gate.name)

    wire same_state = `SAME(core_request) && `SAME(core_ack) && `SAME(core_cleared) && `SAME(link_up)
                   && `SAME(flushing) && `SAME(ar_write_count) && `SAME(ar_write_gray) && `SAME(free_count)
                   && `SAME(free_gray) && `SAME(written_count) && `SAME(error_seen) && `SAME(axi_request)
                   && `SAME(axi_ack) && `SAME(axi_cleared) && `SAME(axi_up) && `SAME(ar_read_count)
                   && `SAME(ar_read_gray) && `SAME(arvalid_reg) && `SAME(araddr_reg) && `SAME(outstanding)
                   && `SAME(rready_reg) && `SAME(beat_valid) && `SAME(beat_error) && `SAME(beat_data)
                   && `SAME(reserved_count) && `SAME(write_count) && `SAME(write_gray) && `SAME(error_flag)
                   && `SAME(g_ar_entry[0].entry_address) && `SAME(g_ar_entry[1].entry_address)
                   && `SAME(g_ar_entry[2].entry_address) && `SAME(g_ar_entry[3].entry_address)
                   && `SAME(u_core_request_sync.stage1) && `SAME(u_core_request_sync.stage2)
                   && `SAME(u_core_ack_sync.stage1) && `SAME(u_core_ack_sync.stage2)
                   && `SAME(u_axi_request_sync.stage1) && `SAME(u_axi_request_sync.stage2)
                   && `SAME(u_axi_ack_sync.stage1) && `SAME(u_axi_ack_sync.stage2)
                   && `SAME(u_ar_write_sync.stage1) && `SAME(u_ar_write_sync.stage2)
                   && `SAME(u_ar_read_sync.stage1) && `SAME(u_ar_read_sync.stage2)
                   && `SAME(u_written_sync.stage1) && `SAME(u_written_sync.stage2)
                   && `SAME(u_free_sync.stage2);
    wire same_ring = `SAME(g_ring[0].u_ring.u_macro.word) && `SAME(g_ring[1].u_ring.u_macro.word)
                  && `SAME(g_ring[2].u_ring.u_macro.word) && `SAME(g_ring[3].u_ring.u_macro.word);

    logic first = 1'b1;

    always_ff @(posedge clk)
        first <= 1'b0;

    always_comb begin
        if (first)
            assume (same_state && same_ring && `SAME(u_free_sync.stage1) && gold_data == gate_data
                    && !rst_n && !arst_n && !aresetn);
        assert (same_state);
        assert (same_ring);
        assert (`SAME(u_free_sync.stage1) || gold.axi_copy_clear);
    end

    // RESETS
    // Each reset is held low for at least four edges of its clock, as the
    // top's reset pipeline holds it for more than sixteen.
    logic [2:0] core_low = 3'd1;
    logic [2:0] axi_low = 3'd1;

    always_ff @(posedge clk)
        core_low <= rst_n ? 3'd0 : core_low == 3'd7 ? 3'd7 : core_low + 3'd1;

    always_ff @(posedge aclk)
        axi_low <= arst_n ? 3'd0 : axi_low == 3'd7 ? 3'd7 : axi_low + 3'd1;

    always_comb begin
        if (core_low != 3'd0 && core_low < 3'd4)
            assume (!rst_n);
        if (axi_low != 3'd0 && axi_low < 3'd4)
            assume (!arst_n);
    end

    // CONTEXT
    // The ring frees only a block that it holds complete.
    always_comb
        assume (!free_block || gold.blocks_held != 3'd0);

    // PORTS
    logic read_of_row = 1'b1;

    always_ff @(posedge clk)
        if (read_valid)
            read_of_row <= read_beat == row;

    always_comb begin
        assert (gate_ar_ready == gold_ar_ready && gate_written == gold_written && gate_error == gold_error);
        assert (gate_up == gold_up && gate_flush == gold_flush && gate_arvalid == gold_arvalid);
        assert (gate_arid == gold_arid && gate_araddr == gold_araddr && gate_arlen == gold_arlen);
        assert (gate_arsize == gold_arsize && gate_arburst == gold_arburst && gate_rready == gold_rready);
        if (read_of_row)
            assert (gate_data == gold_data);
    end

endmodule
