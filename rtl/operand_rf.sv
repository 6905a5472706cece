// Operand register file

module operand_rf #(
  parameter int LANES = 4,
  parameter int WORDS = 46
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [LANES-1:0]    write_en,
  input  logic [6*LANES-1:0]  write_addr,
  input  logic [25*LANES-1:0] write_data,
  input  logic                load_en,
  input  logic [WORDS-1:0]    load_word,
  input  logic [24:0]         load_data,
  input  logic [WORDS*LANES-1:0] read_word_a,
  input  logic [6*LANES-1:0]  read_addr_b,
  output logic [25*LANES-1:0] read_data_a,
  output logic [25*LANES-1:0] read_data_b
);

  function automatic int slot(int r, int c);
    if (r == 6) begin
      return 21 + c;
    end
    return r * (r + 1) / 2 + c;
  endfunction

  // Port B of a lane reads only what the solve schedule sends it: the
  // reciprocal pivots, the weights on the lane of column 6, d_pose on lane 1,
  // and L_ck for the updates of the entries (r, c) that the lane owns.
  function automatic bit reads_b(int n, int w);
    if (w == 0 || w == 2 || w == 5 || w == 9 || w == 14 || w == 20) begin
      return 1'b1;
    end
    if (n == 6 % LANES && w < 16) begin
      return 1'b1;
    end
    if (n == 1 && w >= 28 && w <= 32) begin
      return 1'b1;
    end
    for (int r = 0; r < 7; r++) begin
      for (int c = 0; c <= r && c < 6; c++) begin
        for (int k = 0; k < c; k++) begin
          if (slot(r, c) % LANES == n && slot(c, k) == w) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Lanes that the solve schedule lets write a word: the lane of each sum
  // of [N b], the lane of each scaling task, lane 1 for q, the lane of
  // each state task for the new x, lane 0 for d_pose, and lane
  // column % LANES for the weighted Jacobian rows (32 to 45, seven words each).
  function automatic bit lane_writes(int n, int w);
    int row;
    if (w >= 32) begin
      return n == ((w - 32) % 7) % LANES;
    end
    if (w >= 27) begin
      return n == 0;
    end
    if (w % LANES == n) begin
      return 1'b1;
    end
    for (int c = 0; c < 6; c++) begin
      for (int t = 0; t <= 5 - c; t++) begin
        row = (t == 5 - c) ? 6 : c + 1 + t;
        if (t % LANES == n && slot(row, c) == w) begin
          return 1'b1;
        end
      end
    end
    if (n == 1 && w >= 21 && w <= 25) begin
      return 1'b1;
    end
    return w >= 12 && w <= 23 && (w + 4) % LANES == n;
  endfunction

  // Fold the port maps into constants, which Verilator would otherwise
  // evaluate again in every cycle
  function automatic logic [WORDS-1:0] reads_b_mask(int n);
    logic [WORDS-1:0] m;
    for (int w = 0; w < WORDS; w++) begin
      m[w] = reads_b(n, w);
    end
    return m;
  endfunction

  function automatic logic [LANES-1:0] writes_mask(int w);
    logic [LANES-1:0] m;
    for (int n = 0; n < LANES; n++) begin
      m[n] = lane_writes(n, w);
    end
    return m;
  endfunction

  logic [24:0] word [WORDS];

  // one gated clock per word
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        hit;
    logic [24:0] next;
    logic        word_clk;
    logic [24:0] stored;
    localparam logic [LANES-1:0] WRITERS = writes_mask(w);

    always_comb begin
      hit  = load_en && load_word[w];
      next = load_data;
      for (int n = 0; n < LANES; n++) begin
        if (WRITERS[n] && write_en[n] && write_addr[6*n +: 6] == 6'(w)) begin
          hit  = 1'b1;
          next = write_data[25*n +: 25];
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= next;
    end

    assign word[w] = stored;
  end

  // read ports, one mux per port
  // Port A comes with a one-hot word select.
  for (genvar n = 0; n < LANES; n++) begin : g_read
    logic [5:0] addr_b;
    localparam logic [WORDS-1:0] READERS = reads_b_mask(n);

    assign addr_b = read_addr_b[6*n +: 6];

    always_comb begin
      read_data_a[25*n +: 25] = 25'd0;
      for (int w = 0; w < WORDS; w++) begin
        if (read_word_a[WORDS*n + w]) begin
          read_data_a[25*n +: 25] = read_data_a[25*n +: 25] | word[w];
        end
      end
    end

    always_comb begin
      read_data_b[25*n +: 25] = 25'd0;
      for (int w = 0; w < WORDS; w++) begin
        if (READERS[w] && addr_b == 6'(w)) begin
          read_data_b[25*n +: 25] = word[w];
        end
      end
    end
  end

endmodule
