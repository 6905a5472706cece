// Engine state bank

module state_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sp_valid,
  output logic         sp_ready,
  input  logic [191:0] sp_pose,
  input  logic         sample_start,
  input  logic         valid_mask,
  input  logic         valid_set,
  input  logic         clear_state,
  input  logic         first_sample,
  input  logic [7:0]   seen,
  input  logic [639:0] count_latched,
  input  logic [255:0] corr,
  input  logic [135:0] weight,
  input  logic         load_req,
  input  logic [2:0]   load_kind,
  input  logic [3:0]   load_index,
  input  logic [5:0]   load_addr,
  output logic         rf_load_en,
  output logic [5:0]   rf_load_addr,
  output logic [24:0]  rf_load_data,
  output logic         dy_saturated,
  input  logic         result_valid,
  input  logic [3:0]   result_target,
  input  logic [3:0]   result_index,
  input  logic [24:0]  result_data,
  input  logic [47:0]  result_wide,
  input  logic         host_wr,
  input  logic [6:0]   host_addr,
  input  logic [31:0]  host_wdata,
  output logic [31:0]  host_data,
  output logic [47:0]  pose_x,
  output logic [47:0]  pose_y,
  output logic [15:0]  ref_valid
);

  localparam logic [2:0] LOAD_WEIGHT = 3'd0;
  localparam logic [2:0] LOAD_DY     = 3'd1;
  localparam logic [2:0] LOAD_ERROR  = 3'd2;
  localparam logic [2:0] LOAD_CX     = 3'd3;
  localparam logic [2:0] LOAD_STATE  = 3'd4;

  localparam logic [3:0] TARGET_POSE  = 4'd2;
  localparam logic [3:0] TARGET_REF   = 4'd3;
  localparam logic [3:0] TARGET_STATE = 4'd4;
  localparam logic [3:0] TARGET_CX    = 4'd5;

  logic [47:0]  pose [6];
  logic [47:0]  refs [16];
  logic [191:0] sp_hold;
  logic [191:0] sp_sample;
  logic [24:0]  state [12];
  logic [24:0]  cx [6];
  logic [15:0]  seen_axis;

  assign pose_x = pose[0];
  assign pose_y = pose[1];

  for (genvar i = 0; i < 16; i++) begin : g_seen
    assign seen_axis[i] = seen[i/2];
  end

  // setpoint port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_ready  <= 1'b0;
      sp_hold   <= 192'd0;
      sp_sample <= 192'd0;
    end else begin
      sp_ready <= 1'b1;
      if (sp_valid && sp_ready) begin
        sp_hold <= sp_pose;
      end
      if (sample_start) begin
        sp_sample <= sp_hold;
      end
    end
  end

  // shared read of pose and references
  logic [4:0]  bank_index;
  logic [47:0] bank_word;
  logic        update_hit;
  logic [4:0]  host_pose;

  assign update_hit = result_valid && (result_target == TARGET_POSE || result_target == TARGET_REF);
  assign host_pose  = 5'd16 + 5'(host_addr[3:1]);

  always_comb begin
    if (update_hit) begin
      bank_index = (result_target == TARGET_POSE) ? 5'd16 + 5'(result_index) : 5'(result_index);
    end else if (load_req && load_kind == LOAD_ERROR) begin
      bank_index = 5'd16 + 5'(load_index);
    end else if (load_req) begin
      bank_index = 5'(load_index);
    end else begin
      bank_index = host_pose;
    end
  end

  always_comb begin
    if (bank_index >= 5'd16) begin
      bank_word = pose[bank_index[2:0]];
    end else begin
      bank_word = refs[bank_index[3:0]];
    end
  end

  // load pipeline, stage 0: select operands
  logic        s0_valid;
  logic        s0_dy;
  logic        s0_active;
  logic        s0_load_ref;
  logic [3:0]  s0_index;
  logic [5:0]  s0_addr;
  logic [48:0] s0_plus;
  logic [48:0] s0_minus;
  logic [48:0] s0_base;
  logic [48:0] s0_sum;
  logic [47:0] s0_measure;
  logic [16:0] head_weight;
  logic [47:0] load_value;

  assign head_weight = weight[17*load_index[3:1] +: 17];

  always_comb begin
    case (load_kind)
      LOAD_WEIGHT: load_value = ref_valid[load_index] ? 48'(head_weight) : 48'd0;
      LOAD_DY:     load_value = {count_latched[40*load_index +: 40], 8'd0};
      LOAD_ERROR:  load_value = {{16{sp_sample[32*load_index + 31]}}, sp_sample[32*load_index +: 32]};
      LOAD_CX:     load_value = {{23{cx[load_index[2:0]][24]}}, cx[load_index[2:0]]};
      LOAD_STATE:  load_value = {{23{state[load_index][24]}}, state[load_index]};
      default:     load_value = 48'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= load_req;
    end
  end

  always_ff @(posedge clk) begin
    s0_dy       <= load_kind == LOAD_DY;
    s0_active   <= ref_valid[load_index] && head_weight != 17'd0;
    s0_load_ref <= load_kind == LOAD_DY && (first_sample || !ref_valid[load_index]);
    s0_index    <= load_index;
    s0_addr     <= load_addr;
    s0_plus     <= {load_value[47], load_value};
    if (load_kind == LOAD_DY) begin
      s0_minus <= {{29{corr[16*load_index + 15]}}, corr[16*load_index +: 16], 4'd0};
      s0_base  <= {1'b0, bank_word - 48'd8};
    end else if (load_kind == LOAD_ERROR) begin
      s0_minus <= 49'd0;
      s0_base  <= {bank_word[47], bank_word};
    end else begin
      s0_minus <= 49'd0;
      s0_base  <= 49'd0;
    end
  end

  // stage 1: measurement and difference
  logic        s1_valid;
  logic        s1_dy;
  logic        s1_active;
  logic [5:0]  s1_addr;

  assign s0_measure = 48'(s0_plus - s0_minus);
  assign s0_sum     = s0_plus - s0_minus - s0_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  logic [48:0] s1_sum;

  always_ff @(posedge clk) begin
    s1_dy     <= s0_dy;
    s1_active <= s0_active;
    s1_addr   <= s0_addr;
    s1_sum    <= s0_sum;
  end

  // stage 2: round, saturate and write
  // The measurement difference wraps at 2^48, the error is exact in 49 bits.
  logic [48:0] s1_scaled;
  logic        s1_overflow;
  logic [24:0] s1_clamped;

  assign s1_scaled   = s1_dy ? {{5{s1_sum[47]}}, s1_sum[47:4]} : s1_sum;
  assign s1_overflow = s1_scaled[48:24] != {25{s1_scaled[24]}};

  always_comb begin
    if (!s1_overflow) begin
      s1_clamped = s1_scaled[24:0];
    end else if (s1_scaled[48]) begin
      s1_clamped = 25'h1000000;
    end else begin
      s1_clamped = 25'h0ffffff;
    end
  end

  assign rf_load_en   = s1_valid;
  assign rf_load_addr = s1_addr;
  assign rf_load_data = (s1_dy && !s1_active) ? 25'd0 : s1_clamped;
  assign dy_saturated = s1_valid && s1_dy && s1_active && s1_overflow;

  // pose: host writes and accepted increments
  logic [47:0] bank_sum;

  assign bank_sum = bank_word + ((result_target == TARGET_POSE) ? {{23{result_data[24]}}, result_data} : result_wide);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        pose[k] <= 48'd0;
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        if (update_hit && result_target == TARGET_POSE && result_index == 4'(k)) begin
          pose[k] <= bank_sum;
        end else if (host_wr && host_addr[6:4] == 3'd1 && host_addr[3:1] == 3'(k)) begin
          if (host_addr[0]) begin
            pose[k][47:32] <= host_wdata[15:0];
          end else begin
            pose[k][31:0] <= host_wdata;
          end
        end
      end
    end
  end

  // references: loaded at the measurement, moved after an accepted sample
  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (s0_valid && s0_load_ref && s0_index == 4'(k)) begin
        refs[k] <= s0_measure;
      end else if (update_hit && result_target == TARGET_REF && result_index == 4'(k) && ref_valid[k]) begin
        refs[k] <= bank_sum;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 16'd0;
    end else if (valid_set) begin
      ref_valid <= seen_axis;
    end else if (valid_mask) begin
      ref_valid <= ref_valid & seen_axis;
    end
  end

  // controller state and its product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 12; k++) begin
        state[k] <= 25'd0;
      end
    end else begin
      for (int k = 0; k < 12; k++) begin
        if (clear_state) begin
          state[k] <= 25'd0;
        end else if (result_valid && result_target == TARGET_STATE && result_index == 4'(k)) begin
          state[k] <= result_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (clear_state) begin
        cx[k] <= 25'd0;
      end else if (result_valid && result_target == TARGET_CX && result_index == 4'(k)) begin
        cx[k] <= result_data;
      end
    end
  end

  // host view
  logic [2:0] host_item;

  assign host_item = host_addr[3:1];

  always_comb begin
    host_data = 32'd0;
    for (int k = 0; k < 6; k++) begin
      if (host_addr[6:4] == 3'd1 && host_item == 3'(k)) begin
        host_data = host_addr[0] ? {{16{pose[k][47]}}, pose[k][47:32]} : pose[k][31:0];
      end
      if (host_addr[6:4] == 3'd2 && host_addr[3:0] == 4'(k)) begin
        host_data = sp_sample[32*k +: 32];
      end
    end
    for (int k = 0; k < 12; k++) begin
      if (host_addr[6:4] == 3'd4 && host_addr[3:0] == 4'(k)) begin
        host_data = {{7{state[k][24]}}, state[k]};
      end
    end
  end

endmodule
