// Force command output

module force_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sample_start,
  input  logic         result_valid,
  input  logic [2:0]   result_axis,
  input  logic [24:0]  result_data,
  input  logic         resend,
  input  logic         send_zero,
  input  logic         clear,
  output logic         force_valid,
  output logic [143:0] force_cmd,
  output logic         held_zero,
  output logic [15:0]  latency_last
);

  logic [23:0]  limited;
  logic [119:0] staged;
  logic         commit;
  logic         send;
  logic         resend_zero;
  logic [15:0]  elapsed;

  // clamp to 24 bits
  always_comb begin
    if (result_data[24:23] == 2'b01) begin
      limited = 24'h7fffff;
    end else if (result_data[24:23] == 2'b10) begin
      limited = 24'h800000;
    end else begin
      limited = result_data[23:0];
    end
  end

  // collect axes 0 to 4, send with axis 5
  for (genvar m = 0; m < 5; m++) begin : g_axis
    logic        axis_clk;
    logic [23:0] axis_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid && result_axis == 3'(m)),
      .test_enable (scan_en),
      .gated_clk   (axis_clk)
    );

    always_ff @(posedge axis_clk) begin
      axis_word <= limited;
    end

    assign staged[24*m +: 24] = axis_word;
  end

  assign commit      = result_valid && result_axis == 3'd5;
  assign send        = commit || resend || send_zero;
  assign resend_zero = resend && held_zero;

  // The held command is the one that a dropped sample sends again. A first
  // sample clears it without a send, so held_zero marks it as zero and
  // force_cmd keeps the last command sent until the next send.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_zero <= 1'b0;
    end else if (commit) begin
      held_zero <= 1'b0;
    end else if (clear) begin
      held_zero <= 1'b1;
    end
  end

  // load the command at each send
  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (commit || send_zero || resend_zero),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      force_cmd <= 144'd0;
    end else if (send_zero || resend_zero) begin
      force_cmd <= 144'd0;
    end else begin
      force_cmd <= {limited, staged};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_valid  <= 1'b0;
      latency_last <= 16'd0;
      elapsed      <= 16'd0;
    end else begin
      force_valid <= send;

      // Start at 4 because the pin register, the rise detector and the
      // count update put sample_start three cycles after the edge that first
      // samples the strobe.
      if (sample_start) begin
        elapsed <= 16'd4;
      end else if (elapsed != 16'hffff) begin
        elapsed <= elapsed + 16'd1;
      end
      if (send) begin
        latency_last <= elapsed + 16'd1;
      end
    end
  end

endmodule
