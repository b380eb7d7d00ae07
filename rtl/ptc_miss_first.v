// Lowest set bit of a request vector, found by a balanced tree.
module ptc_miss_first #(
    parameter WIDTH       = 32,
    parameter INDEX_WIDTH = 5
) (
    input  wire [WIDTH-1:0]       request,
    output wire                   found,
    output wire [INDEX_WIDTH-1:0] index
);

    localparam LEAVES = 1 << INDEX_WIDTH;

    wire                   node_found [1:2*LEAVES-1];
    wire [INDEX_WIDTH-1:0] node_index [1:2*LEAVES-1];

    genvar n;
    generate
        // LEAVES
        for (n = 0; n < LEAVES; n = n + 1) begin : g_leaf
            localparam [INDEX_WIDTH-1:0] POSITION = n;

            if (n < WIDTH) begin : g_used
                assign node_found[LEAVES+n] = request[n];
            end else begin : g_unused
                assign node_found[LEAVES+n] = 1'b0;
            end

            assign node_index[LEAVES+n] = POSITION;
        end

        // TREE, LOWER HALF WINS
        for (n = 1; n < LEAVES; n = n + 1) begin : g_node
            assign node_found[n] = node_found[2*n] | node_found[2*n+1];
            assign node_index[n] = node_found[2*n] ? node_index[2*n] : node_index[2*n+1];
        end
    endgenerate

    assign found = node_found[1];
    assign index = node_index[1];

endmodule
