`default_nettype none

// Board swizzle undone nibble by nibble on four beats, then split into data and check.
module dlt_nibble_unswizzle (
  input  wire [159:0] raw,
  input  wire  [79:0] nibble_table,
  output wire [127:0] data,
  output wire  [31:0] check
);

  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    wire [39:0] pins = raw[40*beat +: 40];
    wire [39:0] logical;

    for (genvar nibble = 0; nibble < 10; nibble++) begin : g_nibble
      wire [3:0] nibble_pins = pins[4*nibble +: 4];

      for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
        assign logical[4*nibble + bit_index] = nibble_pins[nibble_table[8*nibble + 2*bit_index +: 2]];
      end
    end

    assign data[32*beat +: 32] = logical[31:0];
    assign check[8*beat +: 8] = logical[39:32];
  end

endmodule

`default_nettype wire
