// Integrated clock gate for wide registers.
module ptc_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,    // scan_en
    output wire gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk)
    );

endmodule
