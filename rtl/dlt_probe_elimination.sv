`default_nettype none

// GF(2) elimination of the probe's map samples (x, p) and the read-out of U on APPLY.
// The basis rows of coordinate columns 0..31 sit in a ring that turns one row per cycle, so only
// the head row is read or written, and the row of the constant column sits beside the ring. One
// turn reduces a sample against every row; an independent sample takes a second turn in which its
// pivot column is cleared from the older rows and it drops into its free slot, so the basis stays
// in reduced echelon form and each row's p is a column of U. Every hop also rotates a row's p by
// one bit, so on APPLY bit 0 of the 32 ring rows gives one row of U per cycle.

module dlt_probe_elimination (
  input  wire         clk,
  input  wire         reset,

  input  wire         clear,
  input  wire         load_coords,
  input  wire [31:0]  coords,
  input  wire         start,
  input  wire [31:0]  address,

  output logic        idle,
  output logic        eliminating,
  output logic [5:0]  rank,
  output logic        map_error,
  output logic [31:0] missing,
  output logic        const_missing,

  input  wire         apply_start,
  output logic        apply_done,
  output logic        write_valid,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic        busy
);

  localparam logic [9:0] SLOT_SEL0_ADDRESS = 10'h006;
  localparam logic [9:0] SLOT_SEL1_ADDRESS = 10'h007;
  localparam logic [9:0] U_CONST_ADDRESS = 10'h008;
  localparam logic [9:0] U_ROW_ADDRESS = 10'h020;

  typedef enum logic [2:0] {
    IDLE,
    REDUCE,
    CHECK,
    INSERT,
    READ_OUT,
    SLOT_LOW,
    SLOT_HIGH
  } state_t;

  state_t       state;
  logic [32:0]  ring_x [32];
  logic [31:0]  ring_p [32];
  logic [31:0]  const_p;
  logic [32:0]  sample_x;
  logic [31:0]  sample_p;
  logic [32:0]  pivot;
  logic [32:0]  step;
  logic [5:0]   step_count;
  logic [32:0]  new_pivot;
  logic         found;
  logic         discard;
  logic         apply_pending;
  logic         started;

  wire last_step = step[32];
  wire lap = state == REDUCE | state == INSERT | state == READ_OUT;
  wire turn = lap & ~last_step;

  // head row selects
  wire head_valid = |(pivot & step);
  wire sample_bit = |(sample_x & step);
  wire head_new_bit = |(ring_x[0] & new_pivot);
  wire at_new = |(step & new_pivot);

  // reduction against the head row
  wire        use_row = state == REDUCE & head_valid & sample_bit;
  wire [32:0] row_x = last_step ? {1'b1, 32'd0} : ring_x[0];
  wire [31:0] row_p = last_step ? const_p : ring_p[0];
  wire [32:0] reduced_x = sample_x ^ ({33{use_row}} & row_x);
  wire [31:0] reduced_p = sample_p ^ ({32{use_row}} & row_p);
  wire        pivot_here = state == REDUCE & sample_bit & ~head_valid & ~found;

  // insertion and back-substitution
  wire insert = state == INSERT & at_new & ~discard;
  wire eliminate = state == INSERT & ~last_step & head_valid & head_new_bit & ~discard;
  wire merge = insert | eliminate;

  // Rows without a pivot are zeroed as they pass the tail, because their flops are never reset.
  wire [32:0] tail_x = ({33{head_valid}} & ring_x[0]) ^ ({33{merge}} & sample_x);
  wire [31:0] tail_p = ({32{head_valid}} & ring_p[0]) ^ ({32{merge}} & sample_p);

  always_ff @(posedge clk) begin
    if (turn) begin
      for (int r = 0; r < 31; r++) begin
        ring_x[r] <= ring_x[r+1];
        ring_p[r] <= {ring_p[r+1][0], ring_p[r+1][31:1]};
      end
      ring_x[31] <= tail_x;
      ring_p[31] <= {tail_p[0], tail_p[31:1]};
    end
    if (insert & last_step) begin
      const_p <= sample_p;
    end
  end

  // sample
  always_ff @(posedge clk) begin
    if (load_coords) begin
      sample_x <= {1'b1, coords};
    end else if (state == REDUCE) begin
      sample_x <= reduced_x;
    end

    if (start) begin
      sample_p <= address;
    end else if (state == REDUCE) begin
      sample_p <= turn ? {reduced_p[0], reduced_p[31:1]} : reduced_p;
    end else if (state == INSERT & turn) begin
      sample_p <= {sample_p[0], sample_p[31:1]};
    end

    if (pivot_here) begin
      new_pivot <= step;
    end
  end

  // lap control
  wire read_out_start = state == IDLE & ~start & apply_pending & rank != '0 & ~map_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      step <= 33'd1;
      step_count <= '0;
      found <= 1'b0;
      discard <= 1'b0;
      apply_pending <= 1'b0;
      apply_done <= 1'b0;
    end else begin
      apply_done <= 1'b0;

      if (lap) begin
        step <= last_step ? 33'd1 : step << 1;
        step_count <= last_step ? 6'd0 : step_count + 6'd1;
      end

      if (apply_start) begin
        apply_pending <= 1'b1;
      end

      case (state)
        IDLE:
          if (start) begin
            state <= REDUCE;
            found <= 1'b0;
            discard <= 1'b0;
          end else if (read_out_start) begin
            state <= READ_OUT;
          end else if (apply_pending) begin
            apply_pending <= 1'b0;
            apply_done <= 1'b1;
          end

        REDUCE: begin
          if (pivot_here) begin
            found <= 1'b1;
          end
          if (last_step) begin
            state <= discard ? IDLE : (found | pivot_here) ? INSERT : CHECK;
          end
        end

        CHECK:
          state <= IDLE;

        INSERT:
          if (last_step) begin
            state <= IDLE;
          end

        READ_OUT:
          if (last_step) begin
            state <= SLOT_LOW;
          end

        SLOT_LOW:
          state <= SLOT_HIGH;

        SLOT_HIGH: begin
          state <= IDLE;
          apply_pending <= 1'b0;
          apply_done <= 1'b1;
        end

        default:
          state <= IDLE;
      endcase

      if (clear & (state == REDUCE | state == CHECK | state == INSERT)) begin
        discard <= 1'b1;
      end
    end
  end

  // basis status, a clear wins over an insert in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      pivot <= '0;
      rank <= '0;
      map_error <= 1'b0;
      started <= 1'b0;
    end else if (clear) begin
      pivot <= '0;
      rank <= '0;
      map_error <= 1'b0;
      started <= 1'b1;
    end else begin
      if (insert) begin
        pivot <= pivot | new_pivot;
        rank <= rank + 6'd1;
      end
      if (state == CHECK & ~discard & sample_p != '0) begin
        map_error <= 1'b1;
      end
    end
  end

  assign missing = started ? ~pivot[31:0] : '0;
  assign const_missing = started & ~pivot[32];

  // U rows, bit 0 of ring position r belongs to column (r + step) mod 32
  logic [31:0] column_bits;
  logic [31:0] column_rotated;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      column_bits[r] = ring_p[r][0];
    end
    column_rotated = column_bits;
    if (step_count[0]) column_rotated = {column_rotated[30:0], column_rotated[31]};
    if (step_count[1]) column_rotated = {column_rotated[29:0], column_rotated[31:30]};
    if (step_count[2]) column_rotated = {column_rotated[27:0], column_rotated[31:28]};
    if (step_count[3]) column_rotated = {column_rotated[23:0], column_rotated[31:24]};
    if (step_count[4]) column_rotated = {column_rotated[15:0], column_rotated[31:16]};
  end

  wire [31:0] u_row = column_rotated & pivot[31:0];

  // slot selector proposal from the rows as they are written
  logic [4:0]  slot_sel [9];
  logic [3:0]  slot_count;
  logic        written_row;
  logic [4:0]  written_index;

  wire slot_full = slot_count == 4'd9;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
    end else if (read_out_start) begin
      slot_count <= '0;
    end else if (write_valid & written_row & write_data != '0 & ~slot_full) begin
      slot_count <= slot_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid & written_row & write_data != '0 & ~slot_full) begin
      slot_sel[slot_count] <= written_index;
    end
  end

  // write register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      written_row <= 1'b0;
    end else begin
      write_valid <= state == READ_OUT | ((state == SLOT_LOW | state == SLOT_HIGH) & slot_full);
      written_row <= state == READ_OUT & ~last_step;
    end
  end

  always_ff @(posedge clk) begin
    written_index <= step_count[4:0];
    case (state)
      READ_OUT: begin
        write_address <= last_step ? U_CONST_ADDRESS : U_ROW_ADDRESS | {5'd0, step_count[4:0]};
        write_data <= last_step ? const_p & {32{pivot[32]}} : u_row;
      end
      SLOT_LOW: begin
        write_address <= SLOT_SEL0_ADDRESS;
        write_data <= {2'd0, slot_sel[5], slot_sel[4], slot_sel[3], slot_sel[2], slot_sel[1], slot_sel[0]};
      end
      SLOT_HIGH: begin
        write_address <= SLOT_SEL1_ADDRESS;
        write_data <= {17'd0, slot_sel[8], slot_sel[7], slot_sel[6]};
      end
      default: ;
    endcase
  end

  // samples and clears come only between laps of their own
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (load_coords | start) |-> state == IDLE & ~apply_pending);
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   clear |-> ~(state == READ_OUT | state == SLOT_LOW | state == SLOT_HIGH | apply_pending));

  assign idle = state == IDLE & ~apply_pending;
  assign eliminating = state == REDUCE | state == CHECK | state == INSERT;
  assign busy = state != IDLE | apply_pending;

endmodule

`default_nettype wire
