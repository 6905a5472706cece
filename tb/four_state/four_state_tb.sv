// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 8.620;
  localparam real HOST_PERIOD_NS = 20.833;
  localparam logic [31:0] BLOCK_ID = 32'h0D5C0100;
  localparam int IDLE_CYCLES = 40;

  logic          clk_core = 1'b0;
  logic          clk_host = 1'b0;
  logic          rst_core_n;
  logic          rst_host_n;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [15:0]   reg_addr = 16'd0;
  logic [31:0]   reg_wdata = 32'd0;
  wire           sp_ready;
  wire           force_valid;
  wire  [143:0]  force_cmd;
  wire           reg_ack;
  wire           reg_err;
  wire  [31:0]   reg_rdata;
  wire  [8:0]    scan_out;

  real           core_reset_ns;
  real           host_reset_ns;
  bit            checking = 1'b0;
  int            unknown [6];
  int            core_cycles = 0;
  int            host_cycles = 0;
  int            ack_cycles = 0;
  int            unknown_scan [9];
  int            wait_cycles;
  int            failed = 0;

  // Free-running clocks, the host clock a quarter period late
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #(HOST_PERIOD_NS / 4.0);
    forever begin
      #(HOST_PERIOD_NS / 2.0) clk_host = ~clk_host;
    end
  end

  // Functional mode, every input at a known value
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
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .clk_host     (clk_host),
    .rst_core_n   (rst_core_n),
    .rst_host_n   (rst_host_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // Count unknown outputs in the middle of each cycle
  // reg_rdata is judged only with reg_ack, because the interface defines it
  // only then. force_cmd is judged throughout, because a core reset clears it.
  always @(negedge clk_core) begin
    if (checking) begin
      core_cycles++;
      unknown[0] += $isunknown(force_valid);
      unknown[1] += $isunknown(sp_ready);
      unknown[2] += $isunknown(force_cmd);
      for (int chain = 0; chain < 8; chain++) begin
        unknown_scan[chain] += $isunknown(scan_out[chain]);
      end
    end
  end

  always @(negedge clk_host) begin
    if (checking) begin
      host_cycles++;
      ack_cycles += reg_ack === 1'b1;
      unknown[3] += $isunknown(reg_ack);
      unknown[4] += $isunknown(reg_err);
      unknown[5] += (reg_ack === 1'b1) && $isunknown(reg_rdata);
      unknown_scan[8] += $isunknown(scan_out[8]);
    end
  end

  // Print one output and judge it
  task automatic report(input string name, input string value, input int unknown, input int cycles, input string clock);
    if (unknown == 0) begin
      $display("four_state: %-11s %-38s known in all %0d %s cycles, PASS", name, value, cycles, clock);
    end else begin
      failed++;
      $display("four_state: %-11s %-38s unknown in %0d of %0d %s cycles, FAIL", name, value, unknown, cycles, clock);
    end
  endtask

  initial begin
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) begin
      core_reset_ns = 10 * HOST_PERIOD_NS;
    end
    if (!$value$plusargs("host_reset_ns=%f", host_reset_ns)) begin
      host_reset_ns = 10 * HOST_PERIOD_NS;
    end
    for (int index = 0; index < 6; index++) begin
      unknown[index] = 0;
    end
    for (int chain = 0; chain < 9; chain++) begin
      unknown_scan[chain] = 0;
    end

    // Hold each reset for its length, or never assert it at all
    $display("four_state: rst_core_n low for %0.1f ns, rst_host_n low for %0.1f ns", core_reset_ns, host_reset_ns);
    rst_core_n = core_reset_ns <= 0.0;
    rst_host_n = host_reset_ns <= 0.0;
    fork
      begin
        #(core_reset_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(host_reset_ns);
        rst_host_n = 1'b1;
      end
    join

    // Judge every cycle from the later release on
    checking = 1'b1;
    $display("four_state: resets released at %0.1f ns, idle for %0d clk_host cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) begin
      @(posedge clk_host);
    end

    // Read the block identifier as the first access
    @(negedge clk_host);
    reg_addr = 16'h0000;
    reg_we = 1'b0;
    reg_req = 1'b1;
    $display("four_state: reading ID at %0.1f ns", $realtime);
    wait_cycles = 0;
    @(negedge clk_host);
    while (reg_ack !== 1'b1 && wait_cycles < 200) begin
      @(negedge clk_host);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $display("four_state: no reg_ack within 200 clk_host cycles, reg_ack is %b, FAIL", reg_ack);
      failed++;
    end else begin
      if (reg_err !== 1'b0 || reg_rdata !== BLOCK_ID) begin
        $display("four_state: ID read returned reg_err %b reg_rdata %h, expected 0 and %h, FAIL", reg_err, reg_rdata, BLOCK_ID);
        failed++;
      end else begin
        $display("four_state: ID read returned %h", reg_rdata);
      end
    end
    reg_req = 1'b0;
    repeat (8) begin
      @(posedge clk_host);
    end
    checking = 1'b0;

    // Report
    report("force_valid", $sformatf("%b", force_valid), unknown[0], core_cycles, "clk_core");
    report("sp_ready", $sformatf("%b", sp_ready), unknown[1], core_cycles, "clk_core");
    report("force_cmd", $sformatf("%h", force_cmd), unknown[2], core_cycles, "clk_core");
    report("reg_ack", $sformatf("%b", reg_ack), unknown[3], host_cycles, "clk_host");
    report("reg_err", $sformatf("%b", reg_err), unknown[4], host_cycles, "clk_host");
    report("reg_rdata", $sformatf("%h", reg_rdata), unknown[5], ack_cycles, "reg_ack");
    for (int chain = 0; chain < 8; chain++) begin
      report($sformatf("scan_out[%0d]", chain), $sformatf("%b", scan_out[chain]), unknown_scan[chain], core_cycles, "clk_core");
    end
    report("scan_out[8]", $sformatf("%b", scan_out[8]), unknown_scan[8], host_cycles, "clk_host");
    if (failed == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL: %0d checks", failed);
    end
    $finish;
  end

endmodule
