// In-order completion and release of one result lane.
module ptc_top_completion (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,         // raw core reset, rs_valid register only
    input  wire         scan_en,

    // RETURN WRITER
    input  wire         prefix_valid,       // result of the INV_MASK just before main_seq
    input  wire         prefix_error,
    input  wire         main_expected,      // return record present, result or not
    input  wire         main_valid,
    input  wire [7:0]   main_seq,
    input  wire [19:0]  main_data,

    // ANSWER WRITER
    input  wire         answer_valid,
    input  wire [7:0]   answer_seq,
    input  wire [19:0]  answer_data,
    output wire         answer_accept,

    // EVEN AND ODD BUFFER MACROS
    output wire         even_write,
    output wire [6:0]   even_write_address,
    output wire [63:0]  even_write_data,
    output wire         even_read,
    output wire [6:0]   even_read_address,
    input  wire [63:0]  even_read_data,
    output wire         odd_write,
    output wire [6:0]   odd_write_address,
    output wire [63:0]  odd_write_data,
    output wire         odd_read,
    output wire [6:0]   odd_read_address,
    input  wire [63:0]  odd_read_data,

    // RESULT LANE
    output wire [7:0]   release_seq,        // next sequence number to leave
    output wire         rs_valid,
    output wire [15:0]  rs_nexthop,
    output wire [3:0]   rs_flags
);

    reg  [7:0]   head_seq;                   // next sequence number to leave
    reg  [7:0]   head_plus_one;
    wire [255:0] stored_bits;                // written and not yet left
    reg          fetch_valid;                // head result ready for the next edge
    reg          fetch_from_macro;
    reg  [19:0]  fetch_data;

    wire [7:0]  prefix_seq = main_seq - 8'd1;
    wire [19:0] prefix_data = {1'b1, prefix_error, 18'd0};

    // HEAD BYPASS
    // A result for the head goes straight to the result register while nothing is staged.
    wire prefix_head = prefix_valid & !fetch_valid & (prefix_seq == head_seq);
    wire main_head = main_valid & !fetch_valid & (main_seq == head_seq);
    wire answer_head = answer_valid & !fetch_valid & (answer_seq == head_seq);
    wire release_head = fetch_valid | prefix_head | main_head | answer_head;

    // ANSWER COLLISIONS
    // An answer that is not the head waits whenever a return record of its lane writes the macro of its
    // parity. A lookup record counts even when it misses, which keeps the bank select off this path.
    wire answer_blocked = answer_valid & !answer_head
                        & ((prefix_valid & (answer_seq[0] != main_seq[0])) | (main_expected & (answer_seq[0] == main_seq[0])));

    assign answer_accept = answer_valid & !answer_blocked;

    // NEXT RESULT
    // The head can only advance by releasing, so the stage always fetches head plus one. A marked
    // result never waits at the head, because it is fetched in the cycle its predecessor leaves.
    wire prefix_next = prefix_valid & release_head & (prefix_seq == head_plus_one);
    wire main_next = main_valid & release_head & (main_seq == head_plus_one);
    wire answer_next = answer_accept & release_head & (answer_seq == head_plus_one);
    wire fetch_read = release_head & stored_bits[head_plus_one];

    // BUFFER WRITES
    // Every return result is written and marked, bypassed or not, and the mark is cleared when it leaves.
    // This keeps the release decision off the macro and valid-bit inputs. An answer at the head is not
    // written, because it may share a macro with a return result.
    wire answer_write = answer_accept & !answer_head;

    wire prefix_even = prefix_valid & !prefix_seq[0];
    wire prefix_odd = prefix_valid & prefix_seq[0];
    wire main_even = main_valid & !main_seq[0];
    wire main_odd = main_valid & main_seq[0];
    wire answer_even = answer_write & !answer_seq[0];
    wire answer_odd = answer_write & answer_seq[0];

    wire [6:0]  even_address = prefix_even ? prefix_seq[7:1] : main_even ? main_seq[7:1] : answer_seq[7:1];
    wire [6:0]  odd_address = prefix_odd ? prefix_seq[7:1] : main_odd ? main_seq[7:1] : answer_seq[7:1];
    wire [19:0] even_word = prefix_even ? prefix_data : main_even ? main_data : answer_data;
    wire [19:0] odd_word = prefix_odd ? prefix_data : main_odd ? main_data : answer_data;

    assign even_write = prefix_even | main_even | answer_even;
    assign even_write_address = even_address;
    assign even_write_data = {44'd0, even_word};
    assign odd_write = prefix_odd | main_odd | answer_odd;
    assign odd_write_address = odd_address;
    assign odd_write_data = {44'd0, odd_word};

    assign even_read = fetch_read & !head_plus_one[0];
    assign even_read_address = head_plus_one[7:1];
    assign odd_read = fetch_read & head_plus_one[0];
    assign odd_read_address = head_plus_one[7:1];

    // VALID BITS
    // The prefix sits one below the main result, so it reuses the main decode shifted by one.
    // A result that leaves in the cycle it arrives is set and cleared at once, and the clear wins.
    genvar i;
    generate
        for (i = 0; i < 256; i = i + 1) begin : g_valid
            localparam integer ABOVE = (i + 1) % 256;

            reg  valid_bit;
            wire main_match = (main_seq == i);
            wire prefix_match = (main_seq == ABOVE[7:0]);
            wire set = (main_valid & main_match) | (prefix_valid & prefix_match) | (answer_write & (answer_seq == i));
            wire clear = release_head & (head_seq == i);

            always @(posedge clk) begin
                if (!rst_n)
                    valid_bit <= 1'b0;
                else if (set | clear)
                    valid_bit <= !clear;
            end

            assign stored_bits[i] = valid_bit;
        end
    endgenerate

    // FETCH STAGE
    wire fetch_direct = prefix_next | main_next | answer_next;
    wire fetch_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_from_macro <= 1'b0;
        end else begin
            fetch_valid <= fetch_direct | fetch_read;
            fetch_from_macro <= fetch_read;
        end
    end

    ptc_clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (fetch_direct),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
    );

    always @(posedge fetch_clk) begin
        fetch_data <= prefix_next ? prefix_data : main_next ? main_data : answer_data;
    end

    // HEAD POINTER
    always @(posedge clk) begin
        if (!rst_n) begin
            head_seq <= 8'd0;
            head_plus_one <= 8'd1;
        end else if (release_head) begin
            head_seq <= head_plus_one;
            head_plus_one <= head_plus_one + 8'd1;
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
        if (checks_armed && rst_n)
            assert (!(main_valid && stored_bits[main_seq]));
    end

    // RESULT REGISTER
    wire [19:0] macro_word = head_seq[0] ? odd_read_data[19:0] : even_read_data[19:0];
    wire [19:0] staged_word = fetch_from_macro ? macro_word : fetch_data;

    reg [19:0] result_next;

    always @(*) begin
        if (fetch_valid)
            result_next = staged_word;
        else if (prefix_head)
            result_next = prefix_data;
        else if (main_head)
            result_next = main_data;
        else
            result_next = answer_data;
    end

    reg        result_valid;
    reg [19:0] result_word;

    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n)
            result_valid <= 1'b0;
        else
            result_valid <= rst_n & release_head;
    end

    always @(posedge clk) begin
        if (!rst_n)
            result_word <= 20'd0;
        else if (release_head)
            result_word <= result_next;
    end

    assign rs_valid = result_valid;
    assign {rs_flags, rs_nexthop} = result_word;

    assign release_seq = head_seq;

endmodule
