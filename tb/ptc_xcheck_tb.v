`timescale 1ns/1ps

module ptc_xcheck_tb;
  reg clk = 1'b0;
  reg aclk = 1'b0;
  reg rst_n;
  reg aresetn;
  reg clocks_on = 1'b0;
  reg after_reset = 1'b0;
  integer failures = 0;
  integer checks = 0;

  wire lk0_ready;
  wire lk1_ready;
  wire rs0_valid;
  wire rs1_valid;
  wire axi_arvalid;
  wire axi_rready;
  wire [15:0] rs0_nexthop;
  wire [15:0] rs1_nexthop;
  wire [3:0] rs0_flags;
  wire [3:0] rs1_flags;
  wire [3:0] axi_arid;
  wire [47:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire [23:0] scan_out;

  ptc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .lk0_valid(1'b0),
    .lk0_ready(lk0_ready),
    .lk0_cfg(1'b0),
    .lk0_vrf(16'h0),
    .lk0_addr(32'h0),
    .lk0_tclass(4'h0),
    .lk0_len(14'h0),
    .lk1_valid(1'b0),
    .lk1_ready(lk1_ready),
    .lk1_cfg(1'b0),
    .lk1_vrf(16'h0),
    .lk1_addr(32'h0),
    .lk1_tclass(4'h0),
    .lk1_len(14'h0),
    .rs0_valid(rs0_valid),
    .rs0_nexthop(rs0_nexthop),
    .rs0_flags(rs0_flags),
    .rs1_valid(rs1_valid),
    .rs1_nexthop(rs1_nexthop),
    .rs1_flags(rs1_flags),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rid(4'h0),
    .axi_rdata(256'h0),
    .axi_rresp(2'b00),
    .axi_rlast(1'b0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(24'h0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always begin
    #0.5;
    if (clocks_on)
      clk = ~clk;
  end

  always begin
    #0.667;
    if (clocks_on)
      aclk = 1'b1;
    #0.666;
    aclk = 1'b0;
  end

  // CHECKS
  task check_controls(input [8*24:1] phase);
    begin
      checks = checks + 1;
      if (^{lk0_ready, lk1_ready, rs0_valid, rs1_valid, axi_arvalid, axi_rready} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("XCHECK FAIL %0s at %0.3f ns: lk0_ready %b lk1_ready %b rs0_valid %b rs1_valid %b axi_arvalid %b axi_rready %b",
                   phase, $realtime, lk0_ready, lk1_ready, rs0_valid, rs1_valid, axi_arvalid, axi_rready);
      end
    end
  endtask

  always @(posedge clk)
    check_controls(after_reset ? "after reset" : "in reset");

  always @(posedge aclk)
    check_controls(after_reset ? "after reset" : "in reset");

  // SEQUENCE
  // Resets fall from unknown to low 1 ps in, so that every asynchronous
  // reset sees its edge before the first check.
  initial begin
    #0.001;
    rst_n = 1'b0;
    aresetn = 1'b0;
    #0.1;
    check_controls("before the first edge");
    #0.1;
    clocks_on = 1'b1;

    #30.0;
    aresetn = 1'b1;
    #0.31;
    rst_n = 1'b1;
    after_reset = 1'b1;
    #800.0;
    check_controls("at the end");

    if (failures == 0 && checks > 1000)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule
