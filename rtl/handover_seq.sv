// Handover sequencer

module handover_seq (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          srst_n,
  input  logic          start,
  input  logic [47:0]   pose_x,
  input  logic [47:0]   pose_y,
  output logic          coef_rd_en,
  output logic [8:0]    coef_rd_addr,
  input  logic [31:0]   coef_rdata,
  output logic          done,
  output logic [7:0]    on_plate,
  output logic [135:0]  weight,
  output logic [15:0]   plate,
  output logic [39:0]   row,
  output logic [39:0]   col,
  output logic [63:0]   frac_y,
  output logic [63:0]   frac_x
);

  localparam logic [8:0] OffsetBase = 9'h1F0;
  localparam logic [8:0] RampBase = 9'h060;

  // Steps of one head. A read requested in step n is presented in step
  // n + 1, returns in step n + 4 and is registered here for step n + 5.
  localparam logic [3:0] StepOffsetX = 4'd0;
  localparam logic [3:0] StepOffsetY = 4'd1;
  localparam logic [3:0] StepSumX = 4'd5;
  localparam logic [3:0] StepFieldX = 4'd6;
  localparam logic [3:0] StepFieldY = 4'd7;
  localparam logic [3:0] StepRamp = 4'd7;
  localparam logic [3:0] StepWeight = 4'd12;
  localparam logic [3:0] StepLast = 4'd12;

  logic        running;
  logic [2:0]  head;
  logic [3:0]  step;
  logic        last_step;

  logic        request;
  logic [8:0]  request_addr;
  logic [31:0] read_word;
  logic [7:0]  pose_fraction_unused;
  logic [43:0] translation;
  logic [30:0] coordinate_next;
  logic [13:0] coordinate_low_unused;
  logic [44:14] coordinate;

  logic        in_range;
  logic        negative;
  logic [4:0]  node;
  logic [4:0]  node_clamped;
  logic [7:0]  fraction;
  logic [9:0]  edge_bits;
  logic [5:0]  edge_index;

  logic        in_range_x;
  logic        negative_x;
  logic [5:0]  edge_index_x;
  logic [5:0]  ramp_index;

  // Sequence the heads
  assign last_step = step == StepLast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      head <= '0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= running && last_step && head == 3'd7;
      if (start) begin
        running <= 1'b1;
        head <= '0;
        step <= '0;
      end else if (running) begin
        if (last_step) begin
          step <= '0;
          head <= head + 3'd1;
          running <= head != 3'd7;
        end else begin
          step <= step + 4'd1;
        end
      end
    end
  end

  // Request offsets and the ramp word
  // The address is zero between reads because the top ORs this request
  // with the engine's own.
  always_comb begin
    request = 1'b0;
    request_addr = '0;
    if (running) begin
      if (step == StepOffsetX) begin
        request = 1'b1;
        request_addr = OffsetBase | {5'd0, head, 1'b0};
      end else if (step == StepOffsetY) begin
        request = 1'b1;
        request_addr = OffsetBase | {5'd0, head, 1'b1};
      end else if (step == StepRamp) begin
        request = 1'b1;
        request_addr = RampBase + {3'd0, ramp_index};
      end
    end
  end

  // The read request reaches the coefficient macro's input registers, so
  // the synchronous reset clears it.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      coef_rd_en <= 1'b0;
      coef_rd_addr <= '0;
    end else begin
      coef_rd_en <= request;
      coef_rd_addr <= request_addr;
    end
  end

  // Register the read data
  always_ff @(posedge clk) begin
    read_word <= coef_rdata;
  end

  // Add the offset to the pose translation
  // Bits below one count and below the fraction are dropped
  assign pose_fraction_unused = {pose_y[3:0], pose_x[3:0]};
  assign translation = step == StepSumX ? pose_x[47:4] : pose_y[47:4];
  assign {coordinate_next, coordinate_low_unused} = {translation[43], translation} + {{13{read_word[31]}}, read_word};

  always_ff @(posedge clk) begin
    coordinate <= coordinate_next;
  end

  // Derive plate fields of one axis
  assign in_range = &coordinate[44:27] | ~|coordinate[44:27];
  assign negative = coordinate[44];
  assign node = coordinate[26:22];
  assign node_clamped = &node ? 5'd30 : node;
  assign fraction = &node ? 8'd255 : coordinate[21:14];
  assign edge_bits = coordinate[26] ? ~coordinate[25:16] : coordinate[25:16];
  assign edge_index = |edge_bits[9:6] ? 6'd63 : edge_bits[5:0];

  // Hold the x fields for the y step
  always_ff @(posedge clk) begin
    if (step == StepFieldX) begin
      in_range_x <= in_range;
      negative_x <= negative;
      edge_index_x <= edge_index;
    end
  end

  // Choose the nearer edge of both axes
  assign ramp_index = edge_index < edge_index_x ? edge_index : edge_index_x;

  // Store the results of each head
  for (genvar h = 0; h < 8; h++) begin : g_head
    always_ff @(posedge clk) begin
      if (running && head == h) begin
        if (step == StepFieldX) begin
          col[5*h +: 5] <= node_clamped;
          frac_x[8*h +: 8] <= fraction;
        end
        if (step == StepFieldY) begin
          row[5*h +: 5] <= node_clamped;
          frac_y[8*h +: 8] <= fraction;
          on_plate[h] <= in_range_x & in_range;
          plate[2*h +: 2] <= {negative, ~negative_x};
        end
        if (step == StepWeight) begin
          weight[17*h +: 17] <= on_plate[h] ? read_word[16:0] : 17'd0;
        end
      end
    end
  end

endmodule
