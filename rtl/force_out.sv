// Force command output

module force_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_start,
  input  logic         result_valid,
  input  logic [2:0]   result_axis,
  input  logic [24:0]  result_data,
  input  logic         resend,
  input  logic         send_zero,
  input  logic         clear,
  output logic         force_valid,
  output logic [143:0] force_cmd,
  output logic [15:0]  latency_last
);

  logic [23:0]  limited;
  logic [119:0] staged;
  logic         commit;
  logic         send;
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
  always_ff @(posedge clk) begin
    if (result_valid && result_axis != 3'd5) begin
      staged[24*result_axis +: 24] <= limited;
    end
  end

  assign commit = result_valid && result_axis == 3'd5;
  assign send   = commit || resend || send_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_valid  <= 1'b0;
      force_cmd    <= 144'd0;
      latency_last <= 16'd0;
      elapsed      <= 16'd0;
    end else begin
      force_valid <= send;
      if (send_zero || clear) begin
        force_cmd <= 144'd0;
      end else if (commit) begin
        force_cmd <= {limited, staged};
      end

      // count cycles from the strobe rise
      if (sample_start) begin
        elapsed <= 16'd1;
      end else if (elapsed != 16'hffff) begin
        elapsed <= elapsed + 16'd1;
      end
      if (send) begin
        latency_last <= elapsed + 16'd1;
      end
    end
  end

endmodule
