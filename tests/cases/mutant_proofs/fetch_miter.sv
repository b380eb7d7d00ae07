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
    // Both copies start in one state, and every register but the first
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
    // Each reset is held low for at least four edges of its clock, and until
    // the far side has held its copy of the request for two edges of this
    // clock. Both take at most seven edges of either clock, well inside the
    // 16 cycles of the slower clock that the specification requires.
    logic [2:0] core_low = 3'd1;
    logic [2:0] axi_low = 3'd1;
    logic [1:0] core_settle = 2'd0;
    logic [1:0] axi_settle = 2'd0;

    // Each handshake is a line of six flops, from the request through the far
    // side's synchroniser and answer to the near side's copy of the answer.
    wire [5:0] core_line = {gold.core_request, gold.u_core_request_sync.stage1, gold.u_core_request_sync.stage2,
                            gold.axi_ack, gold.u_axi_ack_sync.stage1, gold.u_axi_ack_sync.stage2};
    wire [5:0] axi_line = {gold.axi_request, gold.u_axi_request_sync.stage1, gold.u_axi_request_sync.stage2,
                           gold.core_ack, gold.u_core_ack_sync.stage1, gold.u_core_ack_sync.stage2};

    always_ff @(posedge clk) begin
        core_low <= rst_n ? 3'd0 : core_low == 3'd7 ? 3'd7 : core_low + 3'd1;
        if (rst_n)
            core_settle <= 2'd0;
        else if (core_line[5:3] == 3'b111 && core_settle != 2'd3)
            core_settle <= core_settle + 2'd1;
    end

    always_ff @(posedge aclk) begin
        axi_low <= arst_n ? 3'd0 : axi_low == 3'd7 ? 3'd7 : axi_low + 3'd1;
        if (arst_n)
            axi_settle <= 2'd0;
        else if (axi_line[5:3] == 3'b111 && axi_settle != 2'd3)
            axi_settle <= axi_settle + 2'd1;
    end

    wire core_settled = !(core_line[5] && core_low != 3'd0 && core_settle < 2'd2);
    wire axi_settled = !(axi_line[5] && axi_low != 3'd0 && axi_settle < 2'd2);

    always_comb begin
        if (core_low != 3'd0 && (core_low < 3'd4 || core_settle < 2'd2))
            assume (!rst_n);
        if (axi_low != 3'd0 && (axi_low < 3'd4 || axi_settle < 2'd2))
            assume (!arst_n);
    end

    // CLOCKS
    // clk runs at least as fast as aclk and at most twice as fast. Edges in
    // one step count as the sampling clock's edge coming first.
    logic [1:0] clk_count = 2'd0;
    logic [1:0] aclk_count = 2'd0;
    logic [1:0] clk_count_seen = 2'd0;      // clk_count at the last aclk edge
    logic [1:0] aclk_count_seen = 2'd3;     // aclk_count at the last clk edge

    always_ff @(posedge clk) begin
        clk_count <= clk_count + 2'd1;
        aclk_count_seen <= aclk_count;
    end

    always_ff @(posedge aclk) begin
        aclk_count <= aclk_count + 2'd1;
        clk_count_seen <= clk_count;
    end

    wire [1:0] clk_since_aclk = 2'(clk_count - clk_count_seen);
    wire [1:0] aclk_since_clk = 2'(aclk_count - aclk_count_seen);

    always_comb begin
        assume (clk_since_aclk <= 2'd2);
        assume (aclk_since_clk <= 2'd1);
    end

    // CONTEXT
    // The ring frees only a block that it holds complete.
    always_comb
        assume (!free_block || gold.blocks_held != 3'd0);

    // START
    // Both resets start together at power-up, and the proof starts from the
    // state that they leave once each side has answered the other.
    always_comb
        if (first)
            assume (gold.core_request && gold.core_ack && gold.core_cleared && !gold.link_up && !gold.flushing
                    && gold.free_count == 3'd0 && gold.free_gray == 3'd0 && core_line == 6'h3f
                    && gold.u_written_sync.stage1 == 7'd0 && gold.u_written_sync.stage2 == 7'd0
                    && gold.axi_request && gold.axi_ack && gold.axi_cleared && !gold.axi_up && axi_line == 6'h3f
                    && gold.write_count == 7'd0 && gold.write_gray == 7'd0 && gold.outstanding == 6'd0
                    && !gold.arvalid_reg);

    // HISTORY
    logic       zeroed = 1'b1;              // free pointer cleared, and no written block seen since
    logic       cleared_before = 1'b1;      // core_cleared before the last clk edge
    logic [1:0] ack_before = 2'b11;         // core_ack before the last two clk edges, last in bit 0
    logic [1:0] request_before = 2'b11;
    logic       axi_ack_before = 1'b1;      // axi_ack before the last aclk edge
    logic       axi_request_before = 1'b1;

    always_ff @(posedge clk) begin
        zeroed <= gold.core_cleared || (zeroed && !(gold.link_up && gold.u_written_sync.stage2 != 7'd0));
        cleared_before <= gold.core_cleared;
        ack_before <= {ack_before[0], gold.core_ack};
        request_before <= {request_before[0], gold.core_request};
    end

    always_ff @(posedge aclk) begin
        axi_ack_before <= gold.axi_ack;
        axi_request_before <= gold.axi_request;
    end

    // LEMMAS
    // The mutant differs only if free_gray is not zero when the AXI side
    // leaves its reset handshake. These facts of the original design, each
    // proved with the others, show that it is zero then: the core side
    // clears its free pointer while it answers, and frees nothing until the
    // AXI side has written blocks again.
    function automatic logic monotone(input logic [5:0] line);
        return $countones(line[5:1] ^ line[4:0]) <= 1;
    endfunction

    // A reset may raise a request before the answer to the last one has
    // fallen through, which leaves a second step in the line.
    function automatic logic restarted(input logic [5:0] line);
        return line[5] && $countones(line[5:1] ^ line[4:0]) <= 2;
    endfunction

    wire axi_waiting = gold.axi_cleared && !gold.axi_request && !gold.axi_ack && !gold.axi_up;
    wire written_zero = gold.u_written_sync.stage1 == 7'd0 && gold.u_written_sync.stage2 == 7'd0;
    wire ring_zero = gold.write_count == 7'd0 && gold.write_gray == 7'd0;

    // handshake lines
    always_comb begin
        assert (core_settled ? monotone(core_line) : restarted(core_line));
        assert (axi_settled ? monotone(axi_line) : restarted(axi_line));
        if (core_settle != 2'd0)
            assert (core_low != 3'd0 && core_line[5:3] == 3'b111 && (core_line[2] || !core_line[1]));
        if (core_settle >= 2'd2)
            assert (monotone(core_line));
        if (axi_settle != 2'd0)
            assert (axi_low != 3'd0 && axi_line[5:3] == 3'b111 && (axi_line[2] || !axi_line[1]));
        if (axi_settle >= 2'd2)
            assert (monotone(axi_line));
        if ((!gold.core_request && core_line != 6'd0) || (core_line[0] && core_line != 6'h3f))
            assert (gold.core_cleared && cleared_before);
        if ((!gold.axi_request && axi_line != 6'd0) || (axi_line[0] && axi_line != 6'h3f))
            assert (gold.axi_cleared);
    end

    // synchroniser first stages
    always_comb begin
        assert (!(clk_since_aclk == 2'd0 && aclk_since_clk == 2'd0));
        case (clk_since_aclk)
            2'd0: assert (gold.u_core_ack_sync.stage1 == gold.core_ack
                          && gold.u_core_request_sync.stage1 == gold.core_request);
            2'd1: assert (gold.u_core_ack_sync.stage1 == ack_before[0]
                          && gold.u_core_request_sync.stage1 == request_before[0]);
            default: assert (gold.u_core_ack_sync.stage1 == ack_before[1]
                             && gold.u_core_request_sync.stage1 == request_before[1]);
        endcase
        if (aclk_since_clk == 2'd0)
            assert (gold.u_axi_ack_sync.stage1 == gold.axi_ack && gold.u_axi_request_sync.stage1 == gold.axi_request);
        else
            assert (gold.u_axi_ack_sync.stage1 == axi_ack_before
                    && gold.u_axi_request_sync.stage1 == axi_request_before);
    end

    // core side
    always_comb begin
        assert (gold.core_request || gold.core_cleared || gold.link_up || gold.flushing);
        assert (!gold.core_ack || gold.core_cleared);
        if (gold.core_cleared && !cleared_before)
            assert (gold.core_request || gold.core_ack);
        if (cleared_before)
            assert (zeroed);
        if (gold.link_up)
            assert (!gold.core_cleared && !gold.core_request && !gold.flushing && !gold.axi_ack && !ack_before[0]
                    && core_line[4:0] == 5'd0);
        assert (gold.free_gray == (gold.free_count ^ (gold.free_count >> 1)));
        if (zeroed)
            assert (gold.free_count == 3'd0);
    end

    // AXI side
    always_comb begin
        assert (gold.axi_up || gold.axi_request || gold.axi_cleared || gold.core_request_seen);
        if (gold.axi_request || gold.axi_cleared)
            assert (!gold.axi_up);
        if (gold.axi_ack)
            assert (gold.axi_cleared);
        if (gold.axi_up)
            assert (!gold.core_ack && axi_line[4:0] == 5'd0 && !axi_ack_before && !axi_request_before);
        if (gold.core_ack && !gold.axi_cleared)
            assert (gold.axi_request && gold.u_axi_request_sync.stage1 && gold.u_axi_request_sync.stage2);
        assert (gold.write_gray == (gold.write_count ^ (gold.write_count >> 1)));
        if (axi_waiting)
            assert (ring_zero && zeroed);
        if (axi_waiting && gold.link_up)
            assert (written_zero);
    end

    // answers seen by the AXI side
    always_comb begin
        if (gold.u_core_ack_sync.stage1)
            assert (zeroed || (clk_since_aclk == 2'd0 && gold.core_cleared));
        if (gold.u_core_ack_sync.stage2 && axi_settled)
            assert (zeroed);
        if (gold.axi_ack && core_line[4:3] != 2'b11 && core_settled)
            assert (zeroed);
    end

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
