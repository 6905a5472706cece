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
  input  logic [5:0]          load_addr,
  input  logic [24:0]         load_data,
  input  logic [6*LANES-1:0]  read_addr_a,
  input  logic [6*LANES-1:0]  read_addr_b,
  output logic [25*LANES-1:0] read_data_a,
  output logic [25*LANES-1:0] read_data_b
);

  logic [24:0] word [WORDS];

  // one gated clock per word, data from whichever port addresses it
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        hit;
    logic [24:0] next;
    logic        word_clk;

    always_comb begin
      hit  = load_en && load_addr == 6'(w);
      next = load_data;
      for (int n = 0; n < LANES; n++) begin
        if (write_en[n] && write_addr[6*n +: 6] == 6'(w)) begin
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

    logic [24:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= next;
    end

    assign word[w] = stored;
  end

  // read ports, one mux per port
  for (genvar n = 0; n < LANES; n++) begin : g_read
    logic [5:0] addr_a;
    logic [5:0] addr_b;

    assign addr_a = read_addr_a[6*n +: 6];
    assign addr_b = read_addr_b[6*n +: 6];

    assign read_data_a[25*n +: 25] = (addr_a < 6'(WORDS)) ? word[addr_a] : 25'd0;
    assign read_data_b[25*n +: 25] = (addr_b < 6'(WORDS)) ? word[addr_b] : 25'd0;
  end

endmodule
