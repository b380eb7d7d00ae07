// Proof model of the 256x128 macro that keeps only the miter's followed row.
module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    // A read of any other row returns a free value.
    logic [127:0] word;
    logic [127:0] other;

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in && addr_in == bank_miter.row)
                word <= wd_in;
            rd_out <= addr_in == bank_miter.row ? word : other;
        end
    end

endmodule
