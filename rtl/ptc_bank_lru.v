// Tree pseudo-LRU over the 32 slots of a bank.
module ptc_bank_lru (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] touch,       // one-hot, slot used this cycle
    input  wire [31:0] exclude,     // filling slot
    output wire [31:0] victim       // one-hot
);

    // Node n has children 2n and 2n+1. A set bit points the victim walk
    // to the upper child.
    reg  [31:1] node;
    wire [31:1] node_used;
    wire [31:1] node_lower;
    wire [31:0] named;
    wire [31:0] named_excluded;

    genvar depth;
    genvar position;
    genvar s;

    // UPDATE
    generate
        for (depth = 0; depth < 5; depth = depth + 1) begin : g_level
            for (position = 0; position < (1 << depth); position = position + 1) begin : g_node
                localparam integer NODE = (1 << depth) + position;
                localparam integer SPAN = 32 >> depth;
                localparam integer FIRST = position * SPAN;

                assign node_lower[NODE] = |touch[FIRST +: SPAN / 2];
                assign node_used[NODE] = node_lower[NODE] || (|touch[FIRST + SPAN / 2 +: SPAN / 2]);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            node <= 31'h0;
        else
            node <= (node & ~node_used) | node_lower;
    end

    // VICTIM WALK
    generate
        for (s = 0; s < 32; s = s + 1) begin : g_leaf
            wire [4:0] agree;

            for (depth = 0; depth < 5; depth = depth + 1) begin : g_step
                localparam integer NODE = (1 << depth) + (s >> (5 - depth));
                localparam integer UPPER = (s >> (4 - depth)) % 2;

                assign agree[depth] = UPPER == 1 ? node[NODE] : !node[NODE];
            end

            assign named[s] = &agree;
        end
    endgenerate

    // Move off the excluded slot to its sibling, which shares every node
    // above the leaf pair and so stays the best remaining choice.
    assign named_excluded = named & exclude;

    generate
        for (s = 0; s < 32; s = s + 1) begin : g_pick
            assign victim[s] = (named[s] && !exclude[s]) || named_excluded[s ^ 1];
        end
    endgenerate

endmodule
