`default_nettype none

// Nibble and lane learning of the probe, and the nibble, lane and burst-order words of APPLY.
// A nibble round checks every data nibble of the sampled burst for one pin that stays set and
// records it for the armed bit. A lane round keeps each chunk's low marker digits by input lane,
// four chunks deep per subchannel, and a walk over the 32 lane words afterwards inverts them,
// one word per cycle. The same walk checks the digits for duplicates and later gives APPLY its words.

module dlt_probe_layout (
  input  wire          clk,
  input  wire          reset,

  input  wire          nibble_arm,
  input  wire          lane_arm,
  input  wire [1:0]    nibble_bit,

  input  wire          hit_a,
  input  wire [1:0]    index_a,
  input  wire [159:0]  raw_a,
  input  wire [127:0]  data_a,
  input  wire          hit_b,
  input  wire [1:0]    index_b,
  input  wire [159:0]  raw_b,
  input  wire [127:0]  data_b,

  output logic         sampled_a,
  output logic         sampled_b,
  output logic         round_complete,
  output logic [3:0]   nibble_done,
  output logic         nibble_error,
  output logic         lane_done,
  output logic         lane_error,
  output logic         checking,

  input  wire          apply_start,
  output logic         apply_done,
  output logic         write_valid,
  output logic [9:0]   write_address,
  output logic [31:0]  write_data,
  output logic         busy
);

  localparam logic [9:0] BURST_ORDER_ADDRESS = 10'h003;
  localparam logic [9:0] LANE_ADDRESS = 10'h040;
  localparam logic [9:0] NIBBLE_ADDRESS = 10'h080;

  logic          round_lane;
  logic [1:0]    round_bit;
  logic [1:0]    sampled;

  logic [1:0]    nibble_pin [2][8][4];
  logic [3:0]    nibble_reference [2][8];
  logic [1:0]    nibble_fail;

  logic [63:0]   lane_store [2][4];
  logic [1:0]    lane_pair [2][4];
  logic [1:0]    lane_fail;

  logic          walk_active;
  logic          walk_check;
  logic [4:0]    walk_index;
  logic          walk_missing;

  wire [1:0]     hit = {hit_b, hit_a};
  logic [1:0]    chunk_index [2];
  logic [159:0]  raw [2];
  logic [127:0]  data [2];

  assign chunk_index[0] = index_a;
  assign chunk_index[1] = index_b;
  assign raw[0] = raw_a;
  assign raw[1] = raw_b;
  assign data[0] = data_a;
  assign data[1] = data_b;

  // nibble check per subchannel, against beat 0 of the burst
  logic [1:0]    nibble_bad;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      nibble_bad[s] = 1'b0;
      for (int n = 0; n < 8; n++) begin
        logic [3:0] expected;
        logic [3:0] beat_zero;
        beat_zero = raw[s][4*n +: 4];
        expected = chunk_index[s] == 2'd0 ? beat_zero : nibble_reference[s][n];
        for (int b = 0; b < 4; b++) begin
          if (raw[s][40*b + 4*n +: 4] != expected) begin
            nibble_bad[s] = 1'b1;
          end
        end
        if (chunk_index[s] == 2'd0 && !(beat_zero == 4'b0001 || beat_zero == 4'b0010
                                      || beat_zero == 4'b0100 || beat_zero == 4'b1000)) begin
          nibble_bad[s] = 1'b1;
        end
      end
    end
  end

  // lane marker check per subchannel
  logic [1:0]    lane_bad;
  logic [63:0]   lane_digits [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      lane_bad[s] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        lane_digits[s][4*i +: 4] = data[s][8*i +: 4];
        if (data[s][8*i+6 +: 2] != 2'd0 || data[s][8*i+4 +: 2] != data[s][5:4]) begin
          lane_bad[s] = 1'b1;
        end
      end
    end
  end

  // round state
  wire [1:0] burst_end;
  assign burst_end[0] = hit[0] & chunk_index[0] == 2'd3;
  assign burst_end[1] = hit[1] & chunk_index[1] == 2'd3;
  wire [1:0] sampled_next = sampled | burst_end;
  assign round_complete = (|burst_end) & (&sampled_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      sampled <= '0;
      round_lane <= 1'b0;
      round_bit <= '0;
    end else if (nibble_arm | lane_arm) begin
      sampled <= '0;
      round_lane <= lane_arm;
      round_bit <= nibble_bit;
    end else begin
      sampled <= sampled_next;
    end
  end

  assign sampled_a = sampled[0];
  assign sampled_b = sampled[1];

  // nibble round
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (hit[s] & ~round_lane) begin
        if (chunk_index[s] == 2'd0) begin
          for (int n = 0; n < 8; n++) begin
            nibble_reference[s][n] <= raw[s][4*n +: 4];
          end
          nibble_fail[s] <= nibble_bad[s];
        end else begin
          nibble_fail[s] <= nibble_fail[s] | nibble_bad[s];
        end
        if (burst_end[s] & ~nibble_fail[s] & ~nibble_bad[s]) begin
          for (int n = 0; n < 8; n++) begin
            nibble_pin[s][n][round_bit] <= {nibble_reference[s][n][3] | nibble_reference[s][n][2],
                                            nibble_reference[s][n][3] | nibble_reference[s][n][1]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nibble_done <= '0;
      nibble_error <= 1'b0;
    end else if (nibble_arm) begin
      nibble_done[nibble_bit] <= 1'b0;
      if (nibble_bit == 2'd0) begin
        nibble_error <= 1'b0;
      end
    end else if (~round_lane) begin
      for (int s = 0; s < 2; s++) begin
        if (burst_end[s] & (nibble_fail[s] | nibble_bad[s])) begin
          nibble_error <= 1'b1;
        end
      end
      if (round_complete) begin
        nibble_done[round_bit] <= 1'b1;
      end
    end
  end

  // lane round
  wire [1:0] rotate;
  assign rotate[0] = walk_active & walk_index[2:0] == 3'd3;
  assign rotate[1] = walk_active & walk_index[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rotate[s] | (hit[s] & round_lane)) begin
        lane_store[s][0] <= lane_store[s][1];
        lane_store[s][1] <= lane_store[s][2];
        lane_store[s][2] <= lane_store[s][3];
        lane_store[s][3] <= rotate[s] ? lane_store[s][0] : lane_digits[s];
      end
      if (hit[s] & round_lane) begin
        lane_pair[s][chunk_index[s]] <= data[s][5:4];
        lane_fail[s] <= chunk_index[s] == 2'd0 ? lane_bad[s] : lane_fail[s] | lane_bad[s];
      end
    end
  end

  // lane word search
  wire [63:0] walk_group = walk_index[2] ? lane_store[1][0] : lane_store[0][0];
  logic [31:0] lane_word;
  logic        lane_word_complete;

  always_comb begin
    lane_word = '0;
    lane_word_complete = 1'b1;
    for (int r = 0; r < 4; r++) begin
      logic [3:0] position;
      logic       found;
      position = '0;
      found = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (walk_group[4*i +: 4] == {walk_index[1:0], 2'(r)}) begin
          position = position | 4'(i);
          found = 1'b1;
        end
      end
      lane_word[8*r +: 5] = {walk_index[2], position};
      lane_word_complete = lane_word_complete & found;
    end
  end

  // burst order agreement
  wire [7:0] order_a = {lane_pair[0][3], lane_pair[0][2], lane_pair[0][1], lane_pair[0][0]};
  wire [7:0] order_b = {lane_pair[1][3], lane_pair[1][2], lane_pair[1][1], lane_pair[1][0]};
  logic [3:0] order_seen;

  always_comb begin
    order_seen = '0;
    for (int k = 0; k < 4; k++) begin
      order_seen[lane_pair[0][k]] = 1'b1;
    end
  end

  wire order_bad = order_a != order_b | order_seen != 4'hF;

  // lane walk and apply sequence
  typedef enum logic [2:0] {
    APPLY_IDLE,
    APPLY_NIBBLE,
    APPLY_LANE,
    APPLY_ORDER,
    APPLY_FINISH
  } apply_state_t;

  apply_state_t apply_state;
  logic [1:0]   nibble_word_index;
  logic         lane_apply;

  wire nibble_ready = nibble_done == 4'hF & ~nibble_error;
  wire lane_ready = lane_done & ~lane_error;
  wire check_start = round_complete & round_lane & ~lane_arm;
  wire apply_walk_start = (apply_state == APPLY_IDLE & apply_start & ~nibble_ready & lane_ready)
                        | (apply_state == APPLY_NIBBLE & nibble_word_index == 2'd3 & lane_apply);

  // The walk runs once after a lane round to check the digits, and again on APPLY to write the words.
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_check <= 1'b0;
      walk_index <= '0;
      walk_missing <= 1'b0;
      lane_done <= 1'b0;
      lane_error <= 1'b0;
    end else if (lane_arm) begin
      walk_active <= 1'b0;
      walk_check <= 1'b0;
      walk_index <= '0;
      lane_done <= 1'b0;
      lane_error <= 1'b0;
    end else if (check_start | apply_walk_start) begin
      walk_active <= 1'b1;
      walk_check <= check_start;
      walk_index <= '0;
      walk_missing <= 1'b0;
    end else if (walk_active) begin
      walk_index <= walk_index + 5'd1;
      if (walk_check) begin
        walk_missing <= walk_missing | ~lane_word_complete;
      end
      if (walk_index == 5'd31) begin
        walk_active <= 1'b0;
        walk_check <= 1'b0;
        if (walk_check) begin
          lane_done <= 1'b1;
          lane_error <= walk_missing | ~lane_word_complete | (|lane_fail) | order_bad;
        end
      end
    end
  end

  assign checking = walk_active & walk_check;

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_state <= APPLY_IDLE;
      nibble_word_index <= '0;
      lane_apply <= 1'b0;
    end else begin
      case (apply_state)
        APPLY_IDLE:
          if (apply_start) begin
            nibble_word_index <= '0;
            lane_apply <= lane_ready;
            if (nibble_ready) begin
              apply_state <= APPLY_NIBBLE;
            end else if (lane_ready) begin
              apply_state <= APPLY_LANE;
            end else begin
              apply_state <= APPLY_FINISH;
            end
          end

        APPLY_NIBBLE: begin
          nibble_word_index <= nibble_word_index + 2'd1;
          if (nibble_word_index == 2'd3) begin
            apply_state <= lane_apply ? APPLY_LANE : APPLY_FINISH;
          end
        end

        APPLY_LANE:
          if (walk_index == 5'd31) begin
            apply_state <= APPLY_ORDER;
          end

        APPLY_ORDER:
          apply_state <= APPLY_FINISH;

        default:
          apply_state <= APPLY_IDLE;
      endcase
    end
  end

  assign apply_done = apply_state == APPLY_FINISH;

  // nibble words, byte r of word q holds nibble 4q+r
  logic [31:0] nibble_word;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        nibble_word[8*r + 2*j +: 2] = nibble_pin[nibble_word_index[1]][4*nibble_word_index[0] + r][j];
      end
    end
  end

  // write register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= apply_state == APPLY_NIBBLE | apply_state == APPLY_LANE | apply_state == APPLY_ORDER;
    end
  end

  always_ff @(posedge clk) begin
    case (apply_state)
      APPLY_NIBBLE: begin
        write_address <= NIBBLE_ADDRESS | {7'd0, nibble_word_index[1], 1'b0, nibble_word_index[0]};
        write_data <= nibble_word;
      end
      APPLY_LANE: begin
        write_address <= LANE_ADDRESS | {5'd0, walk_index};
        write_data <= lane_word;
      end
      APPLY_ORDER: begin
        write_address <= BURST_ORDER_ADDRESS;
        write_data <= {24'd0, order_a};
      end
      default: ;
    endcase
  end

  assign busy = walk_active | apply_state != APPLY_IDLE;

endmodule

`default_nettype wire
