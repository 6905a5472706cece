// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int SPACING = 8192;
  localparam int MATCH_BITS = 64;
  localparam int SNAPSHOTS = 32;

  logic          clk_core = 1'b0;
  logic          clk_host = 1'b0;
  logic [8:0]    scan_in = 9'd0;
  wire  [8:0]    scan_out;
  wire           sp_ready;
  wire           force_valid;
  wire  [143:0]  force_cmd;
  wire           reg_ack;
  wire           reg_err;
  wire  [31:0]   reg_rdata;

  logic [22:0]   sequence_state [CHAINS];
  bit            in_bits [CHAINS][SPACING];
  logic          out_bits [CHAINS][SPACING];
  int            cycles;
  int            failed;

  // Both clocks at 25 MHz
  always #20 clk_core = ~clk_core;
  always #20 clk_host = ~clk_host;

  // Shift mode with the resets released
  dalby_spc dut (
    .head_valid   (1'b0),
    .head_tag     (3'd0),
    .head_data    (64'd0),
    .servo_strobe (1'b0),
    .sp_valid     (1'b0),
    .sp_ready     (sp_ready),
    .sp_pose      (192'd0),
    .force_valid  (force_valid),
    .force_cmd    (force_cmd),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .clk_host     (clk_host),
    .rst_core_n   (1'b1),
    .rst_host_n   (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Chain lengths and flip-flop outputs, written from the chain list
  `include "scan_chains.svh"

  bit            flop_wrong [FLOPS];

  // Advance a PRBS-23 sequence by one bit
  function automatic logic [22:0] advance(input logic [22:0] state);
    return {state[21:0], state[22] ^ state[17]};
  endfunction

  // Find the first delay at which the output repeats the sequence
  function automatic int seen_length(input int chain);
    int delay;
    int index;
    int found;

    found = -1;
    delay = 1;
    while (found < 0 && delay + MATCH_BITS <= cycles) begin
      index = 0;
      while (index < MATCH_BITS && out_bits[chain][delay + index] === in_bits[chain][index]) begin
        index++;
      end
      if (index == MATCH_BITS) begin
        found = delay;
      end
      delay++;
    end
    return found;
  endfunction

  // Compare every flip-flop with the bit it must hold after this edge
  task automatic check_flops(input int edge_count);
    int start;
    int length;
    logic [FLOPS-1:0] state;

    state = chain_q;
    for (int chain = 0; chain < CHAINS; chain++) begin
      start = chain_start(chain);
      length = chain_length(chain);
      for (int position = 0; position < length; position++) begin
        if (state[start + position] !== in_bits[chain][edge_count - 1 - position]) begin
          flop_wrong[start + position] = 1'b1;
        end
      end
    end
  endtask

  // Judge one chain at scan_out and at every flip-flop
  task automatic check_chain(input int chain);
    int length;
    int seen;
    int wrong_bits;
    int wrong_flops;
    int first_wrong;
    string domain;
    string seen_text;
    string flop_text;

    length = chain_length(chain);
    domain = "clk_core";
    if (chain == 8) begin
      domain = "clk_host";
    end
    seen = seen_length(chain);

    wrong_bits = 0;
    for (int edge_count = length; edge_count <= cycles; edge_count++) begin
      if (out_bits[chain][edge_count] !== in_bits[chain][edge_count - length]) begin
        wrong_bits++;
      end
    end

    wrong_flops = 0;
    first_wrong = -1;
    for (int position = 0; position < length; position++) begin
      if (flop_wrong[chain_start(chain) + position]) begin
        wrong_flops++;
        if (first_wrong < 0) begin
          first_wrong = position;
        end
      end
    end

    seen_text = "none";
    if (seen >= 0) begin
      seen_text = $sformatf("%0d", seen);
    end
    flop_text = $sformatf("%0d of %0d flip-flops wrong", wrong_flops, length);
    if (wrong_flops > 0) begin
      flop_text = $sformatf("%s, first at position %0d", flop_text, first_wrong);
    end
    if (seen == length && wrong_bits == 0 && wrong_flops == 0) begin
      $display("scan: chain %0d %s length %0d expected, %s seen, %0d bits unloaded, %0d flip-flops loaded, PASS",
               chain, domain, length, seen_text, cycles - length + 1, length);
    end else begin
      failed++;
      $display("scan: chain %0d %s length %0d expected, %s seen, %0d of %0d bits wrong at scan_out, %s, FAIL",
               chain, domain, length, seen_text, wrong_bits, cycles - length + 1, flop_text);
    end
  endtask

  initial begin
    // Give every chain its own stretch of the sequence
    for (int chain = 0; chain < CHAINS; chain++) begin
      sequence_state[chain] = 23'd1;
      for (int step = 0; step < chain * SPACING; step++) begin
        sequence_state[chain] = advance(sequence_state[chain]);
      end
    end

    // Shift each chain's length twice and some more
    // Every flip-flop is compared after each of the last edges, so that one
    // stuck at a value cannot pass by chance.
    cycles = 2 * LONGEST_CHAIN + MATCH_BITS;
    if (cycles >= SPACING) begin
      $display("scan: chains of %0d flip-flops need more than %0d cycles, FAIL", LONGEST_CHAIN, SPACING);
      $display("SCAN FAIL");
      $finish;
    end
    $display("scan: shifting %0d cycles through %0d chains at 40 ns", cycles, CHAINS);
    $fflush;

    // Drive each bit half a period before its edge and sample after it
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        in_bits[chain][edge_count - 1] = sequence_state[chain][22];
        scan_in[chain] = sequence_state[chain][22];
        sequence_state[chain] = advance(sequence_state[chain]);
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][edge_count] = scan_out[chain];
      end
      if (edge_count > cycles - SNAPSHOTS) begin
        check_flops(edge_count);
      end
      if (edge_count % 500 == 0) begin
        $display("scan: %0d of %0d cycles", edge_count, cycles);
        $fflush;
      end
    end

    // Compare
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
