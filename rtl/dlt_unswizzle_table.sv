`default_nettype none

// Address map registers: U, the capture window and the slot-bit selectors.
module dlt_unswizzle_table (
  input  wire              clk,
  input  wire              reset,
  input  wire              map_wr,
  input  wire       [11:2] map_addr,
  input  wire       [31:0] map_wdata,
  output logic      [31:0] map_rdata,
  output wire  [32*33-1:0] u_matrix,
  output wire       [31:0] window_base,
  output wire       [31:0] window_mask,
  output wire       [44:0] slot_sel,
  output wire              slot_config_ok
);

  localparam logic [11:2] ADDR_WINDOW_BASE = 10'h004;
  localparam logic [11:2] ADDR_WINDOW_MASK = 10'h005;
  localparam logic [11:2] ADDR_SLOT_SEL0 = 10'h006;
  localparam logic [11:2] ADDR_SLOT_SEL1 = 10'h007;
  localparam logic [11:2] ADDR_U_CONST = 10'h008;
  localparam logic [11:2] ADDR_U_ROW = 10'h020;

  logic [31:0] u_row [32];
  logic [31:0] u_const;
  logic [31:0] base;
  logic [31:0] mask;
  logic [4:0]  sel [9];

  wire row_access = map_addr[11:7] == ADDR_U_ROW[11:7];
  wire [4:0] row_index = map_addr[6:2];

  // map writes
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 32; i++) begin
        u_row[i] <= '0;
      end
      u_const <= '0;
      base <= '0;
      mask <= '0;
      for (int k = 0; k < 9; k++) begin
        sel[k] <= 5'(k);
      end
    end else if (map_wr) begin
      if (row_access) begin
        u_row[row_index] <= map_wdata;
      end
      if (map_addr == ADDR_U_CONST) begin
        u_const <= map_wdata;
      end
      if (map_addr == ADDR_WINDOW_BASE) begin
        base <= map_wdata;
      end
      if (map_addr == ADDR_WINDOW_MASK) begin
        mask <= map_wdata;
      end
      if (map_addr == ADDR_SLOT_SEL0) begin
        for (int k = 0; k < 6; k++) begin
          sel[k] <= map_wdata[5*k +: 5];
        end
      end
      if (map_addr == ADDR_SLOT_SEL1) begin
        for (int k = 6; k < 9; k++) begin
          sel[k] <= map_wdata[5*(k-6) +: 5];
        end
      end
    end
  end

  // readback
  always_comb begin
    map_rdata = '0;
    if (row_access) begin
      map_rdata = u_row[row_index];
    end
    case (map_addr)
      ADDR_WINDOW_BASE: map_rdata = base;
      ADDR_WINDOW_MASK: map_rdata = mask;
      ADDR_SLOT_SEL0: map_rdata = {2'b00, sel[5], sel[4], sel[3], sel[2], sel[1], sel[0]};
      ADDR_SLOT_SEL1: map_rdata = {17'd0, sel[8], sel[7], sel[6]};
      ADDR_U_CONST: map_rdata = u_const;
      default: ;
    endcase
  end

  // table outputs
  for (genvar i = 0; i < 32; i++) begin : g_matrix
    assign u_matrix[33*i +: 33] = {u_const[i], u_row[i]};
  end

  assign window_base = base;
  assign window_mask = mask;

  for (genvar k = 0; k < 9; k++) begin : g_sel
    assign slot_sel[5*k +: 5] = sel[k];
  end

  // selectors distinct, and the window fixes every other PA bit
  logic distinct;
  logic [31:0] slot_bit;

  always_comb begin
    distinct = 1'b1;
    for (int k = 0; k < 9; k++) begin
      for (int m = k + 1; m < 9; m++) begin
        if (sel[k] == sel[m]) begin
          distinct = 1'b0;
        end
      end
    end
  end

  always_comb begin
    slot_bit = '0;
    for (int k = 0; k < 9; k++) begin
      slot_bit[sel[k]] = 1'b1;
    end
  end

  assign slot_config_ok = distinct & (&(mask | slot_bit));

endmodule

`default_nettype wire
