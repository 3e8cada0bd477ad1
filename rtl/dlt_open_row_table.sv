`default_nettype none

// Open rows of one subchannel, indexed by {rank, bank group, bank}.
module dlt_open_row_table (
  input  wire        clk,
  input  wire        reset,
  input  wire  [5:0] index,
  output wire        row_valid,
  output wire [17:0] row,
  input  wire        activate,
  input  wire        close,
  input  wire [17:0] activate_row
);

  logic [63:0] valid;
  logic [17:0] rows [64];

  assign row_valid = valid[index];
  assign row = rows[index];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (activate) begin
      valid[index] <= 1'b1;
    end else if (close) begin
      valid[index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      rows[index] <= activate_row;
    end
  end

endmodule

`default_nettype wire
