// Lookup lane input register, configuration parser and queue ahead of the arbiter.
module ptc_top_lane (
    input  wire         clk,
    input  wire         rst_n,              // core reset from the reset pipeline
    input  wire         port_rst_n,         // raw core reset, ready register only
    input  wire         scan_en,
    input  wire         miss_ready,         // registered mst_ready
    input  wire         result_valid,       // this lane's rs_valid register

    // LOOKUP LANE
    input  wire         lk_valid,
    output wire         lk_ready,
    input  wire         lk_cfg,
    input  wire [15:0]  lk_vrf,
    input  wire [31:0]  lk_addr,
    input  wire [3:0]   lk_tclass,
    input  wire [13:0]  lk_len,

    // QUEUE
    output wire         push,
    output wire         push_barrier,       // the beat pushed is an INV or REG_WRITE
    output wire         head_valid,
    output wire [104:0] head_entry,
    input  wire         head_pop,
    output wire         barrier_valid,      // an INV or REG_WRITE waits behind the head
    output wire [104:0] barrier_entry,      // the first of them
    input  wire         barrier_pop
);

    localparam OP_LOCAL  = 2'd0;
    localparam OP_LOOKUP = 2'd1;
    localparam OP_REG    = 2'd2;
    localparam OP_INV    = 2'd3;

    // INPUT REGISTER
    reg         ready_q;
    reg         in_valid;
    reg         in_cfg;
    reg  [15:0] in_vrf;
    reg  [31:0] in_addr;
    reg  [3:0]  in_tclass;
    reg  [13:0] in_len;
    wire        in_clk;

    wire accept = lk_valid & ready_q;

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= accept;
    end

    // Data is captured on every valid beat, accepted or not, so the gate enable comes straight from the port.
    ptc_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (lk_valid),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always @(posedge in_clk) begin
        in_cfg <= lk_cfg;
        in_vrf <= lk_vrf;
        in_addr <= lk_addr;
        in_tclass <= lk_tclass;
        in_len <= lk_len;
    end

    // BANK HASH
    wire [15:0] hash_source = in_vrf ^ in_addr[31:16];
    wire [1:0]  bank = hash_source[1:0] ^ hash_source[3:2] ^ hash_source[5:4] ^ hash_source[7:6]
                     ^ hash_source[9:8] ^ hash_source[11:10] ^ hash_source[13:12] ^ hash_source[15:14];

    // CONFIGURATION PARSER
    reg         mask_pending;
    reg  [31:0] pending_mask;                // {vrf, root} care mask of the open INV_MASK
    reg  [7:0]  next_seq;
    wire        mask_clk;

    wire is_reg = in_cfg & (in_tclass == 4'd0);
    wire is_mask = in_cfg & (in_tclass == 4'd1);
    wire is_inv = in_cfg & (in_tclass == 4'd2);
    wire reg_defined = (in_len[7:2] == 6'd0);

    reg [1:0] entry_op;

    always @(*) begin
        if (!in_cfg)
            entry_op = OP_LOOKUP;
        else if (is_reg & reg_defined)
            entry_op = OP_REG;
        else if (is_inv & mask_pending)
            entry_op = OP_INV;
        else
            entry_op = OP_LOCAL;
    end

    // An open INV_MASK is settled by the next beat of the lane, which carries its result as a prefix.
    wire        entry_prefix = mask_pending;
    wire        entry_prefix_error = !is_inv;
    wire        entry_main = !is_mask;
    wire [7:0]  entry_index = in_cfg ? in_len[7:0] : in_addr[15:8];
    wire [31:0] entry_mask = is_inv ? pending_mask : in_addr;

    wire [104:0] entry = {entry_prefix, entry_prefix_error, entry_main, entry_op, next_seq, bank,
                          in_vrf, in_addr[31:16], entry_index, in_tclass, in_len, entry_mask};

    assign push = in_valid & (entry_main | mask_pending);
    assign push_barrier = entry_main & ((entry_op == OP_REG) | (entry_op == OP_INV));

    always @(posedge clk) begin
        if (!rst_n) begin
            mask_pending <= 1'b0;
            next_seq <= 8'd0;
        end else if (in_valid) begin
            mask_pending <= is_mask;
            next_seq <= next_seq + 8'd1;
        end
    end

    ptc_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (in_valid & is_mask),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
    );

    always @(posedge mask_clk) begin
        pending_mask <= {in_vrf, in_addr[31:16]};
    end

    // QUEUE
    // The first INV or REG_WRITE behind the head can leave ahead of the
    // beats in front of it. Its entry is then marked taken, and the head
    // steps over taken entries when it leaves.
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [3:0]   head_select;                // one-hot, entry at read_pointer
    reg  [3:0]   taken;                      // by entry, left ahead of the head
    wire [3:0]   barriers;                   // by entry, the beat is an INV or REG_WRITE
    wire [419:0] entries;
    wire [2:0]   queue_count = write_pointer - read_pointer;

    reg  [1:0] barrier_place;                // first barrier behind the head, counted from it
    reg        barrier_found;
    integer    place;

    always @(*) begin
        barrier_place = 2'd0;
        barrier_found = 1'b0;
        for (place = 3; place >= 1; place = place - 1) begin
            if ((place < queue_count) && barriers[read_pointer[1:0] + place[1:0]]
                && !taken[read_pointer[1:0] + place[1:0]]) begin
                barrier_place = place[1:0];
                barrier_found = 1'b1;
            end
        end
    end

    wire [1:0] barrier_index = read_pointer[1:0] + barrier_place;

    // Taken entries right behind the head
    reg     [2:0] head_step;
    integer       behind;

    always @(*) begin
        head_step = 3'd1;
        for (behind = 1; behind <= 3; behind = behind + 1) begin
            if ((behind < queue_count) && taken[read_pointer[1:0] + behind[1:0]] && (head_step == behind[2:0]))
                head_step = head_step + 3'd1;
        end
    end

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            reg  [104:0] stored_entry;
            reg          stored_barrier;
            wire         entry_clk;

            ptc_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_pointer[1:0] == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored_entry <= entry;
                stored_barrier <= push_barrier;
            end

            assign entries[105*i +: 105] = stored_entry;
            assign barriers[i] = stored_barrier;
        end
    endgenerate

    assign head_valid = (queue_count != 3'd0);
    // The one-hot select keeps the pointer bits off the 105-bit head multiplexer.
    assign head_entry = ({105{head_select[0]}} & entries[104:0])
                      | ({105{head_select[1]}} & entries[209:105])
                      | ({105{head_select[2]}} & entries[314:210])
                      | ({105{head_select[3]}} & entries[419:315]);
    assign barrier_valid = barrier_found;
    assign barrier_entry = entries[105*barrier_index +: 105];

    wire [3:0] push_slot = push ? (4'b0001 << write_pointer[1:0]) : 4'b0000;
    wire [3:0] take_slot = barrier_pop ? (4'b0001 << barrier_index) : 4'b0000;
    reg  [3:0] head_select_next;

    always @(*) begin
        case (head_step[1:0])
            2'd1:    head_select_next = {head_select[2:0], head_select[3]};
            2'd2:    head_select_next = {head_select[1:0], head_select[3:2]};
            2'd3:    head_select_next = {head_select[0], head_select[3:1]};
            default: head_select_next = head_select;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            head_select <= 4'b0001;
            taken <= 4'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 3'd1;
            if (head_pop) begin
                read_pointer <= read_pointer + head_step;
                head_select <= head_select_next;
            end
            taken <= (taken & ~push_slot) | take_slot;
        end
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
            assert (!(push && queue_count == 3'd4));
            assert (!(barrier_pop && (head_pop || !barrier_found)));
            assert (!(head_valid && taken[read_pointer[1:0]]));
            assert (head_select == (4'b0001 << read_pointer[1:0]));
        end
    end

    // READY
    // Pops are not counted, so the queue has room for the input register, this edge's beat and the next one.
    reg  [8:0] outstanding;                  // accepted beats whose results have not left

    wire [2:0] queue_load = queue_count + {2'd0, in_valid};
    wire [8:0] outstanding_idle = outstanding - {8'd0, result_valid};
    wire [8:0] outstanding_accept = outstanding_idle + 9'd1;

    wire ready_idle = (queue_load <= 3'd3) & !outstanding_idle[8];
    wire ready_accept = (queue_load <= 3'd2) & !outstanding_accept[8];
    wire ready_next = rst_n & miss_ready & (accept ? ready_accept : ready_idle);

    always @(posedge clk) begin
        if (!rst_n)
            outstanding <= 9'd0;
        else if (accept)
            outstanding <= outstanding_accept;
        else
            outstanding <= outstanding_idle;
    end

    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= ready_next;
    end

    assign lk_ready = ready_q;

endmodule
