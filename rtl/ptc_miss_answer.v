// Answer engine: walks one waiter list and returns one answer per cycle on mrs_.
module ptc_miss_answer #(
    parameter ENTRY_WIDTH = 6
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    // LIST START
    input  wire                   start,
    input  wire [ENTRY_WIDTH-1:0] start_entry,
    input  wire [6:0]             start_head,
    input  wire [1:0]             start_slot,
    input  wire                   start_error,
    output reg                    busy,
    output reg  [ENTRY_WIDTH-1:0] entry,

    // WAITER RECORDS
    output wire                   record_read,
    output wire [6:0]             record_address,
    input  wire                   record_grant,
    input  wire [6:0]             record_next,
    input  wire                   record_last,
    input  wire                   record_lane,
    input  wire [7:0]             record_seq,
    input  wire [7:0]             record_index,
    output wire                   free_valid,
    output wire [6:0]             free_id,

    // FILL BUFFER
    input  wire                   prefetch_pending,
    output wire                   beat_read,
    output wire [5:0]             beat_address,
    input  wire [255:0]           beat_data,

    // ANSWER PORT
    input  wire                   answer_ready,    // registered mrs_ready
    output reg                    answer_valid,
    output reg                    answer_lane,
    output reg  [7:0]             answer_seq,
    output reg  [15:0]            answer_nexthop,
    output reg  [3:0]             answer_flags
);

    reg       error;
    reg [1:0] slot;
    reg [6:0] pointer;
    reg       issue_done;

    reg       a1_valid;
    reg [6:0] a1_id;

    reg       a2_valid;
    reg [6:0] a2_id;
    reg       a2_lane;
    reg [7:0] a2_seq;
    reg [3:0] a2_word;
    reg       a2_last;

    // An answer that meets a low ready is dropped together with the one
    // behind it, and the walk resumes from its record. Read data cannot be
    // held, so this is cheaper than a skid buffer.
    wire restart = a2_valid & !answer_ready;
    wire a1_live = a1_valid & !restart;
    wire launch  = a2_valid & answer_ready;

    // RECORD READ
    // The ring port is left free for one cycle when the install engine asks.
    assign record_address = a1_live ? record_next : pointer;
    assign record_read    = busy & !issue_done & !(a1_live & record_last) & answer_ready & !prefetch_pending;

    wire issued = record_read & record_grant;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            issue_done <= 1'b0;
            a1_valid   <= 1'b0;
            a2_valid   <= 1'b0;
        end else begin
            a1_valid <= issued;
            a2_valid <= a1_live;
            if (start) begin
                busy       <= 1'b1;
                issue_done <= 1'b0;
            end else begin
                if (restart)
                    issue_done <= 1'b0;
                else if (a1_live & record_last)
                    issue_done <= 1'b1;
                if (launch & a2_last)
                    busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            entry   <= start_entry;
            slot    <= start_slot;
            error   <= start_error;
            pointer <= start_head;
        end else if (restart) begin
            pointer <= a2_id;
        end else if (a1_live & !issued) begin
            pointer <= record_next;
        end
        if (issued)
            a1_id <= record_address;
    end

    // BEAT READ
    wire a2_clk;

    assign beat_read    = a1_live & !error;
    assign beat_address = {slot, record_index[7:4]};

    ptc_clock_gate u_a2_gate (
        .clk         (clk),
        .enable      (a1_live),
        .test_enable (scan_en),
        .gated_clk   (a2_clk)
    );

    always @(posedge a2_clk) begin
        a2_id   <= a1_id;
        a2_lane <= record_lane;
        a2_seq  <= record_seq;
        a2_word <= record_index[3:0];
        a2_last <= record_last;
    end

    // WORD SELECT AND LAUNCH
    wire [15:0] word      = beat_data[{a2_word, 4'b0000} +: 16];
    wire        exception = !error & (word == 16'hFFFF);
    wire        out_clk;

    always @(posedge clk) begin
        if (!rst_n)
            answer_valid <= 1'b0;
        else
            answer_valid <= launch;
    end

    ptc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        answer_lane    <= a2_lane;
        answer_seq     <= a2_seq;
        answer_nexthop <= error ? 16'd0 : word;
        answer_flags   <= {1'b0, error, exception, 1'b0};
    end

    assign free_valid = launch;
    assign free_id    = a2_id;

endmodule
