// Head receivers

module head_rx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          head_valid,
  input  logic [2:0]    head_tag,
  input  logic [63:0]   head_data,
  input  logic          servo_strobe,
  input  logic          latch_hold,
  output logic          strobe_rise,
  output logic [639:0]  count_latched,
  output logic [7:0]    seen_latched
);

  logic        word_valid;
  logic [7:0]  word_select;
  logic [63:0] word_data;
  logic        strobe_sample;
  logic        strobe_previous;

  logic [39:0] count [16];
  logic [7:0]  seen;
  logic [7:0]  word_head;
  logic        latch_load;
  logic        latch_clk;

  // Register the pins
  // The strobe history resets to 1, so a strobe that is already high when
  // reset ends must be sampled low once before it can rise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      strobe_sample <= 1'b1;
    end else begin
      word_valid <= head_valid;
      strobe_sample <= servo_strobe;
    end
  end

  // Decode the tag at the pin, because the select fans out to every count
  always_ff @(posedge clk) begin
    word_select <= 8'd1 << head_tag;
    word_data <= head_data;
  end

  // Extend each axis count
  // The new low word is the phase itself, and the upper byte steps by one
  // when the phase wrapped forward or backward. That equals
  // c + sext40((p - c[31:0]) mod 2^32) exactly. The read, update and write
  // take one cycle, so back-to-back words of one head need no forwarding.
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [31:0] phase;
    logic [39:0] current;
    logic        below;
    logic        backward;
    logic        borrow;
    logic        wrap_up;
    logic        wrap_down;
    logic [7:0]  upper_next;

    assign phase = word_data[32*axis +: 32];

    always_comb begin
      current = '0;
      for (int head = 0; head < 8; head++) begin
        current = current | (word_select[head] ? count[2*head + axis] : 40'd0);
      end
    end

    // Find the sign and the borrow of phase - current[31:0]
    assign below = phase[30:0] < current[30:0];
    assign backward = phase[31] ^ current[31] ^ below;
    assign borrow = (~phase[31] & current[31]) | (~(phase[31] ^ current[31]) & below);

    assign wrap_up = borrow & ~backward;
    assign wrap_down = ~borrow & backward;
    assign upper_next = current[39:32] + {{7{wrap_down}}, wrap_up | wrap_down};

    for (genvar head = 0; head < 8; head++) begin : g_head
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count[2*head + axis] <= '0;
        end else if (word_valid && word_select[head]) begin
          count[2*head + axis] <= {upper_next, phase};
        end
      end
    end
  end

  // Detect the strobe rise
  // servo_strobe is first sampled high at edge E0. strobe_rise is high from
  // edge E1 to edge E2, one cycle after E0, and the latched values are valid
  // from E2. The counts loaded at E1 hold the word sampled at E0, so
  // the latch at E2 includes that word and excludes the word sampled at E1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_previous <= 1'b1;
      strobe_rise <= 1'b0;
    end else begin
      strobe_previous <= strobe_sample;
      strobe_rise <= strobe_sample & ~strobe_previous;
    end
  end

  // Track heads seen since the last rise
  assign word_head = word_valid ? word_select : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
    end else if (strobe_rise) begin
      seen <= word_head;
    end else begin
      seen <= seen | word_head;
    end
  end

  // Latch counts and seen bits
  assign latch_load = strobe_rise & ~latch_hold;

  clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (latch_load),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    seen_latched <= seen;
  end

  for (genvar index = 0; index < 16; index++) begin : g_latch
    always_ff @(posedge latch_clk) begin
      count_latched[40*index +: 40] <= count[index];
    end
  end

endmodule
