// Reset synchroniser: asynchronous assertion, three-flop release.
module ptc_reset_sync (
    input  wire clk,
    input  wire arst_n,
    output wire rst_n
);

    reg [2:0] stages;

    // Kept out of the scan chains, so these use the asynchronous-reset flop.
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            stages <= 3'b000;
        else
            stages <= {stages[1:0], 1'b1};
    end

    assign rst_n = stages[2];

endmodule
