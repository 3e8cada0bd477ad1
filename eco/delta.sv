`default_nettype none

// Logic that the first ECO adds to the v1.1 netlist: the LOST_LINE log and
// its patch into the register read path. Each _n input is the QN net of a
// v1.1 register (or a copy of the core reset of the same polarity), and the
// two outputs replace the D inputs of the map control's read data and error
// registers.
module dlt_eco1_delta (
  input  wire         clk,
  input  wire         reset_n,

  // drop records and tracker entries
  input  wire [9:0]   drop_valid_n,
  input  wire [9:0]   drop_sub_n,
  input  wire [29:0]  drop_tag_n,
  input  wire [15:0]  entry_busy_n,
  input  wire [143:0] entry_slot_n,
  input  wire [63:0]  entry_a_older_n,

  // register request from the AXI slave
  input  wire         cfg_req_n,
  input  wire         cfg_write_n,
  input  wire [11:2]  cfg_addr_n,
  input  wire         cfg_wdata_overflow_n,
  input  wire [3:0]   cfg_wstrb_n,
  input  wire         cfg_ack_n,
  input  wire         read_wait_n,
  input  wire         probe_applying_n,

  // read data and error registers
  input  wire [25:0]  rdata_next,
  input  wire         error_next,
  output wire [25:0]  rdata_patched,
  output wire         error_patched
);

  wire         reset = ~reset_n;
  wire [11:2]  cfg_addr = ~cfg_addr_n;
  wire         cfg_req = ~cfg_req_n;
  wire         cfg_write = ~cfg_write_n;
  wire         cfg_ack = ~cfg_ack_n;

  // A write of 1 to STATUS.OVERFLOW, with the map control's serve and write
  // checks for STATUS, which reduce to a full strobe.
  wire clear = cfg_req & ~cfg_ack & cfg_write & (cfg_addr == 10'h001)
             & (cfg_wstrb_n == 4'h0) & ~cfg_wdata_overflow_n;

  wire [31:0] value;

  dlt_lost_line u_lost_line (
    .clk          (clk),
    .reset        (reset),
    .clear        (clear),
    .drop_valid   (~drop_valid_n),
    .drop_sub     (~drop_sub_n),
    .drop_tag     (~drop_tag_n),
    .entry_busy   (~entry_busy_n),
    .entry_slot   (~entry_slot_n),
    .entry_a_older(~entry_a_older_n),
    .value        (value)
  );

  // A served read of 0x024 returns the log and OKAY. Bits 14:9 read 0 there
  // already, so only the other 26 bits are patched.
  wire lost_line_read = cfg_req & ~cfg_ack & ~cfg_write & probe_applying_n & ~read_wait_n
                      & (cfg_addr == 10'h009) & ~reset;

  assign rdata_patched = rdata_next | ({26{lost_line_read}} & {value[31:15], value[8:0]});
  assign error_patched = error_next & ~lost_line_read;

endmodule

`default_nettype wire
