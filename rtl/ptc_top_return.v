// Dispatch delay line, bank return register, lane result writers and miss forwarding.
module ptc_top_return (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,     // raw core reset, for the return check only
    input  wire         scan_en,

    // DISPATCH REGISTER, SLOT 0
    input  wire         slot0_lookup,
    input  wire         slot0_result,
    input  wire         slot0_prefix,
    input  wire         slot0_error,
    input  wire         slot0_prefix_error,
    input  wire         slot0_lane,
    input  wire [7:0]   slot0_seq,
    input  wire [13:0]  slot0_len,
    input  wire         slot0_held,
    input  wire [1:0]   slot0_bank,
    input  wire [15:0]  slot0_vrf,
    input  wire [15:0]  slot0_root,
    input  wire [7:0]   slot0_index,
    input  wire [3:0]   slot0_class,

    // DISPATCH REGISTER, SLOT 1
    input  wire         slot1_lookup,
    input  wire         slot1_result,
    input  wire         slot1_prefix,
    input  wire         slot1_error,
    input  wire         slot1_prefix_error,
    input  wire         slot1_lane,
    input  wire [7:0]   slot1_seq,
    input  wire [13:0]  slot1_len,
    input  wire         slot1_held,
    input  wire [1:0]   slot1_bank,
    input  wire [15:0]  slot1_vrf,
    input  wire [15:0]  slot1_root,
    input  wire [7:0]   slot1_index,
    input  wire [3:0]   slot1_class,

    // BANK RETURNS, BANK b IN BIT b
    input  wire [3:0]   ret_valid,
    input  wire [3:0]   ret_hit,
    input  wire [63:0]  ret_data,

    // LANE 0 WRITER
    output wire         lane0_prefix_valid,
    output wire         lane0_prefix_error,
    output wire         lane0_main_expected,    // record present, result or not
    output wire         lane0_main_valid,
    output wire [7:0]   lane0_main_seq,
    output wire [19:0]  lane0_main_data,

    // LANE 1 WRITER
    output wire         lane1_prefix_valid,
    output wire         lane1_prefix_error,
    output wire         lane1_main_expected,
    output wire         lane1_main_valid,
    output wire [7:0]   lane1_main_seq,
    output wire [19:0]  lane1_main_data,

    // MISS REQUESTS, SLOT 0
    output wire         mrq0_valid,
    output wire [15:0]  mrq0_vrf,
    output wire [15:0]  mrq0_root,
    output wire [7:0]   mrq0_index,
    output wire         mrq0_lane,
    output wire [7:0]   mrq0_seq,
    output wire [3:0]   mrq0_class,
    output wire [13:0]  mrq0_len,

    // MISS REQUESTS, SLOT 1
    output wire         mrq1_valid,
    output wire [15:0]  mrq1_vrf,
    output wire [15:0]  mrq1_root,
    output wire [7:0]   mrq1_index,
    output wire         mrq1_lane,
    output wire [7:0]   mrq1_seq,
    output wire [3:0]   mrq1_class,
    output wire [13:0]  mrq1_len,

    // OUTCOMES OF HELD LOOKUPS
    output wire         lane0_held_hit,
    output wire         lane0_retry_push,
    output wire [67:0]  lane0_retry_record,
    output wire         lane1_held_hit,
    output wire         lane1_retry_push,
    output wire [67:0]  lane1_retry_record
);

    // DELAY LINE
    // Four stages carry each record to dispatch plus four. The fifth keeps only what a miss needs, beside
    // the top return register of its bank.
    wire [5:0]   dispatch_control = {slot1_lookup, slot1_result, slot1_prefix,
                                     slot0_lookup, slot0_result, slot0_prefix};
    wire [143:0] dispatch_data = {slot1_error, slot1_prefix_error, slot1_held, slot1_lane, slot1_seq, slot1_len,
                                  slot1_bank, slot1_vrf, slot1_root, slot1_index, slot1_class,
                                  slot0_error, slot0_prefix_error, slot0_held, slot0_lane, slot0_seq, slot0_len,
                                  slot0_bank, slot0_vrf, slot0_root, slot0_index, slot0_class};
    wire [5:0]   stage4_control;
    wire [143:0] stage4_data;
    wire [1:0]   last_lookup;
    wire [139:0] last_data;

    genvar k;
    genvar s;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_slot
            wire [14:0]  control_chain;
            wire [359:0] data_chain;
            reg          miss_lookup;
            reg  [69:0]  miss_record;
            wire         miss_clk;

            assign control_chain[2:0] = dispatch_control[3*k +: 3];
            assign data_chain[71:0] = dispatch_data[72*k +: 72];

            for (s = 1; s < 5; s = s + 1) begin : g_stage
                reg  [2:0]  control;
                reg  [71:0] data;
                wire        stage_clk;

                always @(posedge clk) begin
                    if (!rst_n)
                        control <= 3'd0;
                    else
                        control <= control_chain[3*(s-1) +: 3];
                end

                ptc_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (|control_chain[3*(s-1) +: 3]),
                    .test_enable (scan_en),
                    .gated_clk   (stage_clk)
                );

                always @(posedge stage_clk) begin
                    data <= data_chain[72*(s-1) +: 72];
                end

                assign control_chain[3*s +: 3] = control;
                assign data_chain[72*s +: 72] = data;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    miss_lookup <= 1'b0;
                else
                    miss_lookup <= control_chain[14];
            end

            ptc_clock_gate u_miss_record_gate (
                .clk         (clk),
                .enable      (control_chain[14]),
                .test_enable (scan_en),
                .gated_clk   (miss_clk)
            );

            always @(posedge miss_clk) begin
                miss_record <= data_chain[288 +: 70];
            end

            assign stage4_control[3*k +: 3] = control_chain[12 +: 3];
            assign stage4_data[72*k +: 72] = data_chain[288 +: 72];
            assign last_lookup[k] = miss_lookup;
            assign last_data[70*k +: 70] = miss_record;
        end
    endgenerate

    // RETURN REGISTER
    reg  [3:0]  ret_valid_q;
    wire [3:0]  ret_hit_q;
    wire [63:0] ret_data_q;

    always @(posedge clk) begin
        if (!rst_n)
            ret_valid_q <= 4'd0;
        else
            ret_valid_q <= ret_valid;
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            reg         hit;
            reg  [15:0] entry;
            wire        bank_clk;

            ptc_clock_gate u_gate (
                .clk         (clk),
                .enable      (ret_valid[b]),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            always @(posedge bank_clk) begin
                hit <= ret_hit[b];
                entry <= ret_data[16*b +: 16];
            end

            assign ret_hit_q[b] = hit;
            assign ret_data_q[16*b +: 16] = entry;
        end
    endgenerate

    // LANE WRITER REGISTERS
    // Each lane has at most one slot per dispatch cycle. The lane's record is picked one stage early
    // so that only the bank select is left in the cycle of the return register.
    wire        near0_lookup;
    wire        near0_result;
    wire        near0_prefix;
    wire        near0_error;
    wire        near0_prefix_error;
    wire        near0_lane;
    wire [7:0]  near0_seq;
    wire [1:0]  near0_bank;
    wire        near1_lookup;
    wire        near1_result;
    wire        near1_prefix;
    wire        near1_error;
    wire        near1_prefix_error;
    wire        near1_lane;
    wire [7:0]  near1_seq;
    wire [1:0]  near1_bank;

    assign {near0_lookup, near0_result, near0_prefix} = stage4_control[2:0];
    assign {near0_error, near0_prefix_error} = stage4_data[71:70];
    assign {near0_lane, near0_seq} = stage4_data[68:60];
    assign near0_bank = stage4_data[45:44];
    assign {near1_lookup, near1_result, near1_prefix} = stage4_control[5:3];
    assign {near1_error, near1_prefix_error} = stage4_data[143:142];
    assign {near1_lane, near1_seq} = stage4_data[140:132];
    assign near1_bank = stage4_data[117:116];

    wire near0_active = near0_lookup | near0_result | near0_prefix;
    wire near1_active = near1_lookup | near1_result | near1_prefix;
    wire lane0_from1 = near1_active & !near1_lane;
    wire lane0_from0 = near0_active & !near0_lane;
    wire lane1_from1 = near1_active & near1_lane;
    wire lane1_from0 = near0_active & near0_lane;

    reg  [2:0]  lane0_control;              // {lookup, result, prefix}
    reg  [2:0]  lane1_control;
    reg  [11:0] lane0_record;               // {error, prefix error, bank, seq}
    reg  [11:0] lane1_record;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane0_control <= 3'd0;
            lane1_control <= 3'd0;
        end else begin
            lane0_control <= ({3{lane0_from0}} & stage4_control[2:0]) | ({3{lane0_from1}} & stage4_control[5:3]);
            lane1_control <= ({3{lane1_from0}} & stage4_control[2:0]) | ({3{lane1_from1}} & stage4_control[5:3]);
        end
    end

    always @(posedge clk) begin
        lane0_record <= lane0_from1 ? {near1_error, near1_prefix_error, near1_bank, near1_seq}
                                    : {near0_error, near0_prefix_error, near0_bank, near0_seq};
        lane1_record <= lane1_from1 ? {near1_error, near1_prefix_error, near1_bank, near1_seq}
                                    : {near0_error, near0_prefix_error, near0_bank, near0_seq};
    end

    // LANE RESULTS
    wire        lane0_lookup;
    wire        lane0_result;
    wire        lane0_error;
    wire [1:0]  lane0_bank;
    wire        lane1_lookup;
    wire        lane1_result;
    wire        lane1_error;
    wire [1:0]  lane1_bank;

    assign {lane0_lookup, lane0_result, lane0_prefix_valid} = lane0_control;
    assign {lane0_error, lane0_prefix_error, lane0_bank, lane0_main_seq} = lane0_record;
    assign {lane1_lookup, lane1_result, lane1_prefix_valid} = lane1_control;
    assign {lane1_error, lane1_prefix_error, lane1_bank, lane1_main_seq} = lane1_record;

    wire [15:0] lane0_entry = ret_data_q[16*lane0_bank +: 16];
    wire [15:0] lane1_entry = ret_data_q[16*lane1_bank +: 16];

    assign lane0_main_expected = lane0_lookup | lane0_result;
    assign lane0_main_valid = lane0_result | (lane0_lookup & ret_hit_q[lane0_bank]);
    assign lane1_main_expected = lane1_lookup | lane1_result;
    assign lane1_main_valid = lane1_result | (lane1_lookup & ret_hit_q[lane1_bank]);

    // Result word is {configuration, error, exception, hit, nexthop}.
    assign lane0_main_data = lane0_result ? {1'b1, lane0_error, 18'd0}
                                          : {2'b00, lane0_entry == 16'hFFFF, 1'b1, lane0_entry};
    assign lane1_main_data = lane1_result ? {1'b1, lane1_error, 18'd0}
                                          : {2'b00, lane1_entry == 16'hFFFF, 1'b1, lane1_entry};

    // SLOT MISSES
    wire        last0_lookup = last_lookup[0];
    wire        last0_held;
    wire        last0_lane;
    wire [7:0]  last0_seq;
    wire [13:0] last0_len;
    wire [1:0]  last0_bank;
    wire [15:0] last0_vrf;
    wire [15:0] last0_root;
    wire [7:0]  last0_index;
    wire [3:0]  last0_class;
    wire        last1_lookup = last_lookup[1];
    wire        last1_held;
    wire        last1_lane;
    wire [7:0]  last1_seq;
    wire [13:0] last1_len;
    wire [1:0]  last1_bank;
    wire [15:0] last1_vrf;
    wire [15:0] last1_root;
    wire [7:0]  last1_index;
    wire [3:0]  last1_class;

    assign {last0_held, last0_lane, last0_seq, last0_len, last0_bank, last0_vrf, last0_root, last0_index,
            last0_class} = last_data[69:0];
    assign {last1_held, last1_lane, last1_seq, last1_len, last1_bank, last1_vrf, last1_root, last1_index,
            last1_class} = last_data[139:70];

    wire last0_hit = ret_hit_q[last0_bank];
    wire last1_hit = ret_hit_q[last1_bank];

    // Every bank returns exactly where the delay line holds a lookup for it.
    // The raw reset also gates the check, because the pipelined reset is
    // itself unknown until the port reset has reached it.
    reg  [3:0] return_expected;
    integer    bank;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1)
            return_expected[bank] = (last0_lookup && last0_bank == bank) || (last1_lookup && last1_bank == bank);
    end

    // Assertions judge state only once the registered reset has been seen low: from a random start the
    // registered reset may read high before the raw reset has reached it, while the state it clears is still
    // unknown. Synthesis keeps no assertion, so it drops this register too.
    reg checks_armed_0 = 1'b0;
    always @(posedge clk)
        if (!rst_n)
            checks_armed_0 <= 1'b1;
    reg checks_armed_1 = 1'b0;
    always @(posedge clk)
        if (!port_rst_n)
            checks_armed_1 <= 1'b1;

    always @(posedge clk) begin
        if (checks_armed_0 && checks_armed_1 && rst_n && port_rst_n) begin
            assert (ret_valid_q == return_expected);
        end
    end

    // MISS FORWARDING
    // A lookup dispatched under hold that misses is not sent to the miss
    // partition. It goes to its lane's retry queue and is dispatched again.
    wire last0_miss = last0_lookup & !last0_hit;
    wire last1_miss = last1_lookup & !last1_hit;

    reg         miss0_valid;
    reg         miss1_valid;
    reg         miss0_held;
    reg         miss1_held;
    reg         held0_hit;
    reg         held1_hit;
    reg  [68:0] miss0_data;
    reg  [68:0] miss1_data;
    wire        miss0_clk;
    wire        miss1_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            miss0_valid <= 1'b0;
            miss1_valid <= 1'b0;
            miss0_held <= 1'b0;
            miss1_held <= 1'b0;
            held0_hit <= 1'b0;
            held1_hit <= 1'b0;
        end else begin
            miss0_valid <= last0_miss & !last0_held;
            miss1_valid <= last1_miss & !last1_held;
            miss0_held <= last0_miss & last0_held;
            miss1_held <= last1_miss & last1_held;
            held0_hit <= last0_lookup & last0_hit & last0_held;
            held1_hit <= last1_lookup & last1_hit & last1_held;
        end
    end

    ptc_clock_gate u_miss0_gate (
        .clk         (clk),
        .enable      (last0_miss),
        .test_enable (scan_en),
        .gated_clk   (miss0_clk)
    );

    ptc_clock_gate u_miss1_gate (
        .clk         (clk),
        .enable      (last1_miss),
        .test_enable (scan_en),
        .gated_clk   (miss1_clk)
    );

    always @(posedge miss0_clk) begin
        miss0_data <= {last0_vrf, last0_root, last0_index, last0_lane, last0_seq, last0_class, last0_len, last0_bank};
    end

    always @(posedge miss1_clk) begin
        miss1_data <= {last1_vrf, last1_root, last1_index, last1_lane, last1_seq, last1_class, last1_len, last1_bank};
    end

    wire [1:0] miss0_bank;
    wire [1:0] miss1_bank;

    assign mrq0_valid = miss0_valid;
    assign {mrq0_vrf, mrq0_root, mrq0_index, mrq0_lane, mrq0_seq, mrq0_class, mrq0_len, miss0_bank} = miss0_data;

    assign mrq1_valid = miss1_valid;
    assign {mrq1_vrf, mrq1_root, mrq1_index, mrq1_lane, mrq1_seq, mrq1_class, mrq1_len, miss1_bank} = miss1_data;

    // HELD OUTCOMES BY LANE
    // A lane has at most one slot in a dispatch cycle, so at most one outcome.
    reg hit0_lane;
    reg hit1_lane;

    always @(posedge clk) begin
        hit0_lane <= last0_lane;
        hit1_lane <= last1_lane;
    end

    wire [67:0] miss0_record = {mrq0_seq, mrq0_len, miss0_bank, mrq0_vrf, mrq0_root, mrq0_index, mrq0_class};
    wire [67:0] miss1_record = {mrq1_seq, mrq1_len, miss1_bank, mrq1_vrf, mrq1_root, mrq1_index, mrq1_class};
    wire        retry0_from1 = miss1_held & !mrq1_lane;
    wire        retry1_from1 = miss1_held & mrq1_lane;

    assign lane0_held_hit = (held0_hit & !hit0_lane) | (held1_hit & !hit1_lane);
    assign lane1_held_hit = (held0_hit & hit0_lane) | (held1_hit & hit1_lane);
    assign lane0_retry_push = (miss0_held & !mrq0_lane) | retry0_from1;
    assign lane1_retry_push = (miss0_held & mrq0_lane) | retry1_from1;
    assign lane0_retry_record = retry0_from1 ? miss1_record : miss0_record;
    assign lane1_retry_record = retry1_from1 ? miss1_record : miss0_record;

    always @(posedge clk) begin
        if (checks_armed_0 && rst_n) begin
            assert (!(miss0_held && miss1_held && mrq0_lane == mrq1_lane));
            assert (!(held0_hit && held1_hit && hit0_lane == hit1_lane));
        end
    end

endmodule
