`timescale 1ns/1ps

// Four-state check: every control output of dlt is known once both resets have
// acted. Inputs are idle and known, registers start at X. With +no_reset the
// reset pins stay high, and the check must fail.
module dlt_reset_xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_cmp = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cmp_n = 1'b0;
  bit   apply_reset = 1'b1;
  int   errors = 0;

  always #0.469 clk_core = ~clk_core;
  always #0.625 clk_cmp = ~clk_cmp;

  wire         clk_cfg;
  wire         cmp_req_ready;
  wire         cmp_rsp_valid;
  wire [319:0] cmp_rsp_data;
  wire [1:0]   cmp_rsp_status;
  wire         cmp_rsp_last;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire [15:0]  scan_out;

  dlt dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .clk_cmp(clk_cmp),
    .rst_cmp_n(rst_cmp_n),
    .dfi_a_cs_n_p0(2'b11),
    .dfi_a_cs_n_p1(2'b11),
    .dfi_a_address_p0(14'd0),
    .dfi_a_address_p1(14'd0),
    .dfi_a_wrdata_en_p0(1'b0),
    .dfi_a_wrdata_en_p1(1'b0),
    .dfi_a_wrdata(160'd0),
    .dfi_b_cs_n_p0(2'b11),
    .dfi_b_cs_n_p1(2'b11),
    .dfi_b_address_p0(14'd0),
    .dfi_b_address_p1(14'd0),
    .dfi_b_wrdata_en_p0(1'b0),
    .dfi_b_wrdata_en_p1(1'b0),
    .dfi_b_wrdata(160'd0),
    .cmp_req_valid(1'b0),
    .cmp_req_ready(cmp_req_ready),
    .cmp_req_data(32'd0),
    .cmp_rsp_valid(cmp_rsp_valid),
    .cmp_rsp_ready(1'b1),
    .cmp_rsp_data(cmp_rsp_data),
    .cmp_rsp_status(cmp_rsp_status),
    .cmp_rsp_last(cmp_rsp_last),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  wire [14:0] controls = {clk_cfg, cmp_req_ready, cmp_rsp_valid, cmp_rsp_status, cmp_rsp_last,
                          axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                          axi_rvalid, axi_rresp};

  initial begin
    if ($test$plusargs("no_reset")) begin
      apply_reset = 1'b0;
      rst_core_n = 1'b1;
      rst_cmp_n = 1'b1;
    end

    // minimum lengths: 16 core cycles and 8 cmp cycles
    repeat (16) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_cmp);
    rst_cmp_n = 1'b1;

    // the ports come back within 16 core plus 8 cmp cycles
    repeat (40) @(posedge clk_core);
    repeat (200) begin
      @(negedge clk_core);
      if ($isunknown(controls)) begin
        errors++;
      end
    end

    if (errors != 0) begin
      $error("XCHECK FAIL: control outputs unknown in %0d cycles after reset (%b)", errors, controls);
    end else begin
      $display("XCHECK PASS: no control output unknown after reset");
    end
    $finish;
  end

endmodule
