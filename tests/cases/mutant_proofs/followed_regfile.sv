// Proof model of the 64x64 register file that keeps only the miter's followed word.
module fakeregfile_64x64 (
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out
);

    // A read of any other word returns a free value.
    logic [63:0] word;
    logic [63:0] other;

    always_ff @(posedge wclk)
        if (wen_in && waddr_in == fetch_miter.row)
            word <= (word & ~wmask_in) | (wdata_in & wmask_in);

    always_ff @(posedge rclk)
        if (ren_in)
            rdata_out <= raddr_in == fetch_miter.row ? word : other;

endmodule
