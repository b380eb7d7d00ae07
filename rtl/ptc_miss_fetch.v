// AXI read side of the miss partition: request FIFO, fill buffer and reset handshake.
module ptc_miss_fetch (
    input  wire         clk,
    input  wire         rst_n,          // core, synchronous to clk
    input  wire         aclk,
    input  wire         arst_n,         // AXI side, synchronous to aclk
    input  wire         aresetn,        // raw, for axi_arvalid and axi_rready only
    input  wire         scan_en,

    // AR requests from the core side, in order; one burst of 16 beats each
    input  wire         ar_valid,
    input  wire [47:0]  ar_address,
    output wire         ar_ready,       // taken at an edge with ar_valid and ar_ready

    // fill buffer, core side: a ring of 64 beats (4 blocks of 16), filled in AR order
    output wire [6:0]   fill_written,   // beats written since reset, modulo 128 (synchronised, binary)
    output wire [3:0]   fill_error,     // block slot i (beats 16i..16i+15) had SLVERR/DECERR; valid once all 16 of its beats are counted in fill_written
    input  wire         read_valid,
    input  wire [5:0]   read_beat,      // ring position
    output wire [255:0] read_data,      // in the cycle after read_valid
    input  wire         free_block,     // one-cycle pulse: the oldest unfreed block's 16 beats may be reused

    // reset handshake, core side
    output wire         fetch_up,       // AXI side out of reset and handshake complete: ARs may be issued
    output wire         flush_request,  // AXI side has gone into reset: core must flush (see below)
    input  wire         flush_done,     // core has flushed and issued nothing since

    // AXI read port (straight to the partition's ports)
    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [3:0]   axi_arid,
    output wire [47:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [3:0]   axi_rid,
    input  wire [255:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast
);

    function [6:0] gray_to_binary;
        input [6:0] gray;
        integer k;
        begin
            gray_to_binary[6] = gray[6];
            for (k = 5; k >= 0; k = k - 1)
                gray_to_binary[k] = gray_to_binary[k+1] ^ gray[k];
        end
    endfunction

    // CORE SIDE STATE
    reg          core_request;          // core reset not yet acknowledged
    reg          core_ack;              // answer to an AXI-side request
    reg          core_cleared;          // own pointers and synchronised copies at zero
    reg          link_up;
    reg          flushing;
    wire         axi_request_seen;
    wire         axi_ack_seen;
    wire         core_copy_clear;

    reg  [2:0]   ar_write_count;
    reg  [2:0]   ar_write_gray;
    wire [191:0] ar_entries;            // entry e in bits 48e+47..48e
    wire [2:0]   ar_read_seen;          // Gray
    reg  [2:0]   free_count;            // blocks freed, modulo 8
    reg  [2:0]   free_gray;
    wire [6:0]   written_seen_gray;
    reg  [6:0]   written_count;
    reg  [3:0]   error_seen;

    // AXI SIDE STATE
    reg          axi_request;           // AXI reset not yet acknowledged
    reg          axi_ack;               // answer to a core-side request
    reg          axi_cleared;
    reg          axi_up;
    wire         core_request_seen;
    wire         core_ack_seen;
    wire         axi_copy_clear;

    reg  [2:0]   ar_read_count;
    reg  [2:0]   ar_read_gray;
    wire [2:0]   ar_write_seen;         // Gray
    reg          arvalid_reg;
    reg  [47:0]  araddr_reg;
    reg  [5:0]   outstanding;           // bursts issued and not yet ended
    reg          rready_reg;
    reg          beat_valid;
    reg          beat_error;
    reg  [255:0] beat_data;
    reg  [6:0]   reserved_count;        // beats accepted, modulo 128
    reg  [6:0]   write_count;           // beats written, modulo 128
    reg  [6:0]   write_gray;
    reg  [3:0]   error_flag;            // per block slot
    wire [2:0]   free_seen;             // Gray

    // HANDSHAKE CROSSINGS
    ptc_sync u_core_request_sync (
        .clk   (aclk),
        .clear (1'b0),
        .d     (core_request),
        .q     (core_request_seen)
    );

    ptc_sync u_core_ack_sync (
        .clk   (aclk),
        .clear (1'b0),
        .d     (core_ack),
        .q     (core_ack_seen)
    );

    ptc_sync u_axi_request_sync (
        .clk   (clk),
        .clear (1'b0),
        .d     (axi_request),
        .q     (axi_request_seen)
    );

    ptc_sync u_axi_ack_sync (
        .clk   (clk),
        .clear (1'b0),
        .d     (axi_ack),
        .q     (axi_ack_seen)
    );

    // POINTER CROSSINGS
    ptc_sync #(.WIDTH(3)) u_ar_write_sync (
        .clk   (aclk),
        .clear (axi_copy_clear),
        .d     (ar_write_gray),
        .q     (ar_write_seen)
    );

    ptc_sync #(.WIDTH(3)) u_free_sync (
        .clk   (aclk),
        .clear (axi_copy_clear),
        .d     (free_gray),
        .q     (free_seen)
    );

    ptc_sync #(.WIDTH(3)) u_ar_read_sync (
        .clk   (clk),
        .clear (core_copy_clear),
        .d     (ar_read_gray),
        .q     (ar_read_seen)
    );

    ptc_sync #(.WIDTH(7)) u_written_sync (
        .clk   (clk),
        .clear (core_copy_clear),
        .d     (write_gray),
        .q     (written_seen_gray)
    );

    // CORE SIDE HANDSHAKE
    // A core reset leaves the pointers alone until the AXI side has acknowledged,
    // because the AXI side may still be reading them when the reset starts.
    wire core_quiet = !core_request && !core_ack && !axi_request_seen && !axi_ack_seen;
    wire core_ack_ready = core_request || core_cleared || (flushing && flush_done);
    wire core_clear = (core_request && axi_ack_seen) || (axi_request_seen && core_ack_ready);
    wire core_release = rst_n && !link_up && core_cleared && core_quiet;

    assign core_copy_clear = core_request || core_cleared;

    always @(posedge clk) begin
        core_ack <= axi_request_seen && (core_ack || core_ack_ready);
        core_cleared <= !core_release && (core_cleared || core_clear);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            core_request <= 1'b1;
            link_up <= 1'b0;
            flushing <= 1'b0;
        end else begin
            if (axi_ack_seen && core_cleared)
                core_request <= 1'b0;

            if (core_release) begin
                link_up <= 1'b1;
                flushing <= 1'b0;
            end else if (link_up && axi_request_seen) begin
                link_up <= 1'b0;
                flushing <= 1'b1;
            end
        end
    end

    assign fetch_up = link_up;
    assign flush_request = flushing;

    // AR QUEUE, CORE SIDE
    wire [2:0] ar_read_position = {ar_read_seen[2], ^ar_read_seen[2:1], ^ar_read_seen};
    wire [2:0] ar_used = ar_write_count - ar_read_position;
    wire       ar_push = ar_valid && ar_ready;
    wire [2:0] ar_write_next = ar_write_count + 3'd1;

    assign ar_ready = link_up && !ar_used[2];

    always @(posedge clk) begin
        if (core_cleared) begin
            ar_write_count <= 3'd0;
            ar_write_gray <= 3'd0;
        end else if (ar_push) begin
            ar_write_count <= ar_write_next;
            ar_write_gray <= ar_write_next ^ (ar_write_next >> 1);
        end
    end

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_ar_entry
            wire        entry_clk;
            reg  [47:0] entry_address;

            ptc_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (ar_push && ar_write_count[1:0] == e),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_address <= ar_address;
            end

            assign ar_entries[48*e+47:48*e] = entry_address;
        end
    endgenerate

    // FREE POINTER
    wire [2:0] free_next = free_count + 3'd1;

    always @(posedge clk) begin
        if (core_cleared) begin
            free_count <= 3'd0;
            free_gray <= 3'd0;
        end else if (free_block && link_up) begin
            free_count <= free_next;
            free_gray <= free_next ^ (free_next >> 1);
        end
    end

    // FILL STATUS
    // An error flag is sampled only while its block is complete and not yet
    // freed, since the AXI side cannot rewrite it until the free is seen there.
    wire [6:0] written_seen = gray_to_binary(written_seen_gray);
    wire [2:0] blocks_held = written_seen[6:4] - free_count;

    always @(posedge clk) begin
        written_count <= written_seen;
    end

    integer slot;
    always @(posedge clk) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (core_copy_clear)
                error_seen[slot] <= 1'b0;
            else if ({1'b0, slot[1:0] - free_count[1:0]} < blocks_held)
                error_seen[slot] <= error_flag[slot];
        end
    end

    assign fill_written = written_count;
    assign fill_error = error_seen;

    // AXI SIDE HANDSHAKE
    // An AXI reset keeps the write pointer until the core has flushed, so the
    // core never counts a half-written block as complete.
    wire bursts_done = (outstanding == 6'd0) && !arvalid_reg;
    wire axi_quiet = !axi_request && !axi_ack && !core_request_seen && !core_ack_seen;
    wire axi_clear = (axi_request && core_ack_seen) || (core_request_seen && bursts_done);
    wire axi_release = arst_n && !axi_up && axi_cleared && axi_quiet;

    assign axi_copy_clear = axi_request || axi_cleared;

    always @(posedge aclk) begin
        axi_ack <= core_request_seen && (axi_ack || bursts_done);
        axi_cleared <= !axi_release && (axi_cleared || axi_clear);
    end

    always @(posedge aclk) begin
        if (!arst_n) begin
            axi_request <= 1'b1;
            axi_up <= 1'b0;
        end else begin
            if (core_ack_seen && axi_cleared)
                axi_request <= 1'b0;

            if (axi_release)
                axi_up <= 1'b1;
            else if (core_request_seen)
                axi_up <= 1'b0;
        end
    end

    // AR ISSUE
    wire       ar_available = ar_write_seen != ar_read_gray;
    // No AR is loaded at the edge where a core request is first seen, because
    // the acknowledge taken at that edge counts only bursts already issued.
    wire       ar_load = axi_up && !core_request_seen && ar_available && (!arvalid_reg || axi_arready);
    wire       arvalid_next = arst_n && (ar_load || (arvalid_reg && !axi_arready));
    wire [2:0] ar_read_next = ar_read_count + 3'd1;
    wire       araddr_clk;

    always @(posedge aclk) begin
        if (axi_cleared) begin
            ar_read_count <= 3'd0;
            ar_read_gray <= 3'd0;
        end else if (ar_load) begin
            ar_read_count <= ar_read_next;
            ar_read_gray <= ar_read_next ^ (ar_read_next >> 1);
        end
    end

    ptc_clock_gate u_araddr_gate (
        .clk         (aclk),
        .enable      (ar_load),
        .test_enable (scan_en),
        .gated_clk   (araddr_clk)
    );

    always @(posedge araddr_clk) begin
        araddr_reg <= ar_entries[48*ar_read_count[1:0]+:48];
    end

    // Port handshake registers are reset from the raw AXI reset, so they are
    // low from the first instant of the reset.
    always @(posedge aclk or negedge aresetn) begin
        if (!aresetn)
            arvalid_reg <= 1'b0;
        else
            arvalid_reg <= arvalid_next;
    end

    assign axi_arvalid = arvalid_reg;
    assign axi_araddr = araddr_reg;
    assign axi_arid = 4'd0;
    assign axi_arlen = 8'd15;
    assign axi_arsize = 3'd5;
    assign axi_arburst = 2'd1;

    // BURST COUNT
    wire ar_handshake = arvalid_reg && axi_arready;
    wire r_accept = axi_rvalid && rready_reg;
    wire burst_end = r_accept && axi_rlast;

    always @(posedge aclk) begin
        if (!arst_n)
            outstanding <= 6'd0;
        else if (ar_handshake && !burst_end)
            outstanding <= outstanding + 6'd1;
        else if (burst_end && !ar_handshake)
            outstanding <= outstanding - 6'd1;
    end

    // R BEAT REGISTER
    wire beat_clk;

    ptc_clock_gate u_beat_gate (
        .clk         (aclk),
        .enable      (r_accept),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= axi_rdata;
    end

    always @(posedge aclk) begin
        beat_error <= axi_rresp[1];
    end

    always @(posedge aclk) begin
        if (!arst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= r_accept;
    end

    // RING SPACE
    // Beats taken while the AXI side is down are discarded, so rready is held
    // high then to let every issued burst end.
    wire       reserve = r_accept && axi_up;
    wire [6:0] reserved_next = reserved_count + {6'd0, reserve};
    wire [2:0] freed_blocks = {free_seen[2], ^free_seen[2:1], ^free_seen};
    wire [6:0] occupancy = reserved_next - {freed_blocks, 4'd0};
    wire       rready_next = arst_n && (!axi_up || !occupancy[6]);

    always @(posedge aclk) begin
        if (axi_cleared)
            reserved_count <= 7'd0;
        else
            reserved_count <= reserved_next;
    end

    always @(posedge aclk or negedge aresetn) begin
        if (!aresetn)
            rready_reg <= 1'b0;
        else
            rready_reg <= rready_next;
    end

    assign axi_rready = rready_reg;

    // RING WRITE
    wire       ring_write = beat_valid && axi_up;
    wire [6:0] write_next = write_count + 7'd1;

    always @(posedge aclk) begin
        if (axi_cleared) begin
            write_count <= 7'd0;
            write_gray <= 7'd0;
        end else if (ring_write) begin
            write_count <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    always @(posedge aclk) begin
        if (ring_write)
            error_flag[write_count[5:4]] <= beat_error || (error_flag[write_count[5:4]] && write_count[3:0] != 4'd0);
    end

    // FILL BUFFER
    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_ring
            ptc_rf_64x64 u_ring (
                .write_clk     (aclk),
                .write         (ring_write),
                .write_address (write_count[5:0]),
                .write_data    (beat_data[64*m+63:64*m]),
                .read_clk      (clk),
                .read          (read_valid),
                .read_address  (read_beat),
                .read_data     (read_data[64*m+63:64*m])
            );
        end
    endgenerate

endmodule
