// AR requests in allocation order and the core-side view of the fill-buffer ring.
module ptc_miss_ring #(
    parameter MSHR_DEPTH  = 32,
    parameter ENTRY_WIDTH = 6
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   fetch_up,
    input  wire                   flush_done,
    input  wire [47:9]            table_base,

    // ALLOCATIONS
    input  wire                   allocate_valid,
    input  wire [ENTRY_WIDTH-1:0] allocate_entry,
    input  wire [3:0]             allocate_class,

    // KEY READ FROM THE ENTRY'S NEWEST WAITER
    output wire [ENTRY_WIDTH-1:0] key_entry,
    input  wire [6:0]             key_head,
    output wire                   key_read,
    output wire [6:0]             key_read_address,
    input  wire [31:0]            key_data,

    // SLOT ASSIGNMENT
    output wire                   assign_valid,
    output wire [ENTRY_WIDTH-1:0] assign_entry,
    output wire [1:0]             assign_slot,

    // AR PORT OF THE FETCH UNIT
    output reg                    ar_valid,
    output reg  [47:0]            ar_address,
    input  wire                   ar_ready,

    // RING
    input  wire [6:0]             fill_written,
    input  wire [3:0]             release_slots,
    output reg  [3:0]             slot_complete,
    output reg                    free_block,

    // INSTALL KEYS
    input  wire [1:0]             install_slot,
    output wire [31:0]            install_key,
    output wire [3:0]             install_class,

    output wire                   busy
);

    // ALLOCATION ORDER QUEUE
    reg [ENTRY_WIDTH-1:0] queue_write;
    reg [ENTRY_WIDTH-1:0] queue_read;
    reg [ENTRY_WIDTH:0]   queue_count;

    wire [ENTRY_WIDTH-1:0] queue_entry [0:MSHR_DEPTH-1];
    wire [3:0]             queue_class [0:MSHR_DEPTH-1];

    genvar q;
    generate
        for (q = 0; q < MSHR_DEPTH; q = q + 1) begin : g_queue
            wire                  place_clk;
            reg [ENTRY_WIDTH-1:0] entry;
            reg [3:0]             tenant;

            ptc_clock_gate u_gate (
                .clk         (clk),
                .enable      (allocate_valid & (queue_write == q)),
                .test_enable (scan_en),
                .gated_clk   (place_clk)
            );

            always @(posedge place_clk) begin
                entry <= allocate_entry;
                tenant <= allocate_class;
            end

            assign queue_entry[q] = entry;
            assign queue_class[q] = tenant;
        end
    endgenerate

    // RING POINTERS
    reg [2:0] issue_pointer;
    reg [2:0] free_pointer;
    reg [3:0] released;

    wire [2:0] outstanding = issue_pointer - free_pointer;
    wire [2:0] written     = fill_written[6:4] - free_pointer;
    wire       ring_space  = !outstanding[2];

    // KEY READ
    reg                   reading;
    reg [ENTRY_WIDTH-1:0] read_entry;
    reg [3:0]             read_class;

    wire start_read = fetch_up & (queue_count != 0) & !reading & !ar_valid & ring_space;
    wire pop        = start_read;

    assign key_read         = start_read;
    assign key_read_address = key_head;

    wire [ENTRY_WIDTH-1:0] queue_read_next = (queue_read == MSHR_DEPTH - 1) ? {ENTRY_WIDTH{1'b0}} : queue_read + 1'b1;

    always @(posedge clk) begin
        if (!rst_n | !fetch_up) begin
            queue_write <= {ENTRY_WIDTH{1'b0}};
            queue_read  <= {ENTRY_WIDTH{1'b0}};
            queue_count <= {(ENTRY_WIDTH+1){1'b0}};
        end else begin
            if (allocate_valid)
                queue_write <= (queue_write == MSHR_DEPTH - 1) ? {ENTRY_WIDTH{1'b0}} : queue_write + 1'b1;
            if (pop)
                queue_read <= queue_read_next;
            queue_count <= queue_count + {{ENTRY_WIDTH{1'b0}}, allocate_valid} - {{ENTRY_WIDTH{1'b0}}, pop};
        end
    end

    // QUEUE HEAD
    // The entry at the read pointer has a register of its own, so that the
    // waiter file's read address starts from a register and not from a
    // select over the whole queue. It is only read while the queue holds an
    // entry, so it needs no reset.
    reg [ENTRY_WIDTH-1:0] head_entry;

    always @(posedge clk) begin
        if (pop)
            head_entry <= (allocate_valid && queue_write == queue_read_next) ? allocate_entry : queue_entry[queue_read_next];
        else if (allocate_valid && queue_write == queue_read)
            head_entry <= allocate_entry;
    end

    assign key_entry = head_entry;

    always @(posedge clk) begin
        if (!rst_n)
            reading <= 1'b0;
        else
            reading <= start_read;
    end

    always @(posedge clk) begin
        if (start_read) begin
            read_entry <= key_entry;
            read_class <= queue_class[queue_read];
        end
    end

    // AR REQUEST
    assign assign_valid = reading & fetch_up;
    assign assign_entry = read_entry;
    assign assign_slot  = issue_pointer[1:0];

    always @(posedge clk) begin
        if (!rst_n | !fetch_up)
            ar_valid <= 1'b0;
        else if (assign_valid)
            ar_valid <= 1'b1;
        else if (ar_ready)
            ar_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (assign_valid)
            ar_address <= {table_base + {7'd0, key_data}, 9'd0};
    end

    assign busy = reading | ar_valid;

    // SLOT KEYS FOR INSTALLS
    wire [31:0] slot_key   [0:3];
    wire [3:0]  slot_class [0:3];
    wire [3:0]  complete_now;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slot
            wire       slot_clk;
            reg [31:0] key;
            reg [3:0]  tenant;

            wire [1:0] offset = s - free_pointer[1:0];

            ptc_clock_gate u_gate (
                .clk         (clk),
                .enable      (assign_valid & (issue_pointer[1:0] == s)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                key   <= key_data;
                tenant <= read_class;
            end

            assign slot_key[s]      = key;
            assign slot_class[s]    = tenant;
            assign complete_now[s]  = ({1'b0, offset} < outstanding) & ({1'b0, offset} < written);
        end
    endgenerate

    assign install_key   = slot_key[install_slot];
    assign install_class = slot_class[install_slot];

    // Completion is registered to keep the pointer arithmetic out of the
    // answer selection. A freed slot is reassigned two edges after its free
    // at the earliest, so the one-cycle-old view never shows a new block as
    // complete.
    always @(posedge clk) begin
        if (!rst_n)
            slot_complete <= 4'd0;
        else
            slot_complete <= complete_now;
    end

    // BLOCK RELEASE, OLDEST FIRST
    wire [1:0] oldest   = free_pointer[1:0];
    wire       free_now = fetch_up & (outstanding != 3'd0) & released[oldest];

    // Pointers stay clear while flush_done is raised, because the fetch unit
    // empties the ring on both sides before fetch_up returns.
    always @(posedge clk) begin
        if (!rst_n | flush_done) begin
            issue_pointer <= 3'd0;
            free_pointer  <= 3'd0;
            released      <= 4'd0;
            free_block    <= 1'b0;
        end else begin
            issue_pointer <= issue_pointer + {2'b00, assign_valid};
            free_pointer  <= free_pointer + {2'b00, free_now};
            released      <= (released | release_slots) & ~({3'b000, free_now} << oldest);
            free_block    <= free_now;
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
            assert (!free_now || complete_now[oldest]);
            assert (!(assign_valid && !ring_space));
            assert (queue_count <= MSHR_DEPTH);
            assert (queue_count == 0 || head_entry == queue_entry[queue_read]);
        end
    end

endmodule
