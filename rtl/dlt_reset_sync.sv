`default_nettype none

// Both edges of the pin go through the two stages, so every flop of the
// domain enters and leaves reset at the same edge.
module dlt_reset_sync (
  input  wire clk,
  input  wire reset_n_pin,
  output wire reset_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= ~reset_n_pin;
    stage_2 <= stage_1;
  end

  assign reset_out = stage_2;

endmodule

`default_nettype wire
