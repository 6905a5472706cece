// Grid-error interpolator

module grid_interp (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          srst_n,
  input  logic          start,
  input  logic [7:0]    on_plate,
  input  logic [15:0]   plate,
  input  logic [39:0]   row,
  input  logic [39:0]   col,
  input  logic [63:0]   frac_y,
  input  logic [63:0]   frac_x,
  output logic [7:0]    map_rd_en,
  output logic [71:0]   map_rd_addr,
  input  logic [255:0]  map_rdata,
  output logic          done,
  output logic [255:0]  corr
);

  // Steps of one head. A read requested in step n is presented in step
  // n + 1 and returns in step n + 4. A lane operation issued in step n has
  // its result in step n + 3.
  localparam logic [3:0] StepReadColumn = 4'd0;
  localparam logic [3:0] StepReadNext = 4'd2;
  localparam logic [3:0] StepCaptureColumn = 4'd4;
  localparam logic [3:0] StepCaptureNext = 4'd6;
  localparam logic [3:0] StepVerticalFirst = 4'd5;
  localparam logic [3:0] StepVerticalLast = 4'd8;
  localparam logic [3:0] StepHoldA = 4'd8;
  localparam logic [3:0] StepHoldB = 4'd9;
  localparam logic [3:0] StepHorizontalB = 4'd11;
  localparam logic [3:0] StepWriteA = 4'd13;
  localparam logic [3:0] StepWriteB = 4'd14;
  localparam logic [3:0] StepLast = 4'd14;

  logic        running;
  logic [2:0]  head;
  logic [3:0]  step;
  logic [3:0]  step_next;
  logic        last_step;

  logic        head_on_plate;
  logic [1:0]  head_plate;
  logic [4:0]  head_row;
  logic [4:0]  head_col;
  logic [7:0]  head_fy;
  logic [7:0]  head_fx;

  logic        request;
  logic [4:0]  column;
  logic [8:0]  even_addr;
  logic [8:0]  odd_addr;

  logic [63:0] node_pair;
  logic [31:0] near_word;
  logic [31:0] far_word;

  logic        vertical;
  logic        vertical_b;
  logic [15:0] near_value;
  logic [15:0] far_value;
  logic [23:0] hold_value;
  logic [23:0] lane_low;
  logic [23:0] lane_high;
  logic [7:0]  lane_fraction;

  logic signed [24:0] stage1_diff;
  logic [23:0] stage1_base;
  logic [7:0]  stage1_fraction;
  logic signed [8:0]  stage1_weight;
  logic signed [31:0] stage2_product;
  logic [23:0] stage2_base;
  logic [31:0] result;
  logic [23:0] hold_a;
  logic [23:0] hold_b;
  logic [15:0] rounded;
  logic [8:0]  even_addr_q;
  logic [8:0]  odd_addr_q;

  // Sequence the heads
  assign last_step = step == StepLast;

  always_comb begin
    step_next = step;
    if (start || (running && last_step)) begin
      step_next = '0;
    end else if (running) begin
      step_next = step + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      head <= '0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= running && last_step && head == 3'd7;
      step <= step_next;
      if (start) begin
        running <= 1'b1;
        head <= '0;
      end else if (running && last_step) begin
        head <= head + 3'd1;
        running <= head != 3'd7;
      end
    end
  end

  // Select the fields of the current head
  assign head_on_plate = on_plate[head];
  assign head_plate = plate[2*head +: 2];
  assign head_row = row[5*head +: 5];
  assign head_col = col[5*head +: 5];
  assign head_fy = frac_y[8*head +: 8];
  assign head_fx = frac_x[8*head +: 8];

  // Request both rows of one column
  // Row r + 1 of an even r is in the odd macro at the same word, and of an
  // odd r in the even macro one word row further on.
  assign request = running && head_on_plate && (step == StepReadColumn || step == StepReadNext);
  assign column = step == StepReadNext ? head_col + 5'd1 : head_col;
  assign even_addr = {head_row[4:1] + {3'd0, head_row[0]}, column};
  assign odd_addr = {head_row[4:1], column};

  // The read requests reach the map macros' input registers, so the
  // synchronous reset clears them.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      map_rd_en <= '0;
    end else begin
      for (int macro = 0; macro < 8; macro++) begin
        map_rd_en[macro] <= request && head_plate == macro[2:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    even_addr_q <= even_addr;
    odd_addr_q <= odd_addr;
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_addr
    assign map_rd_addr[18*pair +: 9] = even_addr_q;
    assign map_rd_addr[18*pair + 9 +: 9] = odd_addr_q;
  end

  // Capture the node pair of the head's plate
  // Capture in the return cycle itself, because a host read of the macro
  // may replace the read data in any later cycle.
  always_ff @(posedge clk) begin
    if (step == StepCaptureColumn || step == StepCaptureNext) begin
      node_pair <= map_rdata[64*head_plate +: 64];
    end
  end

  // Copy the head's row parity and fractions a cycle late, because the
  // operands first use them in StepVerticalFirst
  logic       row_odd;
  logic [7:0] fraction_y;
  logic [7:0] fraction_x;

  always_ff @(posedge clk) begin
    row_odd <= head_row[0];
    fraction_y <= head_fy;
    fraction_x <= head_fx;
  end

  assign near_word = row_odd ? node_pair[63:32] : node_pair[31:0];
  assign far_word = row_odd ? node_pair[31:0] : node_pair[63:32];

  // Choose the lane operands
  // Each axis is interpolated down the column first and then across, which
  // gives the exact bilinear sum because nothing is rounded in between.
  // Decode the operand selects a cycle ahead, because the step reaches
  // every bit of both lane operands
  logic horizontal_b;

  always_ff @(posedge clk) begin
    vertical     <= step_next >= StepVerticalFirst && step_next <= StepVerticalLast;
    vertical_b   <= ~step_next[0];
    horizontal_b <= step_next == StepHorizontalB;
  end

  assign near_value = vertical_b ? near_word[31:16] : near_word[15:0];
  assign far_value = vertical_b ? far_word[31:16] : far_word[15:0];
  assign hold_value = horizontal_b ? hold_b : hold_a;

  assign lane_low = vertical ? {{8{near_value[15]}}, near_value} : hold_value;
  assign lane_high = vertical ? {{8{far_value[15]}}, far_value} : result[23:0];
  assign lane_fraction = vertical ? fraction_y : fraction_x;

  // Interpolate low * (256 - f) + high * f as low * 256 + (high - low) * f
  always_ff @(posedge clk) begin
    stage1_diff <= {lane_high[23], lane_high} - {lane_low[23], lane_low};
    stage1_base <= lane_low;
    stage1_fraction <= lane_fraction;
  end

  assign stage1_weight = {1'b0, stage1_fraction};

  always_ff @(posedge clk) begin
    stage2_product <= stage1_diff * stage1_weight;
    stage2_base <= stage1_base;
  end

  always_ff @(posedge clk) begin
    result <= {stage2_base, 8'd0} + stage2_product;
  end

  // Hold the first column of each axis
  always_ff @(posedge clk) begin
    if (step == StepHoldA) begin
      hold_a <= result[23:0];
    end
    if (step == StepHoldB) begin
      hold_b <= result[23:0];
    end
  end

  // Round and store the corrections
  // The four weights sum to 2^16, so the rounded sum always lies in the
  // 16-bit range and the saturation never acts.
  assign rounded = result[31:16] + {15'd0, result[15]};

  for (genvar h = 0; h < 8; h++) begin : g_head
    always_ff @(posedge clk) begin
      if (running && head == h && step == StepWriteA) begin
        corr[32*h +: 16] <= head_on_plate ? rounded : 16'd0;
      end
      if (running && head == h && step == StepWriteB) begin
        corr[32*h + 16 +: 16] <= head_on_plate ? rounded : 16'd0;
      end
    end
  end

endmodule
