`default_nettype none

// Coordinates to physical line address over GF(2), then the capture window and
// the nine slot bits. The XOR trees take the first stage and the window compare
// and slot selection the second, with the pass-through fields kept alongside.
module dlt_unswizzle #(
  parameter int PASS_WIDTH = 1
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  in_valid,
  input  wire           [31:0] in_coords,
  input  wire [PASS_WIDTH-1:0] in_pass,
  input  wire    [32*33-1:0]   u_matrix,
  input  wire           [31:0] window_base,
  input  wire           [31:0] window_mask,
  input  wire           [44:0] slot_sel,
  output logic                 out_valid,
  output logic          [31:0] out_pa,
  output logic                 out_in_window,
  output logic           [8:0] out_slot,
  output logic [PASS_WIDTH-1:0] out_pass
);

  // stage 1: pa = U * [x, 1]
  logic [31:0]           pa_next;
  logic                  stage_valid;
  logic [31:0]           stage_pa;
  logic [PASS_WIDTH-1:0] stage_pass;

  for (genvar row = 0; row < 32; row++) begin : g_row
    wire [32:0] terms = u_matrix[33*row +: 33] & {1'b1, in_coords};
    assign pa_next[row] = ^terms;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_pa <= pa_next;
      stage_pass <= in_pass;
    end
  end

  // stage 2: window and slot
  wire       in_window = ~|((stage_pa ^ window_base) & window_mask);
  wire [8:0] slot;

  for (genvar k = 0; k < 9; k++) begin : g_slot
    assign slot[k] = stage_pa[slot_sel[5*k +: 5]];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      out_pa <= stage_pa;
      out_in_window <= in_window;
      out_slot <= slot;
      out_pass <= stage_pass;
    end
  end

endmodule

`default_nettype wire
