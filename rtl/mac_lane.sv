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
  input  logic        op_check,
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
  output logic [40:0] result_wide,
  output logic        write_saturated,
  output logic        ahead_valid,
  output logic [3:0]  ahead_target,
  output logic [3:0]  ahead_index
);

  localparam logic [2:0] B_CONST = 3'd0;
  localparam logic [2:0] B_HIGH  = 3'd1;
  localparam logic [2:0] B_LOW   = 3'd2;
  localparam logic [2:0] B_WORD  = 3'd3;

  // control pipeline, one slot per stage
  logic       valid_s [1:5];
  logic       wb_s    [1:5];
  logic       pshift_s[1:2];
  logic       negate_reg;
  logic       clear_s [1:3];
  logic [3:0] acc_s   [1:3];
  logic [2:0] rshift_s[1:3];
  logic [5:0] dest_s  [1:5];
  logic       rf_s    [1:5];
  logic [3:0] tgt_s   [1:5];
  logic [3:0] tidx_s  [1:5];
  logic       check_s [1:5];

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
    pshift_s[1] <= op_product_shift == 3'd1 || op_product_shift == 3'd3 || op_product_shift == 3'd4;
    negate_reg  <= op_negate;
    clear_s[1]  <= op_clear;
    acc_s[1]    <= op_acc;
    rshift_s[1] <= op_round_shift;
    dest_s[1]   <= op_dest;
    rf_s[1]     <= op_dest_rf;
    tgt_s[1]    <= op_target;
    tidx_s[1]   <= op_target_index;
    check_s[1]  <= op_check;
    pshift_s[2] <= pshift_s[1];
    for (int k = 2; k <= 3; k++) begin
      clear_s[k]  <= clear_s[k-1];
      acc_s[k]    <= acc_s[k-1];
    end
    for (int k = 2; k <= 3; k++) begin
      rshift_s[k] <= rshift_s[k-1];
    end
    for (int k = 2; k <= 5; k++) begin
      dest_s[k]   <= dest_s[k-1];
      rf_s[k]     <= rf_s[k-1];
      tgt_s[k]    <= tgt_s[k-1];
      tidx_s[k]   <= tidx_s[k-1];
      check_s[k]  <= check_s[k-1];
    end
  end

  // select and register the operands
  logic signed [24:0] a_reg;
  logic signed [17:0] b_reg;
  logic signed [17:0] b_next;

  // Scale a plain operand through B rather than a wide shifter on the
  // product, so that the accumulator path only chooses between 2^0 and 2^7.
  logic signed [17:0] b_scale;

  always_comb begin
    case (op_product_shift)
      3'd2:    b_scale = 18'sd256;
      3'd3:    b_scale = 18'sd8192;
      3'd4:    b_scale = 18'sd32768;
      default: b_scale = 18'sd1;
    endcase
  end

  always_comb begin
    case (op_b_select)
      B_CONST: b_next = b_const;
      B_HIGH:  b_next = b_data[24:7];
      B_LOW:   b_next = {11'd0, b_data[6:0]};
      B_WORD:  b_next = b_data[17:0];
      default: b_next = b_scale;
    endcase
  end

  always_ff @(posedge clk) begin
    a_reg <= a_data;
    b_reg <= b_next;
  end

  // multiply, first stage: radix-4 Booth rows reduced to sum and carry
  // Each row is kept as an unsigned field with its sign bit inverted, and
  // ROW_SIGNS adds back the constant that this leaves out. A subtraction
  // negates every Booth digit, which negates the product exactly.
  localparam logic [42:0] ROW_SIGNS = 43'h55556000000;

  logic [42:0] row [11];
  logic [18:0] b_digits;
  logic [25:0] a_once;
  logic [25:0] a_twice;

  assign b_digits = {b_reg, 1'b0};
  assign a_once   = {a_reg[24], a_reg};
  assign a_twice  = {a_reg, 1'b0};

  for (genvar j = 0; j < 9; j++) begin : g_row
    logic [2:0]  digit;
    logic        once;
    logic        twice;
    logic        minus;
    logic [25:0] field;

    assign digit = b_digits[2*j +: 3];
    assign once  = digit[0] ^ digit[1];
    assign twice = digit == 3'b100 || digit == 3'b011;
    assign minus = negate_reg ^ (digit[2] && !(digit[1] && digit[0]));
    assign field = ((once ? a_once : 26'd0) | (twice ? a_twice : 26'd0)) ^ {26{minus}};

    assign row[j]      = 43'({~field[25], field[24:0]}) << (2 * j);
    assign row[9][2*j] = minus;
    if (j < 8) begin : g_gap
      assign row[9][2*j+1] = 1'b0;
    end
  end

  assign row[9][42:17] = '0;
  assign row[10]       = ROW_SIGNS;

  function automatic logic [85:0] compress(logic [42:0] x, logic [42:0] y, logic [42:0] z);
    logic [42:0] sum;
    logic [42:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [42:0] level1 [8];
  logic [42:0] level2 [6];
  logic [42:0] level3 [4];
  logic [42:0] level4 [3];
  logic [42:0] level5 [2];

  assign {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
  assign {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
  assign {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
  assign level1[6]              = row[9];
  assign level1[7]              = row[10];
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4]              = level1[6];
  assign level2[5]              = level1[7];
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2]              = level3[3];
  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);

  logic [42:0] part_sum;
  logic [42:0] part_carry;

  always_ff @(posedge clk) begin
    part_sum   <= level5[0];
    part_carry <= level5[1];
  end

  // multiply, second stage: add sum and carry, and align the product
  logic [42:0] product;
  logic [47:0] addend;

  assign product = part_sum + part_carry;

  always_ff @(posedge clk) begin
    addend <= pshift_s[2] ? {product[40:0], 7'd0} : {{5{product[42]}}, product};
  end

  // accumulate
  logic [47:0] acc_base;
  logic [47:0] acc_sum;
  logic [47:0] acc_last;
  logic [47:0] acc_bank [ACCS];
  logic [ACCS-1:0] acc_clk;

  // Read the accumulator a stage ahead, so that the 48-bit add starts from a
  // flip-flop. A sum written at the same edge is forwarded.
  logic [47:0] acc_read;

  always_comb begin
    acc_read = 48'd0;
    for (int k = 0; k < ACCS; k++) begin
      if (acc_s[2] == 4'(k)) begin
        acc_read = acc_bank[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_s[2]) begin
      acc_base <= 48'd0;
    end else if (valid_s[3] && acc_s[3] == acc_s[2]) begin
      acc_base <= acc_sum;
    end else begin
      acc_base <= acc_read;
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

  // round and saturate
  // The shift is decoded one stage ahead. Overflow is found from the
  // shifted value itself, beside the increment, so that the saturation does
  // not wait for the carry. The saturation select is applied after the
  // register, because the overflow reaches all 25 bits.
  logic [6:0]  shift_select;
  logic [40:0] half_shifted;
  logic [39:0] truncated;
  logic        round_bit;
  logic        fits;
  logic        overflow_next;
  logic [40:0] rounded;
  logic [24:0] unsaturated;
  logic        negative;
  logic [24:0] saturated;
  logic        overflow;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      shift_select[k] <= rshift_s[3] == 3'(k) || (k == 6 && rshift_s[3] == 3'd7);
    end
  end

  always_comb begin
    half_shifted = 41'd0;
    for (int k = 0; k < 7; k++) begin
      if (shift_select[k]) begin
        half_shifted = half_shifted | 41'($signed(acc_last) >>> ((k == 0) ? 7 : (k == 1) ? 9 : (k == 2) ? 11
                                                                  : (k == 3) ? 15 : (k == 4) ? 17 : (k == 5) ? 19 : 21));
      end
    end
  end

  assign truncated     = half_shifted[40:1];
  assign round_bit     = half_shifted[0];
  assign fits          = truncated[39:24] == {16{truncated[24]}};
  assign overflow_next = round_bit ? (!fits || truncated == 40'h0000ffffff) && truncated != 40'hfffeffffff : !fits;

  always_ff @(posedge clk) begin
    rounded  <= 41'($signed(truncated)) + 41'(round_bit);
    overflow <= overflow_next;
    unsaturated <= truncated[24:0] + 25'(round_bit);
    negative <= truncated[39];
  end

  always_comb begin
    if (!overflow) begin
      saturated = unsaturated;
    end else if (negative) begin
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
  assign write_saturated = wb_done && check_s[5] && overflow;

  // The engine merges the lanes before it registers the result.
  assign result_valid  = wb_done;
  assign result_target = tgt_s[5];
  assign result_index  = tidx_s[5];
  assign result_data   = saturated;
  assign result_wide   = rounded;

  // the same result one cycle ahead, from the control pipeline
  assign ahead_valid  = valid_s[4] && wb_s[4];
  assign ahead_target = tgt_s[4];
  assign ahead_index  = tidx_s[4];

endmodule
