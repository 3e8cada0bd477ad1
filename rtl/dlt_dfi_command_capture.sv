`default_nettype none

module dlt_dfi_command_capture (
  input  wire        clk,
  input  wire [1:0]  cs_n_p0,
  input  wire [1:0]  cs_n_p1,
  input  wire [13:0] address_p0,
  input  wire [13:0] address_p1,
  output logic [3:0]  cmd_cs_n,
  output logic [27:0] cmd_address,
  output logic        cmd_active
);

  always_ff @(posedge clk) begin
    cmd_cs_n <= {cs_n_p1, cs_n_p0};
    cmd_address <= {address_p1, address_p0};
    cmd_active <= ~&{cs_n_p1, cs_n_p0};
  end

endmodule

`default_nettype wire
