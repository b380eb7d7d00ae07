// Count-min sketch of missed bytes per block, with periodic halving.
module ptc_miss_sketch (
    input  wire        clk,
    input  wire        rst_n,          // core, synchronous
    input  wire        scan_en,
    input  wire [15:0] age_interval,   // misses between halving sweeps, 0 = no aging
    input  wire [31:0] threshold,      // ADMIT_THRESHOLD
    input  wire        update_valid,   // one miss per cycle at most
    input  wire [31:0] update_key,     // {vrf, root}
    input  wire [13:0] update_len,
    input  wire [7:0]  update_tag,     // returned unchanged with the result
    output wire        result_valid,   // results in update order, fixed latency
    output wire [7:0]  result_tag,
    output wire        result_admit,   // estimate (minimum of the four rows after the add) >= threshold
    output wire        clear_done      // high once the post-reset clear of all counters has finished
);

    // ROW INDEX MASKS
    function [31:0] index_mask;
        input [4:0] number;            // 8 * row + index bit
        case (number)
            5'd0:  index_mask = 32'h7e702bd3;
            5'd1:  index_mask = 32'heaf87963;
            5'd2:  index_mask = 32'h309021ad;
            5'd3:  index_mask = 32'h174d1eed;
            5'd4:  index_mask = 32'h847ae8af;
            5'd5:  index_mask = 32'h370a0745;
            5'd6:  index_mask = 32'h7a3806d6;
            5'd7:  index_mask = 32'h851cd0e7;
            5'd8:  index_mask = 32'h8ba901b9;
            5'd9:  index_mask = 32'h26efe80b;
            5'd10: index_mask = 32'ha49567d3;
            5'd11: index_mask = 32'h625da021;
            5'd12: index_mask = 32'h18758a1d;
            5'd13: index_mask = 32'hd862699e;
            5'd14: index_mask = 32'ha9a50186;
            5'd15: index_mask = 32'h2a316487;
            5'd16: index_mask = 32'h571a0b95;
            5'd17: index_mask = 32'hd22312d3;
            5'd18: index_mask = 32'hfd7c52ab;
            5'd19: index_mask = 32'h9b05b220;
            5'd20: index_mask = 32'hc6074968;
            5'd21: index_mask = 32'h29be1266;
            5'd22: index_mask = 32'ha87c27f0;
            5'd23: index_mask = 32'h7aec2104;
            5'd24: index_mask = 32'h3b1c7ee9;
            5'd25: index_mask = 32'hb2c80925;
            5'd26: index_mask = 32'h17e329cd;
            5'd27: index_mask = 32'hd730e1a5;
            5'd28: index_mask = 32'h0bab2507;
            5'd29: index_mask = 32'h6de1bbfd;
            5'd30: index_mask = 32'hcd5ce40e;
            default: index_mask = 32'h195cbe97;
        endcase
    endfunction

    // HASH STAGE REGISTERS
    reg        hash_valid;
    reg [31:0] hash_key;
    reg [13:0] hash_length;
    reg [7:0]  hash_tag;
    wire       hash_clk;

    // ADD STAGE REGISTERS
    reg        add_update;
    reg        add_sweep;
    reg        add_clear;
    reg [3:0]  add_bypass;             // row read is stale, take last_word
    reg [3:0]  add_half;               // counter select per row, 1 = bits 63..32
    reg [27:0] add_address;            // word address, row r in bits 7r+6..7r
    reg [13:0] add_length;
    reg [7:0]  add_tag;
    wire       add_clk;
    wire       add_write;

    // COMPARE STAGE REGISTERS
    reg        compare_valid;
    reg [3:0]  compare_half;
    reg [7:0]  compare_tag;

    // RESULT REGISTERS
    reg        result_valid_reg;
    reg [7:0]  result_tag_reg;
    reg        result_admit_reg;

    // CLEAR AND AGING CONTROL
    reg        clearing;
    reg        sweeping;
    reg        sweep_pending;
    reg [6:0]  sweep_word;             // next word to clear or halve
    reg [15:0] interval_count;         // misses since the last sweep request

    // PER ROW
    wire [31:0]  row_index;            // row r in bits 8r+7..8r
    wire [27:0]  read_address;
    wire [255:0] read_data;
    wire [255:0] new_word;
    wire [255:0] last_word;            // word written at the previous edge, row r in bits 64r+63..64r
    wire [3:0]   above_threshold;

    // INPUT REGISTER
    ptc_clock_gate u_hash_gate (
        .clk         (clk),
        .enable      (update_valid),
        .test_enable (scan_en),
        .gated_clk   (hash_clk)
    );

    always @(posedge hash_clk) begin
        hash_key <= update_key;
        hash_length <= update_len;
        hash_tag <= update_tag;
    end

    // Updates that arrive before clear_done are dropped.
    always @(posedge clk) begin
        if (!rst_n)
            hash_valid <= 1'b0;
        else
            hash_valid <= update_valid && !clearing;
    end

    // OPERATION SELECT
    // The sweep takes the ports only in cycles without an update, so a
    // steady stream of misses can hold a sweep back.
    wire issue_update = hash_valid;
    wire issue_sweep = sweeping && !hash_valid;
    wire issue_clear = clearing;
    wire issue_any = issue_update || issue_sweep || issue_clear;

    // SWEEP REQUESTS
    wire [16:0] interval_next = {1'b0, interval_count} + 17'd1;
    wire sweep_due = hash_valid && (age_interval != 16'd0) && (interval_next >= {1'b0, age_interval});
    wire sweep_request = sweep_due || sweep_pending;
    wire sweep_last = issue_sweep && (sweep_word == 7'd127);

    always @(posedge clk) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            sweeping <= 1'b0;
            sweep_pending <= 1'b0;
            sweep_word <= 7'd0;
            interval_count <= 16'd0;
        end else begin
            if (issue_clear || issue_sweep)
                sweep_word <= sweep_word + 7'd1;

            if (issue_clear && sweep_word == 7'd127)
                clearing <= 1'b0;

            if (sweep_due)
                interval_count <= 16'd0;
            else if (hash_valid)
                interval_count <= interval_next[15:0];

            // Requests that arrive while one is already waiting are merged.
            if (!sweeping || sweep_last) begin
                sweeping <= sweep_request;
                sweep_pending <= 1'b0;
            end else begin
                sweep_pending <= sweep_request;
            end
        end
    end

    assign clear_done = !clearing;

    // HASH AND READ ADDRESS
    genvar r;
    genvar i;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_index
            for (i = 0; i < 8; i = i + 1) begin : g_bit
                assign row_index[8*r+i] = ^(hash_key & index_mask(8*r+i));
            end

            assign read_address[7*r+6:7*r] = issue_update ? row_index[8*r+7:8*r+1] : sweep_word;
        end
    endgenerate

    // ADD STAGE
    ptc_clock_gate u_add_gate (
        .clk         (clk),
        .enable      (issue_any),
        .test_enable (scan_en),
        .gated_clk   (add_clk)
    );

    always @(posedge add_clk) begin
        add_address <= read_address;
        add_half <= {row_index[24], row_index[16], row_index[8], row_index[0]};
        add_length <= hash_length;
        add_tag <= hash_tag;
    end

    assign add_write = add_update || add_sweep || add_clear;

    // A read on the edge that writes the same word returns the old word, so
    // the operation behind it takes the written word from last_word instead.
    integer row;
    always @(posedge clk) begin
        if (!rst_n) begin
            add_update <= 1'b0;
            add_sweep <= 1'b0;
            add_clear <= 1'b0;
            add_bypass <= 4'd0;
        end else begin
            add_update <= issue_update;
            add_sweep <= issue_sweep;
            add_clear <= issue_clear;
            for (row = 0; row < 4; row = row + 1)
                add_bypass[row] <= add_write && (read_address[7*row+:7] == add_address[7*row+:7]);
        end
    end

    generate
        for (r = 0; r < 4; r = r + 1) begin : g_row
            wire        row_clk;
            reg  [63:0] written_word;
            wire [63:0] old_word = add_bypass[r] ? last_word[64*r+63:64*r] : read_data[64*r+63:64*r];
            wire [31:0] old_count = add_half[r] ? old_word[63:32] : old_word[31:0];
            wire [32:0] sum = {1'b0, old_count} + {19'd0, add_length};
            wire [31:0] new_count = sum[32] ? 32'hffffffff : sum[31:0];
            wire [63:0] updated_word = add_half[r] ? {new_count, old_word[31:0]} : {old_word[63:32], new_count};
            wire [63:0] halved_word = {1'b0, old_word[63:33], 1'b0, old_word[31:1]};

            assign new_word[64*r+63:64*r] = add_clear ? 64'd0 : (add_sweep ? halved_word : updated_word);

            ptc_rf_128x64 u_counters (
                .clk           (clk),
                .write         (add_write),
                .write_address (add_address[7*r+6:7*r]),
                .write_data    (new_word[64*r+63:64*r]),
                .read          (issue_update || issue_sweep),
                .read_address  (read_address[7*r+6:7*r]),
                .read_data     (read_data[64*r+63:64*r])
            );

            ptc_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (add_write),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                written_word <= new_word[64*r+63:64*r];
            end

            assign last_word[64*r+63:64*r] = written_word;

            // COMPARE
            wire [31:0] estimate_row = compare_half[r] ? last_word[64*r+63:64*r+32] : last_word[64*r+31:64*r];

            assign above_threshold[r] = estimate_row >= threshold;
        end
    endgenerate

    // COMPARE STAGE
    // The minimum of four rows reaches the threshold exactly when every row does.
    always @(posedge clk) begin
        compare_half <= add_half;
        compare_tag <= add_tag;
        result_tag_reg <= compare_tag;
        result_admit_reg <= &above_threshold;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            result_valid_reg <= 1'b0;
        end else begin
            compare_valid <= add_update;
            result_valid_reg <= compare_valid;
        end
    end

    assign result_valid = result_valid_reg;
    assign result_tag = result_tag_reg;
    assign result_admit = result_admit_reg;

endmodule
