// MAC lane

module mac_lane #(
  parameter int ACCS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic [2:0]  op_b_select,
  input  logic [2:0]  op_product_shift,
  input  logic        op_negate,
  input  logic        op_clear,
  input  logic [3:0]  op_acc,
  input  logic        op_writeback,
  input  logic [2:0]  op_round_shift,
  input  logic [5:0]  op_dest,
  input  logic        op_dest_rf,
  input  logic [3:0]  op_target,
  input  logic [3:0]  op_target_index,
  input  logic [24:0] a_data,
  input  logic [24:0] b_data,
  input  logic [17:0] b_const,
  output logic        rf_we,
  output logic [5:0]  rf_waddr,
  output logic [24:0] rf_wdata,
  output logic [3:0]  rf_target,
  output logic        result_valid,
  output logic [3:0]  result_target,
  output logic [3:0]  result_index,
  output logic [24:0] result_data,
  output logic [47:0] result_wide
);

  localparam logic [2:0] B_CONST = 3'd0;
  localparam logic [2:0] B_HIGH  = 3'd1;
  localparam logic [2:0] B_LOW   = 3'd2;
  localparam logic [2:0] B_WORD  = 3'd3;

  // control pipeline, one slot per stage
  logic       valid_s [1:5];
  logic       wb_s    [1:5];
  logic [2:0] pshift_s[1:3];
  logic       neg_s   [1:2];
  logic       clear_s [1:3];
  logic [3:0] acc_s   [1:3];
  logic [2:0] rshift_s[1:4];
  logic [5:0] dest_s  [1:5];
  logic       rf_s    [1:5];
  logic [3:0] tgt_s   [1:5];
  logic [3:0] tidx_s  [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 5; k++) begin
        valid_s[k] <= 1'b0;
        wb_s[k]    <= 1'b0;
      end
    end else begin
      valid_s[1] <= op_valid;
      wb_s[1]    <= op_valid & op_writeback;
      for (int k = 2; k <= 5; k++) begin
        valid_s[k] <= valid_s[k-1];
        wb_s[k]    <= wb_s[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pshift_s[1] <= op_product_shift;
    neg_s[1]    <= op_negate;
    clear_s[1]  <= op_clear;
    acc_s[1]    <= op_acc;
    rshift_s[1] <= op_round_shift;
    dest_s[1]   <= op_dest;
    rf_s[1]     <= op_dest_rf;
    tgt_s[1]    <= op_target;
    tidx_s[1]   <= op_target_index;
    neg_s[2]    <= neg_s[1];
    for (int k = 2; k <= 3; k++) begin
      pshift_s[k] <= pshift_s[k-1];
      clear_s[k]  <= clear_s[k-1];
      acc_s[k]    <= acc_s[k-1];
    end
    for (int k = 2; k <= 4; k++) begin
      rshift_s[k] <= rshift_s[k-1];
    end
    for (int k = 2; k <= 5; k++) begin
      dest_s[k]   <= dest_s[k-1];
      rf_s[k]     <= rf_s[k-1];
      tgt_s[k]    <= tgt_s[k-1];
      tidx_s[k]   <= tidx_s[k-1];
    end
  end

  // select and register the operands
  logic signed [24:0] a_reg;
  logic signed [17:0] b_reg;
  logic signed [17:0] b_next;

  always_comb begin
    case (op_b_select)
      B_CONST: b_next = b_const;
      B_HIGH:  b_next = b_data[24:7];
      B_LOW:   b_next = {11'd0, b_data[6:0]};
      B_WORD:  b_next = b_data[17:0];
      default: b_next = 18'sd1;
    endcase
  end

  always_ff @(posedge clk) begin
    a_reg <= a_data;
    b_reg <= b_next;
  end

  // multiply, first stage: two partial products
  logic signed [34:0] part_low;
  logic signed [33:0] part_high;

  always_ff @(posedge clk) begin
    part_low  <= a_reg * $signed({1'b0, b_reg[8:0]});
    part_high <= a_reg * $signed(b_reg[17:9]);
  end

  // multiply, second stage: sum, negated when subtracting
  logic [42:0] term_low;
  logic [42:0] term_high;
  logic [42:0] product;

  assign term_low  = 43'(part_low) ^ {43{neg_s[2]}};
  assign term_high = {part_high[33:0], 9'd0} ^ {43{neg_s[2]}};

  always_ff @(posedge clk) begin
    product <= term_low + term_high + {41'd0, neg_s[2], 1'b0};
  end

  // accumulate
  logic [47:0] addend;
  logic [47:0] acc_base;
  logic [47:0] acc_sum;
  logic [47:0] acc_last;
  logic [47:0] acc_bank [ACCS];
  logic [ACCS-1:0] acc_clk;

  always_comb begin
    case (pshift_s[3])
      3'd1:    addend = {{5{product[42]}}, product} << 7;
      3'd2:    addend = {{5{product[42]}}, product} << 8;
      3'd3:    addend = {{5{product[42]}}, product} << 20;
      3'd4:    addend = {{5{product[42]}}, product} << 22;
      default: addend = {{5{product[42]}}, product};
    endcase
  end

  always_comb begin
    acc_base = 48'd0;
    for (int k = 0; k < ACCS; k++) begin
      if (acc_s[3] == 4'(k)) begin
        acc_base = acc_bank[k];
      end
    end
    if (clear_s[3]) begin
      acc_base = 48'd0;
    end
  end

  assign acc_sum = acc_base + addend;

  // gate each accumulator on its own write
  for (genvar k = 0; k < ACCS; k++) begin : g_acc
    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_s[3] && acc_s[3] == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (acc_clk[k])
    );

    logic [47:0] stored;

    always_ff @(posedge acc_clk[k]) begin
      stored <= acc_sum;
    end

    assign acc_bank[k] = stored;
  end

  always_ff @(posedge clk) begin
    acc_last <= acc_sum;
  end

  // round, first stage: drop all but one fraction bit
  logic [40:0] half_shifted;

  always_ff @(posedge clk) begin
    case (rshift_s[4])
      3'd0:    half_shifted <= 41'($signed(acc_last) >>> 7);
      3'd1:    half_shifted <= 41'($signed(acc_last) >>> 9);
      3'd2:    half_shifted <= 41'($signed(acc_last) >>> 11);
      3'd3:    half_shifted <= 41'($signed(acc_last) >>> 15);
      3'd4:    half_shifted <= 41'($signed(acc_last) >>> 17);
      3'd5:    half_shifted <= 41'($signed(acc_last) >>> 19);
      default: half_shifted <= 41'($signed(acc_last) >>> 21);
    endcase
  end

  // round, second stage: add the half and saturate
  logic [40:0] rounded;
  logic [24:0] saturated;

  assign rounded = 41'(($signed({half_shifted[40], half_shifted}) + 42'sd1) >>> 1);

  always_comb begin
    if (rounded[40:24] == {17{rounded[24]}}) begin
      saturated = rounded[24:0];
    end else if (rounded[40]) begin
      saturated = 25'h1000000;
    end else begin
      saturated = 25'h0ffffff;
    end
  end

  // write back
  logic wb_done;

  assign wb_done  = valid_s[5] && wb_s[5];
  assign rf_we    = wb_done && rf_s[5];
  assign rf_waddr = dest_s[5];
  assign rf_wdata = saturated;
  assign rf_target = tgt_s[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= wb_done;
    end
  end

  always_ff @(posedge clk) begin
    result_target <= tgt_s[5];
    result_index  <= tidx_s[5];
    result_data   <= saturated;
    result_wide   <= {{7{rounded[40]}}, rounded};
  end

endmodule
