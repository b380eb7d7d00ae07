// Retry queue of one lane, for lookups that missed while the miss partition held the dispatch.
module ptc_top_retry (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // DISPATCH
    input  wire        held_pop,            // a queued lookup of the lane left under hold
    input  wire        pop,                 // the oldest retry was dispatched again
    output wire        head_valid,
    output wire [67:0] head_record,         // {seq, len, bank, vrf, root, index, class}
    output wire        full,

    // OUTCOMES OF HELD LOOKUPS
    input  wire        held_hit,
    input  wire        push,
    input  wire [67:0] push_record
);

    // HELD LOOKUPS
    // Every lookup dispatched under hold is counted until it hits or its retry
    // is dispatched again, so the queue always has room for the ones in flight.
    reg [3:0] held_count;

    always @(posedge clk) begin
        if (!rst_n)
            held_count <= 4'd0;
        else
            held_count <= held_count + {3'd0, held_pop} - {3'd0, held_hit} - {3'd0, pop};
    end

    assign full = held_count[3];

    // QUEUE
    reg  [3:0]   write_pointer;
    reg  [3:0]   read_pointer;
    wire [543:0] entries;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            reg  [67:0] stored_record;
            wire        entry_clk;

            ptc_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_pointer[2:0] == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored_record <= push_record;
            end

            assign entries[68*i +: 68] = stored_record;
        end
    endgenerate

    // The arbiter's grant reads a flag of its own, not the pointer difference.
    reg  [3:0] queue_count;
    reg        nonempty;

    wire [3:0] count_next = queue_count + {3'd0, push} - {3'd0, pop};

    assign head_valid = nonempty;
    assign head_record = entries[68*read_pointer[2:0] +: 68];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            queue_count <= 4'd0;
            nonempty <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
            queue_count <= count_next;
            nonempty <= (count_next != 4'd0);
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
            assert (held_count <= 4'd8);
            assert (queue_count <= held_count);
            assert (queue_count == write_pointer - read_pointer);
            assert (!(pop && !head_valid));
        end
    end

endmodule
