`timescale 1ns/1ps

// Scan shift through every chain of the stitched netlist
module dlt_scan_tb;

  localparam int CHAINS = 16;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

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

  // The tester drives the test clock on both clock pins and holds every
  // functional input while the chains shift.
  dlt dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .clk_cfg(clk_cfg),
    .clk_cmp(clk),
    .rst_cmp_n(1'b1),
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
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int chain_length [CHAINS];
  logic [CHAINS-1:0] stream [];
  int errors [CHAINS];
  int checked = 0;
  int longest = 0;
  int shortest = 0;
  int failed = 0;

  initial begin
    string length_file;

    if (!$value$plusargs("chain_lengths=%s", length_file)) begin
      $fatal(1, "SCAN FAIL: no +chain_lengths=FILE");
    end
    foreach (chain_length[chain]) begin
      chain_length[chain] = 0;
    end
    $readmemh(length_file, chain_length);
    shortest = chain_length[0];
    foreach (chain_length[chain]) begin
      if (chain_length[chain] <= 0) begin
        $fatal(1, "SCAN FAIL: chain %0d has no length in %s", chain, length_file);
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      shortest = chain_length[chain] < shortest ? chain_length[chain] : shortest;
      errors[chain] = 0;
    end

    // Twice the longest chain, so that every chain is filled with the
    // stream and then emptied through scan_out.
    stream = new[2 * longest];
    foreach (stream[cycle]) begin
      stream[cycle] = CHAINS'($urandom);
    end

    // After the clock edge of cycle t, scan_out holds bit t - length + 1,
    // inverted once for every flop because the scan flops have only QN.
    // Every flop starts unknown, so scan_out stays unknown until then.
    foreach (stream[cycle]) begin
      scan_in = stream[cycle];
      #4 clk = 1'b1;
      #5 clk = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = cycle - chain_length[chain] + 1;
        automatic logic expected;
        if (first < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            if (errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out is %b before the first bit can arrive",
                       chain, cycle, scan_out[chain]);
            end
            errors[chain]++;
          end
        end else begin
          expected = stream[first][chain] ^ chain_length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out is %b, bit %0d expected %b",
                       chain, cycle, scan_out[chain], first, expected);
            end
            errors[chain]++;
          end
          checked++;
        end
      end
    end

    foreach (errors[chain]) begin
      if (errors[chain] != 0) begin
        $display("chain %0d (%0d flops): %0d wrong cycles", chain, chain_length[chain], errors[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d bits through scan_out",
               CHAINS, shortest, longest, checked);
    end
    $finish;
  end

endmodule
