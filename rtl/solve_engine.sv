// Solve engine

module solve_engine #(parameter int LANES = 4) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          srst_n,
  input  logic          scan_en,
  input  logic          strobe_edge,
  input  logic          strobe_rise,
  input  logic [639:0]  count_latched,
  input  logic [7:0]    seen_latched,
  output logic          latch_hold,
  output logic          handover_start,
  input  logic          handover_done,
  input  logic [135:0]  weight,
  output logic [47:0]   pose_x,
  output logic [47:0]   pose_y,
  output logic          interp_start,
  input  logic          interp_done,
  input  logic [255:0]  corr,
  output logic          coef_rd_en,
  output logic [8:0]    coef_rd_addr,
  // Only the 18-bit fields of the coefficient words reach the engine.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   coef_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          sp_valid,
  output logic          sp_ready,
  input  logic [191:0]  sp_pose,
  output logic          force_valid,
  output logic [143:0]  force_cmd,
  input  logic          cfg_enable,
  input  logic [24:0]   cfg_pivot_min,
  input  logic [3:0]    cfg_drop_limit,
  output logic          busy,
  output logic          event_accept,
  output logic          event_drop_dy,
  output logic          event_drop_pivot,
  output logic          event_strobe_busy,
  output logic          event_fault,
  output logic [15:0]   latency_last,
  output logic [7:0]    seen_last,
  output logic [15:0]   ref_valid,
  input  logic          host_rd,
  input  logic          host_wr,
  input  logic [6:0]    host_addr,
  input  logic [31:0]   host_wdata,
  output logic [31:0]   host_rdata
);

  localparam int ACCS = (27 + 2 * LANES - 1) / LANES;
  localparam int RF_WORDS = 46;

  localparam logic [3:0] TARGET_RSQRT = 4'd1;
  localparam logic [3:0] TARGET_POSE  = 4'd2;
  localparam logic [3:0] TARGET_FORCE = 4'd6;

  // sequencer to lanes
  logic [LANES-1:0]    op_valid;
  logic [RF_WORDS*LANES-1:0] op_a_word;
  logic [6*LANES-1:0]  op_b_addr;
  logic [3*LANES-1:0]  op_b_select;
  logic [3*LANES-1:0]  op_product_shift;
  logic [LANES-1:0]    op_negate;
  logic [LANES-1:0]    op_clear;
  logic [4*LANES-1:0]  op_acc;
  logic [LANES-1:0]    op_writeback;
  logic [3*LANES-1:0]  op_round_shift;
  logic [6*LANES-1:0]  op_dest;
  logic [LANES-1:0]    op_dest_rf;
  logic [4*LANES-1:0]  op_target;
  logic [4*LANES-1:0]  op_target_index;
  logic [18*LANES-1:0] op_b_const;
  logic [LANES-1:0]    op_check;

  // lanes to register file and state
  logic [LANES-1:0]    rf_we;
  logic [6*LANES-1:0]  rf_waddr;
  logic [25*LANES-1:0] rf_wdata;
  logic [4*LANES-1:0]  rf_target;
  logic [25*LANES-1:0] read_a;
  logic [25*LANES-1:0] read_b;
  logic [LANES-1:0]    lane_valid;
  logic [4*LANES-1:0]  lane_target;
  logic [4*LANES-1:0]  lane_index;
  logic [25*LANES-1:0] lane_data;
  logic [41*LANES-1:0] lane_wide;
  logic [LANES-1:0]    lane_saturated;
  logic [LANES-1:0]    lane_ahead_valid;
  logic [4*LANES-1:0]  lane_ahead_target;
  logic [4*LANES-1:0]  lane_ahead_index;

  // state bank and sequencer handshakes
  logic        sample_accept;
  logic        sample_start;
  logic        first_sample;
  logic        valid_mask;
  logic        valid_set;
  logic        clear_state;
  logic        load_req;
  logic [2:0]  load_kind;
  logic        load_req_next;
  logic [2:0]  load_kind_next;
  logic [3:0]  load_index_next;
  logic [3:0]  measure_index_next;
  logic [5:0]  load_addr;
  logic        bank_load_en;
  logic [RF_WORDS-1:0] bank_load_word;
  logic [24:0] bank_load_data;
  logic        dy_saturated;
  logic        force_resend;
  logic        force_zero;
  logic        force_block;
  logic        held_zero;
  logic [31:0] bank_host_data;

  // merged lane result, at most one lane carries a target in a cycle
  logic        merged_valid;
  logic [3:0]  merged_target;
  logic [3:0]  merged_index;
  logic [24:0] merged_data;
  logic [40:0] merged_wide;

  always_comb begin
    merged_valid  = 1'b0;
    merged_target = 4'd0;
    merged_index  = 4'd0;
    merged_data   = 25'd0;
    merged_wide   = 41'd0;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (lane_valid[n] && lane_target[4*n +: 4] != 4'd0) begin
        merged_valid  = 1'b1;
        merged_target = lane_target[4*n +: 4];
        merged_index  = lane_index[4*n +: 4];
        merged_data   = lane_data[25*n +: 25];
        merged_wide   = lane_wide[41*n +: 41];
      end
    end
  end

  // the same merge one cycle ahead, for the state bank's read select
  logic        ahead_valid;
  logic [3:0]  ahead_target;
  logic [3:0]  ahead_index;

  always_comb begin
    ahead_valid  = 1'b0;
    ahead_target = 4'd0;
    ahead_index  = 4'd0;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (lane_ahead_valid[n] && lane_ahead_target[4*n +: 4] != 4'd0) begin
        ahead_valid  = 1'b1;
        ahead_target = lane_ahead_target[4*n +: 4];
        ahead_index  = lane_ahead_index[4*n +: 4];
      end
    end
  end

  logic        result_valid;
  logic [3:0]  result_target;
  logic [3:0]  result_index;
  logic [24:0] result_data;
  logic [47:0] result_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_target  <= merged_target;
    result_index   <= merged_index;
    result_data    <= merged_data;
    result_addend  <= (merged_target == TARGET_POSE) ? {{23{merged_data[24]}}, merged_data}
                                                     : {{7{merged_wide[40]}}, merged_wide};
  end

  // pivot into the reciprocal square root
  logic        pivot_start;
  logic [24:0] pivot_value;
  logic [5:0]  pivot_tag;
  logic        root_done;
  logic [24:0] root_value;
  logic [5:0]  root_tag;

  always_comb begin
    pivot_start = 1'b0;
    pivot_value = 25'd0;
    pivot_tag   = 6'd0;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (rf_we[n] && rf_target[4*n +: 4] == TARGET_RSQRT) begin
        pivot_start = 1'b1;
        pivot_value = rf_wdata[25*n +: 25];
        pivot_tag   = rf_waddr[6*n +: 6];
      end
    end
  end

  // Decode the root's word while the root is formed, since the tag is
  // held from the start of the unit's evaluation
  logic [RF_WORDS-1:0] root_word;

  always_ff @(posedge clk) begin
    root_word <= (root_tag < 6'(RF_WORDS)) ? {{(RF_WORDS-1){1'b0}}, 1'b1} << root_tag : '0;
  end

  solve_seq #(
    .LANES (LANES),
    .ACCS  (ACCS),
    .WORDS (RF_WORDS)
  ) u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .srst_n            (srst_n),
    .scan_en           (scan_en),
    .strobe_edge       (strobe_edge),
    .strobe_rise       (strobe_rise),
    .seen_latched      (seen_latched),
    .latch_hold        (latch_hold),
    .cfg_enable        (cfg_enable),
    .cfg_pivot_min     (cfg_pivot_min),
    .cfg_drop_limit    (cfg_drop_limit),
    .busy              (busy),
    .sample_accept     (sample_accept),
    .sample_start      (sample_start),
    .first_sample      (first_sample),
    .seen_last         (seen_last),
    .event_accept      (event_accept),
    .event_drop_dy     (event_drop_dy),
    .event_drop_pivot  (event_drop_pivot),
    .event_strobe_busy (event_strobe_busy),
    .event_fault       (event_fault),
    .handover_start    (handover_start),
    .handover_done     (handover_done),
    .interp_start      (interp_start),
    .interp_done       (interp_done),
    .coef_rd_en        (coef_rd_en),
    .coef_rd_addr      (coef_rd_addr),
    .coef_rdata        (coef_rdata[17:0]),
    .valid_mask        (valid_mask),
    .valid_set         (valid_set),
    .clear_state       (clear_state),
    .load_req          (load_req),
    .load_kind         (load_kind),
    .load_req_next     (load_req_next),
    .load_kind_next    (load_kind_next),
    .load_index_next   (load_index_next),
    .measure_index_next (measure_index_next),
    .load_addr         (load_addr),
    .dy_saturated      (dy_saturated),
    .result_valid      (result_valid),
    .result_target     (result_target),
    .result_data       (result_data),
    .write_saturated   (|lane_saturated),
    .force_resend      (force_resend),
    .force_zero        (force_zero),
    .force_block       (force_block),
    .op_valid          (op_valid),
    .op_a_word         (op_a_word),
    .op_b_addr         (op_b_addr),
    .op_b_select       (op_b_select),
    .op_product_shift  (op_product_shift),
    .op_negate         (op_negate),
    .op_clear          (op_clear),
    .op_acc            (op_acc),
    .op_writeback      (op_writeback),
    .op_round_shift    (op_round_shift),
    .op_dest           (op_dest),
    .op_dest_rf        (op_dest_rf),
    .op_target         (op_target),
    .op_target_index   (op_target_index),
    .op_check          (op_check),
    .op_b_const        (op_b_const)
  );

  operand_rf #(
    .LANES (LANES),
    .WORDS (RF_WORDS)
  ) u_rf (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_en    (rf_we),
    .write_addr  (rf_waddr),
    .write_data  (rf_wdata),
    .load_en     (root_done || bank_load_en),
    .load_word   (root_done ? root_word : bank_load_word),
    .load_data   (root_done ? root_value : bank_load_data),
    .read_word_a (op_a_word),
    .read_addr_b (op_b_addr),
    .read_data_a (read_a),
    .read_data_b (read_b)
  );

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    mac_lane #(
      .ACCS (ACCS)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .op_valid         (op_valid[n]),
      .op_b_select      (op_b_select[3*n +: 3]),
      .op_product_shift (op_product_shift[3*n +: 3]),
      .op_negate        (op_negate[n]),
      .op_clear         (op_clear[n]),
      .op_acc           (op_acc[4*n +: 4]),
      .op_writeback     (op_writeback[n]),
      .op_round_shift   (op_round_shift[3*n +: 3]),
      .op_dest          (op_dest[6*n +: 6]),
      .op_dest_rf       (op_dest_rf[n]),
      .op_target        (op_target[4*n +: 4]),
      .op_target_index  (op_target_index[4*n +: 4]),
      .op_check         (op_check[n]),
      .a_data           (read_a[25*n +: 25]),
      .b_data           (read_b[25*n +: 25]),
      .b_const          (op_b_const[18*n +: 18]),
      .rf_we            (rf_we[n]),
      .rf_waddr         (rf_waddr[6*n +: 6]),
      .rf_wdata         (rf_wdata[25*n +: 25]),
      .rf_target        (rf_target[4*n +: 4]),
      .result_valid     (lane_valid[n]),
      .result_target    (lane_target[4*n +: 4]),
      .result_index     (lane_index[4*n +: 4]),
      .result_data      (lane_data[25*n +: 25]),
      .result_wide      (lane_wide[41*n +: 41]),
      .write_saturated  (lane_saturated[n]),
      .ahead_valid      (lane_ahead_valid[n]),
      .ahead_target     (lane_ahead_target[4*n +: 4]),
      .ahead_index      (lane_ahead_index[4*n +: 4])
    );
  end

  rsqrt_unit u_rsqrt (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (pivot_start),
    .value   (pivot_value),
    .tag_in  (pivot_tag),
    .done    (root_done),
    .result  (root_value),
    .tag_out (root_tag)
  );

  state_bank #(
    .WORDS (RF_WORDS)
  ) u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sp_valid      (sp_valid),
    .sp_ready      (sp_ready),
    .sp_pose       (sp_pose),
    .sample_accept (sample_accept),
    .valid_mask    (valid_mask),
    .valid_set     (valid_set),
    .clear_state   (clear_state),
    .first_sample  (first_sample),
    .seen          (seen_last),
    .count_latched (count_latched),
    .corr          (corr),
    .weight        (weight),
    .load_req      (load_req),
    .load_kind     (load_kind),
    .load_addr     (load_addr),
    .load_req_next   (load_req_next),
    .load_kind_next  (load_kind_next),
    .load_index_next (load_index_next),
    .measure_index_next (measure_index_next),
    .rf_load_en    (bank_load_en),
    .rf_load_word  (bank_load_word),
    .rf_load_data  (bank_load_data),
    .dy_saturated  (dy_saturated),
    .ahead_valid   (ahead_valid),
    .ahead_target  (ahead_target),
    .ahead_index   (ahead_index),
    .result_valid  (result_valid),
    .result_target (result_target),
    .result_index  (result_index),
    .result_data   (result_data),
    .result_addend (result_addend),
    .host_wr       (host_wr),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_data     (bank_host_data),
    .pose_x        (pose_x),
    .pose_y        (pose_y),
    .ref_valid     (ref_valid)
  );

  force_out u_force (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_start (sample_start),
    .result_valid (result_valid && result_target == TARGET_FORCE && !force_block),
    .result_axis  (result_index[2:0]),
    .result_data  (result_data),
    .resend       (force_resend),
    .send_zero    (force_zero),
    .clear        (clear_state),
    .force_valid  (force_valid),
    .force_cmd    (force_cmd),
    .held_zero    (held_zero),
    .latency_last (latency_last)
  );

  // host reads, one cycle after the request
  // The address is registered first, because it is stable from the cycle
  // before the read.
  logic [2:0]  host_axis;
  logic        host_force_read;
  logic [23:0] host_force;

  always_ff @(posedge clk) begin
    host_axis       <= host_addr[2:0];
    host_force_read <= host_addr[6:4] == 3'd3;
  end

  // FORCE_m reads the held command, which is 0 after a first sample.
  assign host_force = held_zero ? 24'd0 : force_cmd[24*host_axis +: 24];

  always_ff @(posedge clk) begin
    if (host_rd) begin
      if (host_force_read) begin
        host_rdata <= {{8{host_force[23]}}, host_force};
      end else begin
        host_rdata <= bank_host_data;
      end
    end
  end

endmodule
