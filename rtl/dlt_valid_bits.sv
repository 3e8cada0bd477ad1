`default_nettype none

// Line-valid bits of the 512 slots
module dlt_valid_bits (
  input  wire       clk,
  input  wire       reset,

  input  wire       clear_a,
  input  wire [8:0] clear_slot_a,
  input  wire       clear_b,
  input  wire [8:0] clear_slot_b,
  input  wire       clear_all,
  input  wire       set,
  input  wire [8:0] set_slot,

  input  wire [8:0] lookup_slot,
  output wire       lookup_valid,
  input  wire [8:0] watch_slot,
  input  wire       watch_enable,
  output wire       watch_cleared
);

  logic [511:0] valid;

  // slot decode
  logic [511:0] clear_mask;
  logic [511:0] set_mask;

  always_comb begin
    clear_mask = {512{clear_all}};
    if (clear_a) begin
      clear_mask[clear_slot_a] = 1'b1;
    end
    if (clear_b) begin
      clear_mask[clear_slot_b] = 1'b1;
    end
    set_mask = '0;
    if (set) begin
      set_mask[set_slot] = 1'b1;
    end
  end

  // a clear beats a set of the same slot
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= (valid | set_mask) & ~clear_mask;
    end
  end

  // Lookups also see this cycle's clears, so a read looked up in the cycle of
  // a clear is never answered from the old line.
  logic lookup_cleared;

  assign lookup_cleared = clear_all |
                          (clear_a & (clear_slot_a == lookup_slot)) |
                          (clear_b & (clear_slot_b == lookup_slot));
  assign lookup_valid   = valid[lookup_slot] & ~lookup_cleared;

  assign watch_cleared  = watch_enable &
                          (clear_all |
                           (clear_a & (clear_slot_a == watch_slot)) |
                           (clear_b & (clear_slot_b == watch_slot)));

endmodule

`default_nettype wire
