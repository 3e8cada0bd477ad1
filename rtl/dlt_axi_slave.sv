`default_nettype none

// AXI4-Lite slave on the cfg clock. One write and one read at a time; each
// access becomes a request to the map control in the core domain, held until
// acknowledged (cfg and core share their source, so no synchronizer is used).
module dlt_axi_slave (
  input  wire        clk,
  input  wire        reset,
  input  wire        reset_any,

  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [11:0] axi_awaddr,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  output wire        axi_bvalid,
  input  wire        axi_bready,
  output wire [1:0]  axi_bresp,
  input  wire        axi_arvalid,
  output wire        axi_arready,
  input  wire [11:0] axi_araddr,
  output wire        axi_rvalid,
  input  wire        axi_rready,
  output wire [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,

  output logic        cfg_req,
  output logic        cfg_write,
  output logic [11:2] cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  wire         cfg_ack,
  input  wire  [31:0] cfg_rdata,
  input  wire         cfg_error
);

  logic        aw_held;
  logic [11:2] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [11:2] ar_addr;
  logic        b_valid;
  logic        b_error;
  logic        r_valid;
  logic        r_error;
  logic [31:0] r_data;
  logic        waiting_ack;
  logic        waiting_release;

  // The reset request is taken on a cfg edge, so the ready outputs leave a cfg
  // register and keep the port budget; they fall several cfg edges before the
  // logic enters reset and rise on the edge at which it leaves reset.
  logic reset_held;

  always_ff @(posedge clk) begin
    reset_held <= reset_any;
  end

  assign axi_awready = ~aw_held & ~b_valid & ~reset_held;
  assign axi_wready = ~w_held & ~b_valid & ~reset_held;
  assign axi_arready = ~ar_held & ~r_valid & ~reset_held;
  assign axi_bvalid = b_valid;
  assign axi_bresp = {b_error, 1'b0};
  assign axi_rvalid = r_valid;
  assign axi_rdata = r_data;
  assign axi_rresp = {r_error, 1'b0};

  wire aw_take = axi_awvalid & axi_awready;
  wire w_take = axi_wvalid & axi_wready;
  wire ar_take = axi_arvalid & axi_arready;
  wire write_ready = aw_held & w_held & ~b_valid;
  wire read_ready = ar_held & ~r_valid;
  wire start = ~cfg_req & ~waiting_release & (write_ready | read_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
      cfg_req <= 1'b0;
      waiting_release <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end
      if (ar_take) begin
        ar_held <= 1'b1;
      end

      // request to the core
      if (start) begin
        cfg_req <= 1'b1;
      end else if (cfg_req & cfg_ack) begin
        cfg_req <= 1'b0;
        waiting_release <= 1'b1;
        if (cfg_write) begin
          aw_held <= 1'b0;
          w_held <= 1'b0;
          b_valid <= 1'b1;
        end else begin
          ar_held <= 1'b0;
          r_valid <= 1'b1;
        end
      end else if (waiting_release & ~cfg_ack) begin
        waiting_release <= 1'b0;
      end

      // responses
      if (b_valid & axi_bready) begin
        b_valid <= 1'b0;
      end
      if (r_valid & axi_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= axi_araddr[11:2];
    end
    if (start) begin
      cfg_write <= write_ready;
      cfg_addr <= write_ready ? aw_addr : ar_addr;
      cfg_wdata <= w_data;
      cfg_wstrb <= w_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b_error <= 1'b0;
      r_error <= 1'b0;
      r_data <= '0;
    end else if (cfg_req & cfg_ack & cfg_write) begin
      b_error <= cfg_error;
    end else if (cfg_req & cfg_ack) begin
      r_error <= cfg_error;
      r_data <= cfg_rdata;
    end
  end

endmodule

`default_nettype wire
