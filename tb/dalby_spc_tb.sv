// Dalby-SPC top-level testbench
`timescale 1ns / 1ps

module dalby_spc_tb;

  localparam int LATENCY_BOUND = 480;
  localparam int SAMPLE_CYCLES = 2900;
  localparam int BUSY_CYCLES = 2000;
  localparam int QUIET_CYCLES = 2200;
  localparam int RESET_MIN_HOST_CYCLES = 10;
  localparam real HOST_PERIOD = 20.833;
  localparam int HOST_TIMEOUT_CYCLES = 4000;

  // A map or coefficient access waits at most one sample for its macro. The
  // handshake through both synchronizers adds up to this many clk_host cycles.
  localparam int HANDSHAKE_HOST_CYCLES = 20;
  localparam real WATCHDOG_NS = 12.0e6;

  // The servo and the reset phases wait this many clk_core cycles after a
  // core reset ends before they use the port again.
  localparam int CORE_RESET_TAIL = 8;

  // An access presented less than 4 clk_core cycles plus one clk_host cycle
  // (56 ns) after rst_core_n rises may still meet the synchronizers and end
  // with reg_err. A later one must complete normally.
  localparam real RELEASE_BOUND_NS = 56.0;

  // clk_host logic leaves reset at the second clk_host edge after rst_host_n
  // rises and registers reg_req before it decodes it, so the earliest
  // reg_ack after a host reset comes at the fourth edge.
  localparam int HOST_RELEASE_ACK_EDGE = 4;

  localparam logic [31:0] ID_VALUE = 32'h0D5C_0100;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_STICKY = 16'h0003;
  localparam logic [15:0] ADDR_PIVOT_MIN = 16'h0004;
  localparam logic [15:0] ADDR_DROP_LIMIT = 16'h0005;
  localparam logic [15:0] ADDR_SAMPLES = 16'h0006;
  localparam logic [15:0] ADDR_DROPS = 16'h0007;
  localparam logic [15:0] ADDR_IGNORED = 16'h0008;
  localparam logic [15:0] ADDR_LATENCY = 16'h0009;
  localparam logic [15:0] ADDR_HEADS = 16'h000A;
  localparam logic [15:0] ADDR_POSE = 16'h0010;
  localparam logic [15:0] ADDR_SETPOINT = 16'h0020;
  localparam logic [15:0] ADDR_FORCE = 16'h0030;
  localparam logic [15:0] ADDR_STATE = 16'h0040;
  localparam logic [15:0] ADDR_COEF = 16'h1000;
  localparam logic [15:0] ADDR_MAP = 16'h2000;

  localparam int COEF_H = 'h000;
  localparam int COEF_RAMP = 'h060;
  localparam int COEF_A = 'h0A0;
  localparam int COEF_B = 'h130;
  localparam int COEF_C = 'h178;
  localparam int COEF_D = 'h1C0;
  localparam int COEF_OFFSET = 'h1F0;

  // ports
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_host_n = 1'b1;
  logic head_valid = 1'b0;
  logic [2:0] head_tag = '0;
  logic [63:0] head_data = '0;
  logic servo_strobe = 1'b0;
  logic sp_valid = 1'b0;
  logic sp_ready;
  logic [191:0] sp_pose = '0;
  logic force_valid;
  logic [143:0] force_cmd;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  dalby_spc dut (
    .clk_core     (clk_core),
    .clk_host     (clk_host),
    .rst_core_n   (rst_core_n),
    .rst_host_n   (rst_host_n),
    .head_valid   (head_valid),
    .head_tag     (head_tag),
    .head_data    (head_data),
    .servo_strobe (servo_strobe),
    .sp_valid     (sp_valid),
    .sp_ready     (sp_ready),
    .sp_pose      (sp_pose),
    .force_valid  (force_valid),
    .force_cmd    (force_cmd),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 8.620;
  real host_phase = 0.0;

  longint core_cycle = 0;
  longint host_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_host) host_cycle <= host_cycle + 1;

  bit finished = 1'b0;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s (clk_core cycle %0d, clk_host cycle %0d, %0.3f ns)",
               test_name, reason, core_cycle, host_cycle, $realtime);
    end
    $finish;
  endfunction

  function automatic string choose(input bit condition, input string when_true, input string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  // Reset bookkeeping

  int core_reset_count = 0;
  int host_reset_count = 0;
  real core_reset_start[$];
  real core_reset_end[$];
  longint core_release_cycle = 0;
  longint host_release_cycle = 0;
  bit core_armed = 1'b0;
  bit host_armed = 1'b0;
  bit edge_checks_armed = 1'b0;

  // Record each core reset, so that accesses that meet one are judged by the
  // rules of a reset and not as ordinary traffic.
  always @(negedge rst_core_n) begin
    core_reset_count++;
    core_reset_start.push_back($realtime);
    core_reset_end.push_back(1.0e30);
    on_core_reset();
  end

  always @(posedge rst_core_n) begin
    if (core_reset_end.size() > 0) core_reset_end[core_reset_end.size() - 1] = $realtime;
    core_release_cycle = core_cycle;
    core_armed = 1'b1;
  end

  always @(negedge rst_host_n) host_reset_count++;

  // Count clk_host edges after the release of rst_host_n. A release in the
  // same time step as a clk_host edge is not judged, because either event
  // can come first.
  int host_edges_after_release = 0;
  int host_first_ack_edge = 0;
  bit host_release_tie = 1'b0;
  real host_edge_time = -1.0;
  real host_release_time = -1.0;

  always @(posedge rst_host_n) begin
    host_release_cycle = host_cycle;
    host_armed = 1'b1;
    host_release_time = $realtime;
    host_release_tie = host_edge_time == $realtime;
    host_edges_after_release = 0;
    host_first_ack_edge = 0;
  end

  always @(posedge clk_host) begin
    host_edge_time = $realtime;
    if (host_release_time == $realtime) host_release_tie = 1'b1;
    if (rst_host_n !== 1'b1) host_edges_after_release = 0;
    else if (host_edges_after_release < 1000) host_edges_after_release++;
  end

  function automatic bit core_reset_near(input real start_time, input real end_time);
    real tail = RELEASE_BOUND_NS;
    for (int i = 0; i < core_reset_start.size(); i++) begin
      if (core_reset_start[i] <= end_time && core_reset_end[i] + tail >= start_time) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic real last_core_reset_start();
    if (core_reset_start.size() == 0) return 0.0;
    return core_reset_start[core_reset_start.size() - 1];
  endfunction

  function automatic bit core_in_reset_tail();
    return rst_core_n !== 1'b1 || core_cycle < core_release_cycle + CORE_RESET_TAIL;
  endfunction

  // Port rules during reset
  always @(posedge reg_ack) begin
    if (edge_checks_armed && rst_host_n === 1'b0) fail("reg_ack rose while rst_host_n is asserted");
  end

  always @(posedge sp_ready) begin
    if (edge_checks_armed && rst_core_n === 1'b0) fail("sp_ready rose while rst_core_n is asserted");
  end

  always @(negedge clk_core) begin
    if (core_armed && $isunknown({force_valid, sp_ready})) begin
      fail($sformatf("unknown output after reset: force_valid %b sp_ready %b", force_valid, sp_ready));
    end
    if (edge_checks_armed && rst_core_n === 1'b0 && sp_ready !== 1'b0) fail("sp_ready is 1 while rst_core_n is asserted");
    if (edge_checks_armed && rst_core_n === 1'b0 && force_valid === 1'b1) fail("force_valid is 1 while rst_core_n is asserted");
  end

  always @(negedge clk_host) begin
    if (host_armed && $isunknown({reg_ack, reg_err})) begin
      fail($sformatf("unknown output after reset: reg_ack %b reg_err %b", reg_ack, reg_err));
    end
    if (edge_checks_armed && rst_host_n === 1'b0 && reg_ack !== 1'b0) fail("reg_ack is 1 while rst_host_n is asserted");
    if (host_armed && rst_host_n === 1'b1 && reg_ack === 1'b1 && host_first_ack_edge == 0) begin
      host_first_ack_edge = host_edges_after_release;
      if (!host_release_tie && host_first_ack_edge < HOST_RELEASE_ACK_EDGE) begin
        fail($sformatf("reg_ack at clk_host edge %0d after the release of rst_host_n, before edge %0d",
                       host_first_ack_edge, HOST_RELEASE_ACK_EDGE));
      end
    end
  end

  // Shadow of storage and configuration

  logic [31:0] shadow_value[int];
  logic [31:0] shadow_other[int];
  bit shadow_either[int];
  bit shadow_unknown[int];

  function automatic void shadow_set(input int address, input logic [31:0] value);
    shadow_value[address] = value;
    shadow_either[address] = 1'b0;
    shadow_unknown[address] = 1'b0;
  endfunction

  // Track a word that the bench is about to write for the first time.
  function automatic void shadow_track(input int address);
    if (shadow_value.exists(address)) return;
    shadow_value[address] = '0;
    shadow_either[address] = 1'b0;
    shadow_unknown[address] = 1'b1;
  endfunction

  function automatic bit shadow_known(input int address);
    return shadow_value.exists(address) && !shadow_unknown[address];
  endfunction

  // Either the old or the new value may stand after an access cut short by a
  // reset. A second such write before a read-back leaves the word unknown.
  function automatic void shadow_set_either(input int address, input logic [31:0] value);
    if (!shadow_value.exists(address) || shadow_unknown[address]) return;
    if (shadow_value[address] === value) begin
      shadow_set(address, value);
      return;
    end
    if (shadow_either[address]) begin
      shadow_unknown[address] = 1'b1;
      shadow_either[address] = 1'b0;
      return;
    end
    shadow_other[address] = value;
    shadow_either[address] = 1'b1;
  endfunction

  function automatic logic [31:0] register_read_value(input int address, input logic [31:0] value);
    if (address == ADDR_CTRL) return {31'b0, value[0]};
    if (address == ADDR_PIVOT_MIN) return {7'b0, value[24:0]};
    if (address == ADDR_DROP_LIMIT) return {28'b0, value[3:0]};
    if (address >= ADDR_POSE && address < ADDR_POSE + 12 && address[0]) return {{16{value[15]}}, value[15:0]};
    return value;
  endfunction

  function automatic bit is_storage(input int address);
    return address >= ADDR_COEF && address < ADDR_COEF + 512 || address >= ADDR_MAP && address < ADDR_MAP + 4096;
  endfunction

  function automatic bit is_map(input int address);
    return address >= ADDR_MAP && address < ADDR_MAP + 4096;
  endfunction

  function automatic bit valid_address(input int address);
    if (address <= ADDR_HEADS) return 1'b1;
    if (address >= ADDR_POSE && address < ADDR_POSE + 12) return 1'b1;
    if (address >= ADDR_SETPOINT && address < ADDR_SETPOINT + 6) return 1'b1;
    if (address >= ADDR_FORCE && address < ADDR_FORCE + 6) return 1'b1;
    if (address >= ADDR_STATE && address < ADDR_STATE + 12) return 1'b1;
    return is_storage(address);
  endfunction

  bit servo_enabled_known = 1'b0;

  // Values that the last core reset replaced. A read that the clk_core half
  // performed before the reset may still complete with one of them.
  logic [31:0] before_reset_value[int];
  logic [31:0] before_reset_other[int];
  bit before_reset_any[int];

  function automatic void keep_before_reset(input int address);
    if (!shadow_value.exists(address)) return;
    before_reset_any[address] = shadow_unknown[address];
    before_reset_value[address] = shadow_value[address];
    before_reset_other[address] = shadow_either[address] ? shadow_other[address] : shadow_value[address];
  endfunction

  function automatic bit matches_before_reset(input int address, input logic [31:0] value);
    if (!before_reset_value.exists(address)) return 1'b0;
    return before_reset_any[address] || value === before_reset_value[address] || value === before_reset_other[address];
  endfunction

  function automatic void shadow_core_reset();
    before_reset_value.delete();
    before_reset_other.delete();
    before_reset_any.delete();
    keep_before_reset(ADDR_CTRL);
    keep_before_reset(ADDR_PIVOT_MIN);
    keep_before_reset(ADDR_DROP_LIMIT);
    for (int k = 0; k < 12; k++) keep_before_reset(ADDR_POSE + k);
    shadow_set(ADDR_CTRL, 32'h0);
    shadow_set(ADDR_PIVOT_MIN, 32'h400);
    shadow_set(ADDR_DROP_LIMIT, 32'h4);
    for (int k = 0; k < 12; k++) shadow_set(ADDR_POSE + k, 32'h0);
    servo_enabled_known = 1'b0;
  endfunction

  // Host register port

  bit host_lock = 1'b0;
  bit host_pending = 1'b0;
  bit main_wants_port = 1'b0;
  int host_accesses = 0;

  typedef struct {
    bit err;
    logic [31:0] rdata;
    bit aborted;
    bit core_reset;
    real start_time;
    real end_time;
    longint host_cycles;
  } access_t;

  task automatic host_acquire(input bit priority_caller);
    if (!priority_caller) begin
      while (host_lock || main_wants_port) @(negedge clk_host);
    end else begin
      while (host_lock) @(negedge clk_host);
    end
    host_lock = 1'b1;
  endtask

  task automatic host_release();
    host_lock = 1'b0;
  endtask

  // Present one access now and hold it until reg_ack. A host reset is the only
  // way to give up a request, so the request falls while rst_host_n is low.
  task automatic host_do(input bit write, input logic [15:0] address, input logic [31:0] data,
                         output access_t result);
    int resets = host_reset_count;
    longint started = host_cycle;
    int waited = 0;
    result.err = 1'b0;
    result.rdata = '0;
    result.aborted = 1'b0;
    result.start_time = $realtime;
    while (rst_host_n !== 1'b1) begin
      @(posedge rst_host_n);
      resets = host_reset_count;
      result.start_time = $realtime;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    host_pending = 1'b1;
    forever begin
      @(negedge clk_host);
      if (host_reset_count != resets) begin
        reg_req = 1'b0;
        host_pending = 1'b0;
        result.aborted = 1'b1;
        result.end_time = $realtime;
        result.core_reset = core_reset_near(result.start_time, result.end_time);
        result.host_cycles = host_cycle - started;
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > HOST_TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack %0d clk_host cycles after a %s of 0x%04h", waited, choose(write, "write", "read"), address));
      end
    end
    result.err = reg_err;
    result.rdata = reg_rdata;
    result.end_time = $realtime;
    if (is_storage(address) && !core_reset_near(result.start_time, result.end_time)
        && result.end_time - result.start_time > SAMPLE_CYCLES * core_period + HANDSHAKE_HOST_CYCLES * HOST_PERIOD) begin
      fail($sformatf("%s of 0x%04h took %0.0f ns, more than one sample of %0d cycles", choose(write, "write", "read"),
                     address, result.end_time - result.start_time, SAMPLE_CYCLES));
    end
    @(negedge clk_host);
    if (host_reset_count == resets && reg_ack !== 1'b0) fail($sformatf("reg_ack longer than one cycle at 0x%04h", address));
    reg_req = 1'b0;
    host_pending = 1'b0;
    result.core_reset = core_reset_near(result.start_time, result.end_time);
    result.host_cycles = host_cycle - started;
    host_accesses++;
  endtask

  always @(negedge clk_host) begin
    if (host_armed && !host_pending && reg_ack === 1'b1) fail("reg_ack without a request");
  end

  // Judge an access against the shadow and the register map, and update the
  // shadow. Returns 1 when the access ended normally.
  function automatic bit judge(input bit write, input int address, input logic [31:0] data,
                               input access_t result, input bit servo_off_known, input string origin);
    string what = $sformatf("%s: %s of 0x%04h", origin, choose(write, "write", "read"), address);
    bit refused;
    if (result.aborted) begin
      if (write && valid_address(address)) begin
        if (shadow_value.exists(address)) shadow_set_either(address, register_read_value(address, data));
      end
      return 1'b0;
    end
    if (result.err && result.rdata !== 32'h0) begin
      fail($sformatf("%s ended with reg_err and reg_rdata 0x%08h, not 0", what, result.rdata));
    end
    if (result.core_reset) begin
      if (write && shadow_value.exists(address)) begin
        if (is_storage(address) && !result.err) shadow_set(address, register_read_value(address, data));
        else shadow_set_either(address, register_read_value(address, data));
      end
      if (!write && !result.err) begin
        if (!(result.start_time < last_core_reset_start() && matches_before_reset(address, result.rdata))) begin
          check_read(address, result.rdata, what);
        end
      end
      return !result.err;
    end
    refused = !valid_address(address);
    if (write) begin
      if (address == ADDR_ID || address == ADDR_STATUS || (address >= ADDR_SAMPLES && address <= ADDR_HEADS)) refused = 1'b1;
      if (address >= ADDR_SETPOINT && address < ADDR_STATE + 12) refused = 1'b1;
    end
    if (refused) begin
      if (!result.err) fail($sformatf("%s ended without reg_err", what));
      return 1'b0;
    end
    if (write && (address >= ADDR_COEF && address < ADDR_COEF + 512 || address >= ADDR_POSE && address < ADDR_POSE + 12)) begin
      if (servo_enabled_known && !result.err) fail($sformatf("%s with the servo enabled ended without reg_err", what));
      if (servo_off_known && result.err) fail($sformatf("%s with the servo off ended with reg_err", what));
      if (!result.err && shadow_value.exists(address)) shadow_set(address, register_read_value(address, data));
      return !result.err;
    end
    if (result.err) fail($sformatf("%s ended with reg_err", what));
    if (write) begin
      if (address == ADDR_CTRL || address == ADDR_PIVOT_MIN || address == ADDR_DROP_LIMIT || is_storage(address)) begin
        shadow_set(address, register_read_value(address, data));
      end
      if (address == ADDR_CTRL) servo_enabled_known = data[0];
    end else begin
      check_read(address, result.rdata, what);
    end
    return 1'b1;
  endfunction

  function automatic void check_read(input int address, input logic [31:0] value, input string what);
    if (address == ADDR_ID) begin
      if (value !== ID_VALUE) fail($sformatf("%s returned 0x%08h, expected 0x%08h", what, value, ID_VALUE));
      return;
    end
    if (!shadow_value.exists(address)) return;
    if (shadow_unknown[address]) begin
      shadow_set(address, value);
      return;
    end
    if (value === shadow_value[address]) begin
      shadow_either[address] = 1'b0;
      return;
    end
    if (shadow_either.exists(address) && shadow_either[address] && value === shadow_other[address]) begin
      shadow_set(address, value);
      return;
    end
    if (shadow_either.exists(address) && shadow_either[address]) begin
      fail($sformatf("%s returned 0x%08h, expected the old 0x%08h or the new 0x%08h",
                     what, value, shadow_value[address], shadow_other[address]));
    end
    fail($sformatf("%s returned 0x%08h, expected 0x%08h", what, value, shadow_value[address]));
  endfunction

  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input string origin, output access_t result, output bit ok);
    bit off_known;
    host_acquire(1'b0);
    @(negedge clk_host);
    off_known = !servo_enabled_known && !core_in_reset_tail() && servo_off_known_now();
    host_do(write, address, data, result);
    ok = judge(write, address, data, result, off_known, origin);
    host_release();
  endtask

  // Access from the main sequence, which goes ahead of background traffic.
  task automatic main_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input string origin, output access_t result, output bit ok);
    bit off_known;
    main_wants_port = 1'b1;
    host_acquire(1'b1);
    if (rst_host_n === 1'b1) @(negedge clk_host);
    off_known = !servo_enabled_known && !core_in_reset_tail() && servo_off_known_now();
    host_do(write, address, data, result);
    ok = judge(write, address, data, result, off_known, origin);
    host_release();
    main_wants_port = 1'b0;
  endtask

  task automatic main_write(input logic [15:0] address, input logic [31:0] data);
    access_t result;
    bit ok;
    main_access(1'b1, address, data, "setup", result, ok);
    if (!ok) fail($sformatf("setup write of 0x%04h did not complete", address));
  endtask

  task automatic main_read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    access_t result;
    bit ok;
    main_access(1'b0, address, 32'h0, what, result, ok);
    if (!ok) fail($sformatf("%s: read of 0x%04h did not complete", what, address));
    if (result.rdata !== expected) fail($sformatf("%s: read of 0x%04h returned 0x%08h, expected 0x%08h", what, address, result.rdata, expected));
  endtask

  // Strobes, head stream and setpoints

  logic [7:0] stream_mask = '0;
  logic [31:0] head_current[16];
  logic [31:0] head_start[16];
  logic [31:0] head_target[16];
  int head_steps[8];
  int head_sent[8];
  logic [7:0] head_reached = '0;
  int round_robin = 7;
  bit strobe_request = 1'b0;
  int strobe_high = 0;
  bit strobe_with_setpoint = 1'b0;
  logic [191:0] strobe_setpoint = '0;
  bit strobe_setpoint_drop = 1'b0;
  longint last_strobe_edge = -1000000;
  longint fresh_strobe_edge = -1000000;
  real last_strobe_time = 0.0;
  longint head_words = 0;

  // Extended counts as the head receivers must hold them, and what the last
  // strobe rise latched
  longint head_extended[16];
  logic [7:0] seen_since_rise = '0;
  longint latched_extended[16];
  logic [7:0] latched_seen = '0;

  // Words that go out in consecutive cycles ahead of the round-robin stream,
  // and a word sent at the edge of the strobe rise
  typedef struct {
    int head;
    logic [31:0] word_a;
    logic [31:0] word_b;
  } head_word_t;

  head_word_t word_queue[$];
  bit edge_word_valid = 1'b0;
  head_word_t edge_word;
  int strobe_setpoint_delay = 0;
  int setpoint_countdown = 0;

  typedef struct {
    longint edge_number;
    logic [191:0] value;
  } setpoint_t;

  setpoint_t setpoint_history[$];

  function automatic void record_setpoint(input longint edge_number, input logic [191:0] value);
    setpoint_t entry;
    entry.edge_number = edge_number;
    entry.value = value;
    setpoint_history.push_back(entry);
    while (setpoint_history.size() > 16) void'(setpoint_history.pop_front());
  endfunction

  function automatic logic [191:0] setpoint_at(input longint edge_number);
    logic [191:0] value = '0;
    foreach (setpoint_history[i]) begin
      if (setpoint_history[i].edge_number <= edge_number) value = setpoint_history[i].value;
    end
    return value;
  endfunction

  function automatic void heads_start(input logic [7:0] mask, input logic [31:0] targets[16], input int max_steps);
    stream_mask = mask;
    head_reached = '0;
    for (int h = 0; h < 8; h++) begin
      head_steps[h] = rand_range(1, max_steps);
      head_sent[h] = 0;
      for (int a = 0; a < 2; a++) begin
        head_start[2 * h + a] = head_current[2 * h + a];
        head_target[2 * h + a] = targets[2 * h + a];
      end
    end
  endfunction

  function automatic logic [31:0] ramp_value(input int axis, input int sent, input int steps);
    longint delta = longint'($signed(head_target[axis] - head_start[axis]));
    if (sent >= steps) return head_target[axis];
    return head_start[axis] + 32'(delta * sent / steps);
  endfunction

  // Drive one head word and extend its counts by the rule of the receivers.
  function automatic void put_word(input int h, input logic [31:0] word_a, input logic [31:0] word_b);
    logic [31:0] words[2] = '{word_a, word_b};
    for (int a = 0; a < 2; a++) begin
      logic [31:0] step = words[a] - head_extended[2 * h + a][31:0];
      if (rst_core_n === 1'b1) head_extended[2 * h + a] += longint'($signed(step));
      head_current[2 * h + a] = words[a];
    end
    if (rst_core_n === 1'b1) seen_since_rise[h] = 1'b1;
    head_valid = 1'b1;
    head_tag = 3'(h);
    head_data = {word_b, word_a};
    head_words++;
  endfunction

  function automatic void put_setpoint(input longint edge_number);
    if (sp_ready === 1'b1 && rst_core_n === 1'b1) begin
      sp_valid = 1'b1;
      sp_pose = strobe_setpoint;
      record_setpoint(edge_number, strobe_setpoint);
      strobe_setpoint_drop = 1'b1;
    end
  endfunction

  // Drive the head stream and the strobe from one process, so that the last
  // word before a strobe and the strobe rise keep their order.
  always @(negedge clk_core) begin
    if (strobe_setpoint_drop) begin
      sp_valid = 1'b0;
      strobe_setpoint_drop = 1'b0;
    end
    if (setpoint_countdown > 0) begin
      setpoint_countdown--;
      if (setpoint_countdown == 0) put_setpoint(core_cycle + 1);
    end
    if (strobe_high > 0) begin
      strobe_high--;
      if (strobe_high == 0) servo_strobe = 1'b0;
      head_valid = 1'b0;
    end else if (strobe_request && (head_reached | ~stream_mask) == 8'hFF && word_queue.size() == 0) begin
      longint rise;
      rise = core_cycle + 1;
      servo_strobe = 1'b1;
      strobe_high = 8;
      head_valid = 1'b0;
      if (edge_word_valid) put_word(edge_word.head, edge_word.word_a, edge_word.word_b);
      edge_word_valid = 1'b0;
      latched_extended = head_extended;
      latched_seen = seen_since_rise;
      seen_since_rise = '0;
      stream_mask = '0;
      strobe_request = 1'b0;
      if (rise - last_strobe_edge >= BUSY_CYCLES) fresh_strobe_edge = rise;
      last_strobe_edge = rise;
      last_strobe_time = $realtime + core_period / 2.0;
      if (strobe_with_setpoint && strobe_setpoint_delay == 0) put_setpoint(rise);
      if (strobe_with_setpoint && strobe_setpoint_delay > 0) setpoint_countdown = strobe_setpoint_delay;
      strobe_with_setpoint = 1'b0;
      strobe_setpoint_delay = 0;
    end else if (word_queue.size() > 0) begin
      head_word_t word;
      word = word_queue.pop_front();
      put_word(word.head, word.word_a, word.word_b);
    end else if (stream_mask != 0) begin
      int h;
      h = round_robin;
      do h = (h + 1) % 8; while (!stream_mask[h]);
      round_robin = h;
      if (!head_reached[h]) head_sent[h]++;
      put_word(h, ramp_value(2 * h, head_sent[h], head_steps[h]), ramp_value(2 * h + 1, head_sent[h], head_steps[h]));
      if (head_sent[h] >= head_steps[h]) head_reached[h] = 1'b1;
    end else begin
      head_valid = 1'b0;
    end
  end

  task automatic strobe(input bit with_setpoint, input logic [191:0] setpoint, output longint rise);
    strobe_delayed(with_setpoint, setpoint, 0, rise);
  endtask

  // Raise the strobe, with a setpoint transferred delay edges after the rise.
  task automatic strobe_delayed(input bit with_setpoint, input logic [191:0] setpoint, input int delay,
                                output longint rise);
    int waited = 0;
    strobe_with_setpoint = with_setpoint;
    strobe_setpoint = setpoint;
    strobe_setpoint_delay = delay;
    strobe_request = 1'b1;
    while (strobe_request) begin
      @(negedge clk_core);
      waited++;
      if (waited > 4000) fail($sformatf("heads 0x%02h did not reach their targets for the strobe", stream_mask & ~head_reached));
    end
    rise = last_strobe_edge;
    while (strobe_high > 0) @(negedge clk_core);
  endtask

  task automatic setpoint_send(input logic [191:0] value, output bit sent);
    int waited = 0;
    int resets = core_reset_count;
    sent = 1'b0;
    @(negedge clk_core);
    sp_valid = 1'b1;
    sp_pose = value;
    forever begin
      if (sp_ready === 1'b1 && rst_core_n === 1'b1) begin
        record_setpoint(core_cycle + 1, value);
        @(negedge clk_core);
        sp_valid = 1'b0;
        sent = core_reset_count == resets;
        return;
      end
      @(negedge clk_core);
      waited++;
      if (waited > 1000) fail("sp_ready stayed 0 for 1000 cycles");
    end
  endtask

  // Force monitor

  // Sample sequence case that is running, named in force failures
  string case_name = "";

  function automatic string case_note();
    return (case_name != "") ? {" (case ", case_name, ")"} : "";
  endfunction

  typedef struct {
    logic [143:0] value;
    bit either;
    logic [143:0] other;
    longint strobe_edge;
    string origin;
  } force_t;

  force_t force_queue[$];
  int force_count = 0;
  int worst_latency = 0;
  int last_latency = 0;
  int reset_worst_latency = 0;
  logic [143:0] last_force = '0;
  bit force_took_other = 1'b0;

  function automatic string force_text(input logic [143:0] value);
    return $sformatf("%06h %06h %06h %06h %06h %06h", value[23:0], value[47:24], value[71:48],
                     value[95:72], value[119:96], value[143:120]);
  endfunction

  always @(negedge clk_core) begin
    if (force_valid === 1'b1 && rst_core_n === 1'b1) begin
      longint edge_number;
      longint latency;
      force_t expected;
      edge_number = core_cycle + 1;
      latency = edge_number - fresh_strobe_edge;
      if (fresh_strobe_edge < 0 || latency > LATENCY_BOUND) begin
        fail($sformatf("force command %s at edge %0d is %0d cycles after the strobe rise at edge %0d, bound %0d",
                       force_text(force_cmd), edge_number, latency, fresh_strobe_edge, LATENCY_BOUND));
      end
      if (force_queue.size() == 0) begin
        fail($sformatf("unexpected force command %s at edge %0d, %0d cycles after the strobe rise at edge %0d%s", force_text(force_cmd),
                       edge_number, edge_number - last_strobe_edge, last_strobe_edge, case_note()));
      end
      expected = force_queue.pop_front();
      if (force_cmd !== expected.value && !(expected.either && force_cmd === expected.other)) begin
        if (expected.either) begin
          fail($sformatf("force command %s, expected %s or %s (%s, strobe rise at edge %0d)", force_text(force_cmd),
                         force_text(expected.value), force_text(expected.other), expected.origin, expected.strobe_edge));
        end
        fail($sformatf("force command %s, expected %s (%s, strobe rise at edge %0d)",
                       force_text(force_cmd), force_text(expected.value), expected.origin, expected.strobe_edge));
      end
      force_took_other = expected.either && force_cmd !== expected.value;
      force_count++;
      last_latency = int'(latency);
      if (last_latency > worst_latency) worst_latency = last_latency;
      if (last_latency > reset_worst_latency) reset_worst_latency = last_latency;
      last_force = force_cmd;
      $display("force %0d at edge %0d: %s, latency %0d cycles", force_count, edge_number, force_text(force_cmd), latency);
    end
    if (force_queue.size() > 0 && core_cycle + 1 - force_queue[0].strobe_edge > LATENCY_BOUND) begin
      fail($sformatf("no force command %0d cycles after the strobe rise at edge %0d (%s, expected %s)",
                     LATENCY_BOUND, force_queue[0].strobe_edge, force_queue[0].origin, force_text(force_queue[0].value)));
    end
  end

  // force_cmd holds its value from one command to the next, so it may change
  // only with force_valid. A core reset may clear it.
  logic [143:0] force_held = '0;
  bit force_held_known = 1'b0;

  always @(negedge clk_core) begin
    if (!core_armed || rst_core_n !== 1'b1) begin
      force_held_known = 1'b0;
    end else begin
      if (force_held_known && force_valid !== 1'b1 && force_cmd !== force_held) begin
        fail($sformatf("force_cmd changed from %s to %s without force_valid at edge %0d, %0d cycles after the strobe rise at edge %0d%s",
                       force_text(force_held), force_text(force_cmd), core_cycle + 1, core_cycle + 1 - last_strobe_edge,
                       last_strobe_edge, case_note()));
      end
      force_held = force_cmd;
      force_held_known = 1'b1;
    end
  end

  function automatic void expect_force(input logic [143:0] value, input longint strobe_edge, input string origin);
    force_t entry;
    entry.value = value;
    entry.either = 1'b0;
    entry.other = value;
    entry.strobe_edge = strobe_edge;
    entry.origin = origin;
    force_queue.push_back(entry);
  endfunction

  // Expect one of two commands, for a sample whose inputs the order of two
  // requests leaves open
  function automatic void expect_force_either(input logic [143:0] value, input logic [143:0] other,
                                              input longint strobe_edge, input string origin);
    expect_force(value, strobe_edge, origin);
    force_queue[force_queue.size() - 1].either = 1'b1;
    force_queue[force_queue.size() - 1].other = other;
  endfunction

  // Clear what a core reset clears in the bench's own view.
  function automatic void on_core_reset();
    force_queue.delete();
    last_strobe_edge = -1000000;
    fresh_strobe_edge = -1000000;
    last_force = '0;
    last_latency = 0;
    reset_worst_latency = 0;
    record_setpoint(core_cycle + 1, '0);
    for (int i = 0; i < 16; i++) begin
      head_current[i] = '0;
      head_start[i] = '0;
      head_extended[i] = 0;
    end
    for (int h = 0; h < 8; h++) head_sent[h] = 0;
    head_reached = '0;
    seen_since_rise = '0;
    shadow_core_reset();
  endfunction

  // Reset drivers

  task automatic wait_time(input real nanoseconds);
    #(nanoseconds);
  endtask

  // Assert the chosen resets now and hold each for host_cycles clk_host
  // periods.
  task automatic reset_hold(input bit core, input bit host, input int host_cycles, input real host_skew);
    real length = host_cycles * HOST_PERIOD;
    fork
      if (core) begin
        rst_core_n = 1'b0;
        wait_time(length);
        rst_core_n = 1'b1;
      end
      if (host) begin
        wait_time(host_skew);
        rst_host_n = 1'b0;
        wait_time(length);
        rst_host_n = 1'b1;
      end
    join
  endtask

  // Assert the chosen resets at a random point inside the current clk_core
  // cycle and hold each for host_cycles clk_host periods.
  task automatic reset_pulse(input bit core, input bit host, input int host_cycles, input real host_skew);
    wait_time(0.001 * rand_range(1, int'(core_period * 1000.0) - 1));
    reset_hold(core, host, host_cycles, host_skew);
  endtask

  // Directed scenario

  // Heads 0 to 2 stand still and carry the identity Jacobian, so every
  // accepted sample has d_pose = 0 and the force is sat24(rnd12(D e)).
  logic [31:0] coef_image[512];
  logic signed [47:0] pose_image[6];
  logic [31:0] still_target[16];
  int head_x[8];
  int head_y[8];

  function automatic int node_address(input int plate, input int row, input int column);
    return ADDR_MAP + 'h400 * plate + 32 * row + column;
  endfunction

  function automatic int plate_of(input int x, input int y);
    return 2 * (y < 0 ? 1 : 0) + (x >= 0 ? 1 : 0);
  endfunction

  function automatic void build_images();
    for (int i = 0; i < 512; i++) coef_image[i] = {$urandom} & 32'h0003_FFFF ^ 32'hA500_0000;
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 6; k++) coef_image[COEF_H + 6 * i + k] = (i == k) ? 32'h0001_0000 : 32'h0;
    end
    for (int j = 0; j < 64; j++) coef_image[COEF_RAMP + j] = 32'h0001_0000;
    for (int i = COEF_A; i < COEF_D; i++) coef_image[i] = 32'h0;
    for (int m = 0; m < 6; m++) begin
      for (int k = 0; k < 6; k++) begin
        int value = 0;
        if (k == m) value = 4096 + 640 * m;
        else if (k == (m + 1) % 6) value = -1500 + 300 * m;
        else if (k == (m + 3) % 6) value = 777;
        coef_image[COEF_D + 6 * m + k] = 32'(value);
      end
    end
    pose_image[0] = 48'sh0000_2345_6780;
    pose_image[1] = -48'sh0000_1234_5670;
    pose_image[2] = 48'sh0000_0012_3456;
    pose_image[3] = 48'sh0001_0000_0100;
    pose_image[4] = -48'sh0000_0765_4321;
    pose_image[5] = 48'sh0000_0000_ABCD;
    for (int h = 0; h < 8; h++) begin
      int plate = h % 4;
      int u = (h + 1) * (1 << 22) + 4567 * (h + 3) * 16;
      int v = (2 * h + 1) * (1 << 21) + 3001 * (h + 1) * 16;
      head_x[h] = (plate % 2 == 1) ? u : u - (1 << 27);
      head_y[h] = (plate < 2) ? v : v - (1 << 27);
      coef_image[COEF_OFFSET + 2 * h] = 32'(head_x[h] - int'(pose_image[0] >>> 4));
      coef_image[COEF_OFFSET + 2 * h + 1] = 32'(head_y[h] - int'(pose_image[1] >>> 4));
      still_target[2 * h] = 32'h0123_4567 + 32'h0101_0101 * h;
      still_target[2 * h + 1] = 32'h2345_6789 - 32'h0011_1111 * h;
    end
  endfunction

  function automatic logic [143:0] servo_force(input logic [191:0] setpoint);
    logic [143:0] value;
    for (int m = 0; m < 6; m++) begin
      longint acc = 0;
      for (int k = 0; k < 6; k++) begin
        longint error = sat(longint'($signed(setpoint[32 * k +: 32])) - longint'(pose_image[k]), 25);
        longint coefficient = longint'($signed(coef_image[COEF_D + 6 * m + k][17:0]));
        acc += coefficient * error;
      end
      value[24 * m +: 24] = 24'(sat(rnd(acc, 12), 24));
    end
    return value;
  endfunction

  function automatic logic [191:0] random_setpoint();
    logic [191:0] value;
    for (int k = 0; k < 6; k++) begin
      longint offset;
      case ($urandom_range(0, 9))
        0: offset = longint'($signed($urandom));
        1, 2: offset = rand_range(-(1 << 22), 1 << 22);
        default: offset = rand_range(-(1 << 16), 1 << 16);
      endcase
      value[32 * k +: 32] = 32'(longint'(pose_image[k]) + offset);
    end
    return value;
  endfunction

  // The nodes that a head's interpolation reads.
  function automatic void head_nodes(input int h, output int nodes[4]);
    int plate = plate_of(head_x[h], head_y[h]);
    int u = head_x[h] & 32'h07FF_FFFF;
    int v = head_y[h] & 32'h07FF_FFFF;
    int column = u >> 22;
    int row = v >> 22;
    if (column > 30) column = 30;
    if (row > 30) row = 30;
    nodes[0] = node_address(plate, row, column);
    nodes[1] = node_address(plate, row, column + 1);
    nodes[2] = node_address(plate, row + 1, column);
    nodes[3] = node_address(plate, row + 1, column + 1);
  endfunction

  task automatic load_images();
    int nodes[4];
    $display("setup: loading 512 coefficient words and the head map nodes");
    for (int i = 0; i < 512; i++) begin
      shadow_track(ADDR_COEF + i);
      main_write(ADDR_COEF + 16'(i), coef_image[i]);
    end
    for (int h = 0; h < 8; h++) begin
      head_nodes(h, nodes);
      for (int n = 0; n < 4; n++) begin
        if (!shadow_known(nodes[n])) shadow_track(nodes[n]);
        if (!shadow_known(nodes[n])) main_write(16'(nodes[n]), {$urandom} & 32'h00FF_00FF ^ 32'hFFC0_FFC0);
      end
    end
  endtask

  // Unused coefficient words and head offsets hold values that differ from
  // each other, so a read that returns the wrong word is seen.
  function automatic int distinct_coefficient();
    return ADDR_COEF + rand_range(COEF_D + 36, 511);
  endfunction

  // Map nodes that no head reads: rows 16 to 31 of every plate.
  function automatic int free_node();
    return node_address(rand_range(0, 3), rand_range(16, 31), rand_range(0, 31));
  endfunction

  // Background servo traffic

  bit servo_run = 1'b0;
  bit servo_parked = 1'b1;
  bit servo_hold = 1'b0;
  bit servo_check = 1'b1;
  int servo_samples = 0;
  int servo_setups = 0;
  longint servo_rise = -1000000;
  logic [31:0] walk_target[16];

  function automatic bit servo_off_known_now();
    return core_cycle > servo_rise + BUSY_CYCLES || servo_rise < 0;
  endfunction

  task automatic servo_write(input logic [15:0] address, input logic [31:0] data, input int resets, output bit ok);
    access_t result;
    ok = 1'b0;
    while (core_reset_count == resets) begin
      host_access(1'b1, address, data, "servo setup", result, ok);
      if (ok) return;
      if (!result.aborted && !result.core_reset) fail($sformatf("servo setup write of 0x%04h refused", address));
    end
  endtask

  task automatic servo_read(input logic [15:0] address, input logic [31:0] expected, input int resets, input string what);
    access_t result;
    bit ok;
    host_access(1'b0, address, 32'h0, what, result, ok);
    if (!ok || result.aborted || core_reset_count != resets) return;
    if (result.rdata !== expected) begin
      fail($sformatf("%s: read of 0x%04h returned 0x%08h, expected 0x%08h", what, address, result.rdata, expected));
    end
  endtask

  task automatic servo_loop();
    bit first = 1'b1;
    bit need_setup = 1'b1;
    int resets = -1;
    int rotation = 0;
    logic [31:0] samples_base = '0;
    bit samples_known = 1'b0;
    int samples_since = 0;
    forever begin
      logic [7:0] mask;
      logic [31:0] targets[16];
      logic [191:0] used;
      longint rise;
      bit ok;
      bit with_setpoint;
      logic [191:0] setpoint;
      int setpoints;

      servo_parked = 1'b1;
      while (!servo_run) @(negedge clk_core);
      servo_parked = 1'b0;

      // Reload pose and enable after every core reset.
      if (need_setup || resets != core_reset_count) begin
        while (servo_hold || core_in_reset_tail()) @(negedge clk_core);
        resets = core_reset_count;
        for (int k = 0; k < 12 && core_reset_count == resets; k++) begin
          logic [47:0] pose = pose_image[k / 2];
          servo_write(ADDR_POSE + 16'(k), (k % 2 == 0) ? pose[31:0] : {16'h0, pose[47:32]}, resets, ok);
        end
        if (core_reset_count == resets) servo_write(ADDR_CTRL, 32'h1, resets, ok);
        if (core_reset_count != resets) continue;
        need_setup = 1'b0;
        first = 1'b1;
        samples_known = 1'b0;
        servo_setups++;
        $display("servo: pose loaded and servo enabled (setup %0d)", servo_setups);
      end

      // One sample interval, with heads 3 to 7 moving and one of them
      // sometimes silent.
      mask = 8'hFF;
      if ($urandom_range(0, 4) == 0) mask[rand_range(3, 7)] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (i < 6) begin
          targets[i] = still_target[i];
        end else begin
          walk_target[i] = walk_target[i] + 32'(rand_range(-3000, 3000));
          targets[i] = walk_target[i];
        end
      end
      heads_start(mask, targets, 6);
      setpoints = rand_range(0, 2);
      for (int n = 0; n < setpoints && core_reset_count == resets; n++) begin
        repeat (rand_range(5, 600)) @(negedge clk_core);
        setpoint_send(random_setpoint(), ok);
      end
      while (core_cycle + 1 < servo_rise + SAMPLE_CYCLES && core_reset_count == resets) @(negedge clk_core);
      repeat (rand_range(0, 150)) @(negedge clk_core);
      if (core_reset_count != resets) continue;
      with_setpoint = $urandom_range(0, 3) == 0;
      setpoint = random_setpoint();
      strobe(with_setpoint, setpoint, rise);
      if (core_reset_count != resets) continue;
      servo_rise = rise;
      used = setpoint_at(rise);
      if (first) begin
        last_force = '0;
        $display("servo: strobe at edge %0d, first sample after enable, no command expected", rise);
      end else begin
        expect_force(servo_force(used), rise, $sformatf("servo sample at edge %0d", rise));
        servo_samples++;
        samples_since++;
        $display("servo: strobe at edge %0d, heads 0x%02h, setpoint %s", rise, mask,
                 choose(with_setpoint, "at the strobe edge", "held"));
      end

      // Read back the sample once the engine is quiet.
      while (core_cycle < rise + QUIET_CYCLES && core_reset_count == resets) @(negedge clk_core);
      if (core_reset_count != resets || !servo_check) begin
        first = 1'b0;
        continue;
      end
      begin
        logic [23:0] valid_bits;
        for (int h = 0; h < 8; h++) valid_bits[2 * h +: 2] = {2{mask[h]}};
        servo_read(ADDR_HEADS, {8'h0, valid_bits, mask}, resets, "HEADS after a sample");
        servo_read(ADDR_STATUS, 32'h0, resets, "STATUS with the servo enabled");
        servo_read(ADDR_LATENCY, {16'(reset_worst_latency), 16'(last_latency)}, resets, "LATENCY");
        case (rotation % 4)
          0: for (int k = 0; k < 6; k++) servo_read(ADDR_SETPOINT + 16'(k), used[32 * k +: 32], resets, "SETPOINT");
          1: for (int m = 0; m < 6; m++) servo_read(ADDR_FORCE + 16'(m), {{8{last_force[24 * m + 23]}}, last_force[24 * m +: 24]}, resets, "FORCE");
          2: for (int j = 0; j < 12; j += 3) servo_read(ADDR_STATE + 16'(j), 32'h0, resets, "STATE");
          default: for (int k = 0; k < 12; k += 5) begin
            logic [47:0] pose = pose_image[k / 2];
            servo_read(ADDR_POSE + 16'(k), (k % 2 == 0) ? pose[31:0] : {{16{pose[47]}}, pose[47:32]}, resets, "POSE");
          end
        endcase
        rotation++;
        if (!first) begin
          access_t result;
          host_access(1'b0, ADDR_SAMPLES, 32'h0, "SAMPLES", result, ok);
          if (ok && core_reset_count == resets) begin
            if (samples_known && result.rdata - samples_base != 32'(samples_since)) begin
              fail($sformatf("SAMPLES moved from %0d to %0d over %0d accepted samples", samples_base, result.rdata, samples_since));
            end
            samples_base = result.rdata;
            samples_known = 1'b1;
            samples_since = 0;
          end
        end
      end
      first = 1'b0;
    end
  endtask

  // Background register traffic

  bit traffic_run = 1'b0;
  bit traffic_pause = 1'b0;
  bit traffic_parked = 1'b1;
  int traffic_count = 0;

  task automatic traffic_loop();
    forever begin
      access_t result;
      bit ok;
      int choice;
      int address;
      logic [31:0] data;
      int known[$];
      traffic_parked = 1'b1;
      while (!traffic_run || traffic_pause) @(negedge clk_host);
      traffic_parked = 1'b0;
      choice = $urandom_range(0, 99);
      data = $urandom;
      if (choice < 30) begin
        host_access(1'b0, ADDR_COEF + 16'($urandom_range(0, 511)), 32'h0, "traffic", result, ok);
      end else if (choice < 50) begin
        foreach (shadow_value[a]) if (is_map(a) && shadow_known(a)) known.push_back(a);
        address = known.size() > 0 ? known[$urandom_range(0, known.size() - 1)] : free_node();
        host_access(1'b0, 16'(address), 32'h0, "traffic", result, ok);
      end else if (choice < 65) begin
        address = free_node();
        shadow_track(address);
        host_access(1'b1, 16'(address), data, "traffic", result, ok);
      end else if (choice < 72) begin
        host_access(1'b0, ADDR_ID, 32'h0, "traffic", result, ok);
      end else if (choice < 82) begin
        int registers[5] = '{ADDR_CTRL, ADDR_PIVOT_MIN, ADDR_DROP_LIMIT, ADDR_POSE + 2, ADDR_POSE + 7};
        host_access(1'b0, 16'(registers[$urandom_range(0, 4)]), 32'h0, "traffic", result, ok);
      end else if (choice < 87) begin
        if ($urandom_range(0, 1) == 0) host_access(1'b1, ADDR_PIVOT_MIN, data & 32'h0003_FFFF, "traffic", result, ok);
        else host_access(1'b1, ADDR_DROP_LIMIT, data, "traffic", result, ok);
      end else if (choice < 92) begin
        int invalid[6] = '{'h000B, 'h001C, 'h0026, 'h00FF, 'h1200, 'h3000};
        bit write = $urandom_range(0, 1) == 1;
        address = invalid[$urandom_range(0, 5)];
        if (address == 'h3000) address += int'($urandom_range(0, 'hCFFF));
        host_access(write, 16'(address), data, "traffic", result, ok);
      end else if (choice < 96) begin
        int read_only[5] = '{ADDR_ID, ADDR_STATUS, ADDR_SAMPLES, ADDR_FORCE + 3, ADDR_STATE + 11};
        host_access(1'b1, 16'(read_only[$urandom_range(0, 4)]), data, "traffic", result, ok);
      end else begin
        // Rewrite a coefficient with its own value, so that a write that is
        // let through while the servo is off changes nothing.
        address = ADDR_COEF + int'($urandom_range(0, 511));
        host_access(1'b1, 16'(address), shadow_value[address], "traffic", result, ok);
      end
      traffic_count++;
      repeat ($urandom_range(0, 12)) @(negedge clk_host);
    end
  endtask

  // Read every word of the shadow and every register whose value is known.
  task automatic check_storage(input string what);
    int addresses[$];
    access_t result;
    bit ok;
    foreach (shadow_value[a]) addresses.push_back(a);
    $display("%s: reading back %0d words and registers", what, addresses.size());
    foreach (addresses[i]) begin
      if (!shadow_known(addresses[i])) continue;
      main_access(1'b0, 16'(addresses[i]), 32'h0, what, result, ok);
      if (!ok) fail($sformatf("%s: read of 0x%04h did not complete", what, addresses[i]));
    end
  endtask

  // Configuration that an access cut short by the reset may have written is
  // judged against the shadow, which the reset itself set to reset values.
  task automatic shadow_read(input logic [15:0] address, input string what);
    access_t result;
    bit ok;
    main_access(1'b0, address, 32'h0, what, result, ok);
    if (!ok) fail($sformatf("%s: read of 0x%04h did not complete", what, address));
  endtask

  task automatic check_core_reset_values(input bit full);
    $display("reset values: checking the register map after a core reset");
    main_read_expect(ADDR_ID, ID_VALUE, "ID after core reset");
    shadow_read(ADDR_CTRL, "CTRL after core reset");
    main_read_expect(ADDR_STATUS, 32'h1, "STATUS after core reset");
    main_read_expect(ADDR_STICKY, 32'h0, "STICKY after core reset");
    shadow_read(ADDR_PIVOT_MIN, "PIVOT_MIN after core reset");
    shadow_read(ADDR_DROP_LIMIT, "DROP_LIMIT after core reset");
    main_read_expect(ADDR_SAMPLES, 32'h0, "SAMPLES after core reset");
    main_read_expect(ADDR_DROPS, 32'h0, "DROPS after core reset");
    main_read_expect(ADDR_IGNORED, 32'h0, "IGNORED after core reset");
    main_read_expect(ADDR_LATENCY, 32'h0, "LATENCY after core reset");
    main_read_expect(ADDR_HEADS, 32'h0, "HEADS after core reset");
    for (int k = 0; k < 12; k += full ? 1 : 5) shadow_read(ADDR_POSE + 16'(k), "POSE after core reset");
    for (int k = 0; k < 6; k += full ? 1 : 5) main_read_expect(ADDR_SETPOINT + 16'(k), 32'h0, "SETPOINT after core reset");
    for (int m = 0; m < 6; m += full ? 1 : 5) main_read_expect(ADDR_FORCE + 16'(m), 32'h0, "FORCE after core reset");
    for (int j = 0; j < 12; j += full ? 1 : 11) main_read_expect(ADDR_STATE + 16'(j), 32'h0, "STATE after core reset");
  endtask

  task automatic traffic_start();
    traffic_run = 1'b1;
    servo_run = 1'b1;
  endtask

  task automatic traffic_stop();
    traffic_run = 1'b0;
    servo_run = 1'b0;
    while (!traffic_parked || !servo_parked) @(negedge clk_core);
    repeat (LATENCY_BOUND + 20) @(negedge clk_core);
  endtask

  task automatic run_samples(input int samples);
    int target = servo_samples + samples;
    longint limit = core_cycle + longint'(samples + 3) * (SAMPLE_CYCLES + 1500);
    while (servo_samples < target) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail($sformatf("servo traffic made %0d of %0d samples", samples - (target - servo_samples), samples));
    end
  endtask

  // The first access after a reset ends, presented at the release itself.
  task automatic first_access_after(input bit core, input bit host, input int address, input real delay,
                                    input string what);
    access_t result;
    bit ok;
    longint late = 0;
    if (host) @(negedge rst_host_n);
    else @(negedge rst_core_n);
    traffic_pause = 1'b1;
    main_wants_port = 1'b1;
    if (host) @(posedge rst_host_n);
    else @(posedge rst_core_n);
    wait_time(delay);
    while (host_lock) begin
      @(negedge clk_host);
      late++;
    end
    host_lock = 1'b1;
    host_do(1'b0, 16'(address), 32'h0, result);
    ok = judge(1'b0, address, 32'h0, result, 1'b0, what);
    host_release();
    main_wants_port = 1'b0;
    if (host && !core && (!ok || result.err)) fail($sformatf("%s: first read after the host reset did not return its data", what));
    $display("%s: read of 0x%04h presented %0d clk_host cycles after the release, %s, 0x%08h", what, address, late,
             choose(result.err, "reg_err", "data"), result.rdata);
  endtask

  function automatic string reset_name(input bit core, input bit host);
    if (core && host) return "core and host";
    return choose(core, "core", "host");
  endfunction

  // Reset in the middle of servo and register traffic.
  task automatic reset_mid_traffic(input bit core, input bit host, input int host_cycles);
    int address = distinct_coefficient();
    $display("phase: %s reset in mid-traffic, %0d clk_host cycles", reset_name(core, host), host_cycles);
    traffic_start();
    run_samples(1);
    repeat (rand_range(10, SAMPLE_CYCLES)) @(negedge clk_core);
    servo_hold = 1'b1;
    fork
      reset_pulse(core, host, host_cycles, 0.0);
      first_access_after(core, host, address, 0.0, "first read after the reset");
    join
    while (!traffic_parked) @(negedge clk_host);
    if (core) check_core_reset_values(1'b1);
    traffic_pause = 1'b0;
    servo_hold = 1'b0;
    run_samples(2);
    traffic_stop();
  endtask

  // Minimum-length resets from a random state of the traffic.
  task automatic reset_minimum(input bit core, input bit host, input int count);
    $display("phase: %0d minimum-length %s resets from a random state", count, reset_name(core, host));
    traffic_start();
    for (int n = 0; n < count; n++) begin
      real skew = 0.0;
      int length = RESET_MIN_HOST_CYCLES;
      repeat (rand_range(50, SAMPLE_CYCLES)) @(negedge clk_core);
      servo_hold = 1'b1;
      // Some of the paired resets start apart, each still at the minimum.
      if (core && host && n % 2 == 1) skew = 0.001 * rand_range(1, int'(3.0 * HOST_PERIOD * 1000.0));
      fork
        reset_pulse(core, host, length, skew);
        first_access_after(core, host, distinct_coefficient(), 0.0, $sformatf("minimum reset %0d", n));
      join
      while (!traffic_parked) @(negedge clk_host);
      if (core) check_core_reset_values(n == 0);
      traffic_pause = 1'b0;
      servo_hold = 1'b0;
      run_samples(1);
    end
    run_samples(1);
    traffic_stop();
  endtask

  // A reset asserted at every clk_core cycle of one register access, write
  // and read, then the word, its neighbours and a first access checked.
  task automatic reset_sweep(input bit core, input bit host);
    access_t result;
    bit ok;
    int span;
    int address;
    int cut_short = 0;
    int completed = 0;
    address = free_node();
    shadow_track(address);
    main_access(1'b1, 16'(address), 32'h1234_5678, "sweep set-up", result, ok);
    main_access(1'b0, 16'(address), 32'h0, "sweep set-up", result, ok);
    span = int'(result.host_cycles * HOST_PERIOD / core_period) + 4;
    $display("phase: %s reset at each of %0d clk_core cycles of a map access (one access takes %0d clk_host cycles)",
             reset_name(core, host), span, result.host_cycles);
    for (int offset = 0; offset < span; offset++) begin
      for (int write = 1; write >= 0; write--) begin
        int plate = rand_range(0, 3);
        int row = rand_range(16, 30);
        int column = rand_range(1, 30);
        int target = node_address(plate, row, column);
        int neighbours[4] = '{target - 1, target + 1, node_address(plate, row ^ 1, column), node_address(plate, row + 1, column)};
        logic [31:0] data = $urandom;
        foreach (neighbours[i]) begin
          if (!shadow_known(neighbours[i])) begin
            shadow_track(neighbours[i]);
            main_access(1'b1, 16'(neighbours[i]), $urandom, "sweep neighbour", result, ok);
          end
        end
        if (!shadow_known(target)) begin
          shadow_track(target);
          main_access(1'b1, 16'(target), $urandom, "sweep word", result, ok);
        end
        main_wants_port = 1'b1;
        host_acquire(1'b1);
        @(negedge clk_host);
        fork
          begin
            host_do(write[0], 16'(target), data, result);
            ok = judge(write[0], target, data, result, 1'b0, $sformatf("sweep offset %0d", offset));
          end
          begin
            repeat (offset) @(negedge clk_core);
            reset_pulse(core, host, RESET_MIN_HOST_CYCLES, 0.0);
          end
        join
        if (result.aborted || result.err) cut_short++;
        else completed++;

        // Present a read of a neighbour as soon as the port is free, which
        // is the release itself when the reset dropped the access.
        host_do(1'b0, 16'(neighbours[0]), 32'h0, result);
        ok = judge(1'b0, neighbours[0], 32'h0, result, 1'b0, $sformatf("sweep offset %0d, read at the release", offset));
        if (host && !core && !ok) fail($sformatf("sweep offset %0d: read at the release of the host reset failed", offset));
        host_release();
        main_wants_port = 1'b0;
        while (core_in_reset_tail()) @(negedge clk_core);
        main_access(1'b0, 16'(target), 32'h0, $sformatf("sweep offset %0d, written word", offset), result, ok);
        foreach (neighbours[i]) begin
          main_access(1'b0, 16'(neighbours[i]), 32'h0, $sformatf("sweep offset %0d, neighbour", offset), result, ok);
        end
      end
    end
    $display("sweep: %0d accesses cut short by the reset, %0d completed", cut_short, completed);
  endtask

  // A coefficient write that the enabled servo refuses, with a minimum core
  // reset asserted at each clk_core cycle from the request to past its
  // decode, at one phase within the cycle drawn from the seed. The reset may
  // neither let the write through nor write the word, so each step writes
  // a fresh old word with the servo off and reads it back after the reset.
  localparam int REFUSED_WRITE_STEPS = 15;

  task automatic refused_write_at_core_reset();
    real phase = 0.001 * rand_range(0, int'(core_period * 1000.0) - 1);
    $display("phase: core reset at each of %0d clk_core cycles of a refused coefficient write, %0.3f ns into the cycle",
             REFUSED_WRITE_STEPS, phase);
    main_write(ADDR_CTRL, 32'h0);
    wait_quiet();
    servo_hold = 1'b1;
    servo_run = 1'b1;
    for (int step = 0; step < REFUSED_WRITE_STEPS; step++) begin
      access_t result;
      bit ok;
      int word = rand_range(COEF_D + 36, COEF_OFFSET - 1);
      logic [31:0] old_word = $urandom;
      logic [31:0] new_word = ~old_word;
      real delay = step * core_period + phase;
      int setups = servo_setups;
      longint enabled;
      string what = $sformatf("core reset %0.2f ns after a refused write of 0x%08h", delay, new_word);

      // Write the old word with the servo off
      while (core_in_reset_tail()) @(negedge clk_core);
      main_write(ADDR_COEF + 16'(word), old_word);
      coef_image[word] = old_word;

      // Let the servo traffic enable the servo and strobe
      servo_hold = 1'b0;
      while (servo_setups == setups) @(negedge clk_core);
      enabled = core_cycle;
      while (last_strobe_edge < enabled) @(negedge clk_core);
      repeat (rand_range(0, 300)) @(negedge clk_core);
      servo_hold = 1'b1;

      // Present the new word and assert the reset delay ns later
      main_wants_port = 1'b1;
      host_acquire(1'b1);
      @(negedge clk_host);
      if (!servo_enabled_known) fail($sformatf("%s: the servo is not enabled, the set-up needs it", what));
      fork
        host_do(1'b1, ADDR_COEF + 16'(word), new_word, result);
        begin
          wait_time(delay);
          reset_hold(1'b1, 1'b0, RESET_MIN_HOST_CYCLES, 0.0);
        end
      join
      host_release();
      main_wants_port = 1'b0;
      if (!result.err || result.rdata !== 32'h0) begin
        fail($sformatf("%s: the write to 0x%04h ended with reg_err %0d and reg_rdata 0x%08h, expected reg_err and 0",
                       what, ADDR_COEF + word, result.err, result.rdata));
      end

      // Read the word back with the servo off after the reset. Let the
      // release be recorded before the tail is measured from it.
      @(negedge clk_core);
      while (core_in_reset_tail()) @(negedge clk_core);
      main_access(1'b0, ADDR_COEF + 16'(word), 32'h0, what, result, ok);
      if (!ok) fail($sformatf("%s: read of 0x%04h did not complete", what, ADDR_COEF + word));
      $display("refused write %0d: 0x%08h to 0x%04h with a core reset %0.2f ns after the request, reg_err, the word reads 0x%08h",
               step, new_word, ADDR_COEF + word, delay, result.rdata);
    end
    servo_run = 1'b0;
    servo_hold = 1'b0;
    while (!servo_parked) @(negedge clk_core);
    repeat (LATENCY_BOUND + 20) @(negedge clk_core);
  endtask

  // First access presented at the release of a minimum reset, swept over the
  // phase of the release against clk_host. After every second core reset the
  // read comes just after the bound instead, and must complete normally.
  task automatic reset_release_access(input bit core, input bit host, input int count);
    $display("phase: access presented at the release of %0d %s resets", count, reset_name(core, host));
    for (int n = 0; n < count; n++) begin
      int address = (n % 2 == 0) ? distinct_coefficient() : ADDR_ID;
      real delay = (core && n % 2 == 1) ? RELEASE_BOUND_NS + 0.5 : 0.0;
      fork
        reset_pulse(core, host, RESET_MIN_HOST_CYCLES, 0.0);
        first_access_after(core, host, address, delay, $sformatf("release %0d, read %0.1f ns after it", n, delay));
      join
      traffic_pause = 1'b0;
      repeat (rand_range(0, 3)) @(negedge clk_core);
    end
  endtask

  // An access presented while the core domain is held in reset.
  task automatic access_in_core_reset(input bit host_too);
    access_t result;
    bit ok;
    int target = free_node();
    logic [31:0] original;
    $display("phase: register accesses while the core domain is in reset%s", choose(host_too, " (host released first)", ""));
    if (!shadow_known(target)) begin
      shadow_track(target);
      main_access(1'b1, 16'(target), 32'h5A5A_0F0F, "in-reset set-up", result, ok);
    end
    original = shadow_value[target];
    main_wants_port = 1'b1;

    // Assert inside a clk_core cycle, as reset_pulse does, so that the
    // checks at the clock edges never race the reset.
    wait_time(0.001 * rand_range(1, int'(core_period * 1000.0) - 1));
    rst_core_n = 1'b0;
    if (host_too) rst_host_n = 1'b0;
    repeat (RESET_MIN_HOST_CYCLES) @(negedge clk_host);
    host_acquire(1'b1);

    // Present the first read at the host release, where the refusal is the
    // fastest response that the port can give
    if (host_too) rst_host_n = 1'b1;
    else repeat (3) @(negedge clk_host);
    host_do(1'b0, ADDR_ID, 32'h0, result);
    if (!result.err || result.rdata !== 32'h0) fail($sformatf("read of ID during core reset ended with reg_err %0d, reg_rdata 0x%08h", result.err, result.rdata));
    if (host_too) $display("read presented at the host release: reg_ack at clk_host edge %0d after the release", host_first_ack_edge);
    host_do(1'b1, 16'(target), 32'hDEAD_BEEF, result);
    if (!result.err) fail("map write during core reset ended without reg_err");
    host_do(1'b0, 16'(target), 32'h0, result);
    if (!result.err) fail("map read during core reset ended without reg_err");
    if (rst_core_n !== 1'b0) fail("core reset ended during the check");
    host_release();
    main_wants_port = 1'b0;
    wait_time(0.001 * rand_range(1, 20000));
    rst_core_n = 1'b1;

    // Let the release be recorded before the tail is measured from it.
    @(negedge clk_core);
    while (core_in_reset_tail()) @(negedge clk_core);
    main_read_expect(16'(target), original, "map word written during core reset");
  endtask

  // Host reset while a host read waits for an SRAM that the engine uses,
  // then a read presented at the release.
  task automatic host_reset_waiting(input int count);
    access_t result;
    bit ok;
    $display("phase: host reset while an access waits for a busy SRAM, %0d cases", count);
    traffic_run = 1'b0;
    servo_run = 1'b1;
    while (!traffic_parked) @(negedge clk_host);
    for (int n = 0; n < count; n++) begin
      longint seen = last_strobe_edge;
      int delay = n * 700 / count;
      int address = (n % 3 == 2) ? node_address(rand_range(0, 3), rand_range(0, 9), rand_range(0, 9)) : ADDR_COEF + rand_range(0, 'h1E3);
      int other = distinct_coefficient();
      while (last_strobe_edge == seen || last_strobe_edge < 0) @(negedge clk_core);
      while (core_cycle < last_strobe_edge + delay) @(negedge clk_core);
      main_wants_port = 1'b1;
      host_acquire(1'b1);
      @(negedge clk_host);
      fork
        begin
          host_do(1'b0, 16'(address), 32'h0, result);
          ok = judge(1'b0, address, 32'h0, result, 1'b0, "waiting read");
        end
        begin
          repeat (rand_range(2, 5)) @(negedge clk_host);
          reset_pulse(1'b0, 1'b1, RESET_MIN_HOST_CYCLES, 0.0);
        end
      join
      host_release();
      main_wants_port = 1'b0;
      $display("waiting read %0d: 0x%04h at strobe + %0d, %s", n, address, delay,
               choose(result.aborted, "dropped by the reset", "completed before the reset"));
      if (rst_host_n !== 1'b1) @(posedge rst_host_n);
      host_acquire(1'b1);
      host_do(1'b0, 16'(other), 32'h0, result);
      ok = judge(1'b0, other, 32'h0, result, 1'b0, $sformatf("read presented at the release after waiting read %0d", n));
      host_release();
      if (!ok) fail($sformatf("read presented at the release after waiting read %0d did not return its data", n));
    end
    servo_run = 1'b0;
    while (!servo_parked) @(negedge clk_core);
    repeat (LATENCY_BOUND + 20) @(negedge clk_core);
  endtask

  // Show that host reads wait for the engine while samples run.
  task automatic measure_busy_reads();
    access_t result;
    bit ok;
    int idle;
    int longest = 0;
    main_access(1'b0, ADDR_COEF, 32'h0, "idle read", result, ok);
    idle = int'(result.host_cycles);
    servo_run = 1'b1;
    for (int n = 0; n < 3; n++) begin
      longint seen = last_strobe_edge;
      while (last_strobe_edge == seen || last_strobe_edge < 0) @(negedge clk_core);
      while (core_cycle < last_strobe_edge + n * 140) @(negedge clk_core);
      main_access(1'b0, ADDR_COEF + 16'(rand_range(0, 95)), 32'h0, "busy read", result, ok);
      if (result.host_cycles > longest) longest = int'(result.host_cycles);
    end
    servo_run = 1'b0;
    while (!servo_parked) @(negedge clk_core);
    $display("coefficient reads during samples took up to %0d clk_host cycles, %0d when idle", longest, idle);
  endtask

  // Sample sequence cases

  // Heads 0 to 2 move in these cases. With the identity Jacobian, unit
  // weights and pivots of exactly 1.0, an accepted sample moves pose_k by
  // dy_k for k < 6, which is 16 times the step of the latched count, so
  // every force command and engine register follows from the counts.
  // The pose stays within DRIFT_COUNTS of where a session started, because
  // a larger move of pose x or y would change the heads' map fractions.
  localparam int DRIFT_COUNTS = 1000;
  localparam logic [24:0] PIVOT_REJECT = 25'h4_0000;

  typedef enum {
    BEFORE_NOTHING,
    BEFORE_SETPOINT,
    BEFORE_WRAP,
    BEFORE_BURST,
    BEFORE_EDGE_HEAD0,
    BEFORE_EDGE_HEAD7,
    BEFORE_OFF_STROBE,
    BEFORE_RESTORE,
    BEFORE_FAULT
  } before_t;

  typedef enum {
    DURING_NOTHING,
    DURING_SETPOINT,
    DURING_PIVOT_REJECT,
    DURING_LIMIT_ONE,
    DURING_ENABLE_AGAIN,
    DURING_DISABLE,
    DURING_FIRST_BUSY,
    DURING_FAULT_WRITE,
    DURING_STICKY_WRITE,
    DURING_STATUS_READS,
    DURING_NODE_WRITE,
    DURING_WAITING_WRITE,
    DURING_HELD_FORCE
  } during_t;

  typedef enum {
    READ_ROTATE,
    READ_SETPOINT,
    READ_POSE,
    READ_FORCE,
    READ_STATE,
    READ_NONE
  } busy_read_t;

  typedef struct {
    string what;
    bit session;
    bit first;
    logic [7:0] mask;
    int move;
    before_t prepare;
    int delay;
    during_t during;
    busy_read_t read;
    int offset;
  } sample_case_t;

  sample_case_t cases[$];

  logic signed [47:0] base_pose[6];
  logic [31:0] planned[16];
  logic [31:0] centre[16];
  longint session_count[2];
  longint ref_count[16];
  longint ref_corr[16];
  logic [15:0] axis_valid = '0;
  logic [24:0] state_model[12];
  logic [143:0] force_model = '0;
  logic [191:0] sample_setpoint = '0;
  logic [7:0] sample_seen = '0;
  int drop_count = 0;
  logic [24:0] pivot_register = 25'h400;
  logic [3:0] limit_register = 4'd4;
  bit enable_model = 1'b0;
  bit fault_model = 1'b0;
  logic [3:0] sticky_model = '0;
  logic [31:0] samples_model = '0;
  logic [15:0] drops_model = '0;
  logic [15:0] ignored_model = '0;
  int busy_read_turn = 0;

  function automatic void add_case(input string what, input bit session, input logic [7:0] mask, input int move,
                                   input before_t before_rise, input int delay, input during_t during,
                                   input busy_read_t read);
    sample_case_t entry;
    entry.what = what;
    entry.session = session;
    entry.first = session;
    entry.mask = mask;
    entry.move = move;
    entry.prepare = before_rise;
    entry.delay = delay;
    entry.during = during;
    entry.read = read;
    entry.offset = 0;
    cases.push_back(entry);
  endfunction

  function automatic logic [24:0] controller_state(input int j, input logic [191:0] setpoint);
    longint acc = 0;
    for (int k = 0; k < 6; k++) begin
      longint error = sat(longint'($signed(setpoint[32 * k +: 32])) - longint'(pose_image[k]), 25);
      acc += longint'($signed(coef_image[COEF_B + 6 * j + k][17:0])) * error;
    end
    return 25'(sat(rnd(acc, 12), 25));
  endfunction

  function automatic void pose_to_shadow();
    for (int k = 0; k < 6; k++) begin
      logic [47:0] pose = pose_image[k];
      shadow_set(ADDR_POSE + 2 * k, pose[31:0]);
      shadow_set(ADDR_POSE + 2 * k + 1, {{16{pose[47]}}, pose[47:32]});
    end
  endfunction

  // Plate, node and fractions of head h at the current pose
  function automatic bit head_place(input int h, output int plate, output int row, output int column,
                                    output int fy, output int fx);
    longint limit = longint'(1) <<< 27;
    longint x = (longint'(pose_image[0]) >>> 4) + longint'($signed(coef_image[COEF_OFFSET + 2 * h]));
    longint y = (longint'(pose_image[1]) >>> 4) + longint'($signed(coef_image[COEF_OFFSET + 2 * h + 1]));
    int u;
    int v;
    plate = 0;
    row = 0;
    column = 0;
    fy = 0;
    fx = 0;
    if (x < -limit || x >= limit || y < -limit || y >= limit) return 1'b0;
    plate = 2 * (y < 0 ? 1 : 0) + (x >= 0 ? 1 : 0);
    u = int'(x & (limit - 1));
    v = int'(y & (limit - 1));
    column = u >> 22;
    fx = (u >> 14) & 255;
    if (column == 31) begin
      column = 30;
      fx = 255;
    end
    row = v >> 22;
    fy = (v >> 14) & 255;
    if (row == 31) begin
      row = 30;
      fy = 255;
    end
    return 1'b1;
  endfunction

  // Grid correction of axis i at the current pose, from the bench's copy of
  // the map. The node at override_address reads as override_value instead.
  function automatic longint axis_correction(input int i, input int override_address, input logic [31:0] override_value);
    int h = i / 2;
    longint sum = 0;
    int plate;
    int column;
    int row;
    int fx;
    int fy;
    if (!head_place(h, plate, row, column, fy, fx)) return 0;
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        int address = node_address(plate, row + r, column + c);
        logic [31:0] word;
        longint wx = (c == 0) ? 256 - fx : fx;
        longint wy = (r == 0) ? 256 - fy : fy;
        if (address != override_address && !shadow_known(address)) fail($sformatf("map node 0x%04h of head %0d is not known to the bench", address, h));
        word = (address == override_address) ? override_value : shadow_value[address];
        sum += longint'($signed(word[16 * (i % 2) +: 16])) * wx * wy;
      end
    end
    return sat(rnd(sum, 16), 16);
  endfunction

  function automatic int heaviest_node(input int h);
    int plate;
    int column;
    int row;
    int fx;
    int fy;
    int best = 0;
    int address = -1;
    if (!head_place(h, plate, row, column, fy, fx)) fail($sformatf("head %0d is off every plate", h));
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        int weight = ((c == 0) ? 256 - fx : fx) * ((r == 0) ? 256 - fy : fy);
        if (weight > best) begin
          best = weight;
          address = node_address(plate, row + r, column + c);
        end
      end
    end
    return address;
  endfunction

  // A node write during the between-sample work leaves open whether the
  // next sample's correction used the old or the new word. The bench keeps
  // the result of each and takes the one that the pose shows.
  bit node_write_pending = 1'b0;
  int node_write_address;
  logic [31:0] node_write_old;
  bit branch_pending = 1'b0;
  logic [5:0] branch_axes;
  logic signed [47:0] branch_pose[6];
  longint branch_corr[6];
  logic [143:0] branch_force;
  logic [24:0] branch_state[12];
  int node_cases_old = 0;
  int node_cases_new = 0;

  // Account for the sample that the rise at edge rise started, from the
  // counts and seen bits that this rise latched.
  function automatic void account_sample(input longint rise, input bit first, input string what);
    longint dy[16];
    longint dy_other[6];
    longint corr_used[16];
    longint corr_other[6];
    bit either = 1'b0;
    int limit = (limit_register == 4'd0) ? 1 : int'(limit_register);
    sample_setpoint = setpoint_at(rise);
    sample_seen = latched_seen;
    for (int i = 0; i < 16; i++) corr_used[i] = axis_correction(i, -1, '0);
    branch_axes = '0;
    if (node_write_pending && !first) begin
      for (int i = 0; i < 6; i++) begin
        corr_other[i] = corr_used[i];
        corr_used[i] = axis_correction(i, node_write_address, node_write_old);
        branch_axes[i] = corr_other[i] != corr_used[i];
      end
      either = branch_axes != 0;
      if (!either) fail($sformatf("case %s: the node write leaves every correction of heads 0 to 2 unchanged", what));
    end
    node_write_pending = 1'b0;
    if (first) begin
      for (int i = 0; i < 16; i++) begin
        ref_count[i] = latched_extended[i];
        ref_corr[i] = corr_used[i];
        axis_valid[i] = latched_seen[i / 2];
      end
      for (int j = 0; j < 12; j++) state_model[j] = '0;
      force_model = '0;
      drop_count = 0;
      session_count[0] = latched_extended[0];
      session_count[1] = latched_extended[1];
      $display("case %s: first sample at edge %0d, heads 0x%02h, no command expected", what, rise, latched_seen);
      return;
    end
    for (int i = 0; i < 16; i++) begin
      if (!latched_seen[i / 2]) axis_valid[i] = 1'b0;
      dy[i] = 16 * (latched_extended[i] - ref_count[i]) - (corr_used[i] - ref_corr[i]);
      if (i < 6) dy_other[i] = 16 * (latched_extended[i] - ref_count[i]) - (corr_other[i] - ref_corr[i]);
      if (axis_valid[i] && (dy[i] >= (longint'(1) <<< 24) || dy[i] < -(longint'(1) <<< 24))) begin
        fail($sformatf("case %s: the set-up makes dy of axis %0d saturate", what, i));
      end
    end
    if (axis_valid[5:0] != 6'h3F) fail($sformatf("case %s: the set-up leaves an axis of heads 0 to 2 invalid", what));

    // Every pivot is exactly 1.0, so PIVOT_MIN at 1.0 or above drops the sample.
    if ($signed(pivot_register) >= $signed(PIVOT_REJECT)) begin
      drop_count = (drop_count == 15) ? 15 : drop_count + 1;
      drops_model++;
      sticky_model[1] = 1'b1;
      if (drop_count >= limit) begin
        force_model = '0;
        enable_model = 1'b0;
        fault_model = 1'b1;
        sticky_model[3] = 1'b1;
      end
      expect_force(force_model, rise, $sformatf("case %s, dropped sample at edge %0d", what, rise));
      $display("case %s: strobe at edge %0d, sample dropped (%0d in a row, limit %0d)", what, rise, drop_count, limit);
      return;
    end

    // Result with the new node word, kept aside until the pose shows it
    if (either) begin
      logic signed [47:0] pose_before[6];
      for (int k = 0; k < 6; k++) begin
        pose_before[k] = pose_image[k];
        pose_image[k] = pose_image[k] + 48'(dy_other[k]);
        branch_pose[k] = pose_image[k];
        branch_corr[k] = corr_other[k];
      end
      branch_force = servo_force(sample_setpoint);
      for (int j = 0; j < 12; j++) branch_state[j] = controller_state(j, sample_setpoint);
      for (int k = 0; k < 6; k++) pose_image[k] = pose_before[k];
      branch_pending = 1'b1;
    end

    for (int k = 0; k < 6; k++) begin
      pose_image[k] = pose_image[k] + 48'(dy[k]);
      ref_count[k] = latched_extended[k];
      ref_corr[k] = corr_used[k];
    end
    for (int i = 6; i < 16; i++) begin
      if (!axis_valid[i] && latched_seen[i / 2]) begin
        ref_count[i] = latched_extended[i];
        ref_corr[i] = corr_used[i];
        axis_valid[i] = 1'b1;
      end
    end
    force_model = servo_force(sample_setpoint);
    for (int j = 0; j < 12; j++) state_model[j] = controller_state(j, sample_setpoint);
    drop_count = 0;
    samples_model++;
    pose_to_shadow();
    if (either) begin
      expect_force_either(force_model, branch_force, rise, $sformatf("case %s, sample at edge %0d with the old or the new node word", what, rise));
    end else begin
      expect_force(force_model, rise, $sformatf("case %s, sample at edge %0d", what, rise));
    end
    $display("case %s: strobe at edge %0d, heads 0x%02h, pose moves by %0d %0d %0d %0d %0d %0d%s", what, rise,
             latched_seen, dy[0], dy[1], dy[2], dy[3], dy[4], dy[5],
             choose(either, $sformatf(", or by %0d %0d %0d %0d %0d %0d with the new node word", dy_other[0], dy_other[1],
                                      dy_other[2], dy_other[3], dy_other[4], dy_other[5]), ""));
  endfunction

  // Take the result that the sample with two possible corrections showed.
  // The pose words of the axes whose correction differs tell the two apart,
  // and the force command must agree where it differs.
  task automatic resolve_branch(input string what);
    int old_words = 0;
    int new_words = 0;
    bit took_new;
    if (!branch_pending) return;
    while (force_queue.size() != 0) @(negedge clk_core);
    branch_pending = 1'b0;
    for (int k = 0; k < 6; k++) begin
      logic [47:0] old_pose = pose_image[k];
      logic [47:0] new_pose = branch_pose[k];
      logic [31:0] value;
      if (!branch_axes[k]) continue;
      shadow_set_either(ADDR_POSE + 2 * k, new_pose[31:0]);
      read_register(ADDR_POSE + 16'(2 * k), $sformatf("%s, POSE_%0d_LO", what, k), value);
      if (value === old_pose[31:0]) old_words++;
      if (value === new_pose[31:0]) new_words++;
    end
    if (old_words != 0 && new_words != 0) fail($sformatf("%s: the pose moved with the old node word on some axes and the new one on others", what));
    took_new = new_words != 0;
    if (branch_force !== force_model && took_new != force_took_other) begin
      fail($sformatf("%s: the pose moved with the %s node word, the force command came from the %s one", what,
                     choose(took_new, "new", "old"), choose(force_took_other, "new", "old")));
    end
    if (took_new) begin
      for (int k = 0; k < 6; k++) begin
        pose_image[k] = branch_pose[k];
        ref_corr[k] = branch_corr[k];
      end
      force_model = branch_force;
      state_model = branch_state;
      node_cases_new++;
    end else begin
      node_cases_old++;
    end
    pose_to_shadow();
    $display("%s: the sample used the %s node word", what, choose(took_new, "new", "old"));
  endtask

  // Expected value of an engine or status register once the engine is idle
  function automatic logic [31:0] register_model(input int address);
    int index;
    if (address >= ADDR_POSE && address < ADDR_POSE + 12) return shadow_value[address];
    if (address >= ADDR_SETPOINT && address < ADDR_SETPOINT + 6) begin
      index = address - ADDR_SETPOINT;
      return sample_setpoint[32 * index +: 32];
    end
    if (address >= ADDR_FORCE && address < ADDR_FORCE + 6) begin
      index = address - ADDR_FORCE;
      return {{8{force_model[24 * index + 23]}}, force_model[24 * index +: 24]};
    end
    if (address >= ADDR_STATE && address < ADDR_STATE + 12) begin
      index = address - ADDR_STATE;
      return {{7{state_model[index][24]}}, state_model[index]};
    end
    case (address)
      ADDR_CTRL: return {31'h0, enable_model};
      ADDR_STATUS: return {29'h0, fault_model, 1'b0, !enable_model};
      ADDR_STICKY: return {28'h0, sticky_model};
      ADDR_SAMPLES: return samples_model;
      ADDR_DROPS: return {16'h0, drops_model};
      ADDR_IGNORED: return {16'h0, ignored_model};
      default: return {8'h0, axis_valid, sample_seen};
    endcase
  endfunction

  function automatic void write_model(input int address, input logic [31:0] data);
    if (address == ADDR_CTRL) enable_model = data[0];
    if (address == ADDR_STICKY) sticky_model = sticky_model & ~data[3:0];
    if (address == ADDR_PIVOT_MIN) pivot_register = data[24:0];
    if (address == ADDR_DROP_LIMIT) limit_register = data[3:0];
    if (address >= ADDR_POSE && address < ADDR_POSE + 12) fault_model = 1'b0;
  endfunction

  task automatic model_write(input logic [15:0] address, input logic [31:0] data);
    main_write(address, data);
    write_model(address, data);
  endtask

  task automatic read_register(input logic [15:0] address, input string what, output logic [31:0] value);
    access_t result;
    bit ok;
    main_access(1'b0, address, 32'h0, what, result, ok);
    if (!ok) fail($sformatf("%s: read of 0x%04h did not complete", what, address));
    value = result.rdata;
  endtask

  task automatic wait_quiet();
    while (core_cycle <= last_strobe_edge + BUSY_CYCLES) @(negedge clk_core);
  endtask

  task automatic wait_engine_idle(input string what);
    logic [31:0] status;
    for (int n = 0; n < 100; n++) begin
      read_register(ADDR_STATUS, what, status);
      if (!status[1]) return;
    end
    fail($sformatf("%s: STATUS.BUSY still 1 after 100 reads", what));
  endtask

  // Present a strobe that must meet a busy engine, a given number of cycles
  // after the rise that started it.
  task automatic busy_strobe(input longint rise, input int after, input string what);
    longint busy_rise;
    while (core_cycle < rise + after) @(negedge clk_core);
    strobe(1'b0, '0, busy_rise);
    servo_rise = busy_rise;
    if (busy_rise - rise > after + 40) fail($sformatf("case %s: busy strobe %0d cycles after the rise, the set-up needs %0d", what, busy_rise - rise, after));
    ignored_model++;
    sticky_model[2] = 1'b1;
    $display("case %s: busy strobe at edge %0d, %0d cycles after the rise", what, busy_rise, busy_rise - rise);
  endtask

  // Send the heads in mask to their targets. Heads outside mask keep their
  // counts.
  function automatic void send_heads(input logic [7:0] mask, input logic [31:0] targets[16]);
    logic [31:0] sent[16];
    for (int i = 0; i < 16; i++) begin
      sent[i] = mask[i / 2] ? targets[i] : planned[i];
      planned[i] = sent[i];
    end
    heads_start(mask, sent, 4);
  endfunction

  // Targets that move heads 0 to 2 by up to move counts, with pose x and y
  // kept within DRIFT_COUNTS of the session start, and heads 3 to 7 near
  // their centres.
  function automatic void pick_targets(input int move, output logic [31:0] targets[16]);
    for (int i = 0; i < 16; i++) begin
      targets[i] = planned[i];
      if (i < 6 && move > 0) begin
        int step = rand_range(-move, move);
        if (i < 2) begin
          longint drift = head_extended[i] + longint'($signed(planned[i] - head_current[i])) - session_count[i];
          if (drift + step > DRIFT_COUNTS || drift + step < -DRIFT_COUNTS) step = -step;
        end
        targets[i] = planned[i] + 32'(step);
      end else if (i >= 6) begin
        targets[i] = centre[i] + 32'(rand_range(-500, 500));
      end
    end
  endfunction

  // Status reads around an update. Each read is registered at the first
  // clk_host edge at or after its target, which starts STATUS_READ_FROM
  // cycles from the event and moves one cycle later in each case. Either
  // value is right, and the sweep must see both. The strobe is requested
  // STATUS_READ_LEAD cycles ahead, so that a read can come before the rise.
  localparam int STATUS_READ_FROM = -9;
  localparam int STATUS_READ_CASES = 10;
  localparam int STATUS_READ_LEAD = 16;
  string status_read_name[4] = '{"STATUS at the rise", "IGNORED at a busy strobe", "STICKY at a busy strobe", "SAMPLES at the acceptance"};
  int status_read_before[4] = '{0, 0, 0, 0};
  int status_read_after[4] = '{0, 0, 0, 0};

  task automatic read_around(input logic [15:0] address, input real reference, input real offset,
                             input logic [31:0] old_value, input logic [31:0] new_value, input int kind, input string what);
    access_t result;
    real registered;
    main_wants_port = 1'b1;
    host_acquire(1'b1);
    do @(negedge clk_host); while ($realtime + HOST_PERIOD / 2.0 < reference + offset);
    host_do(1'b0, address, 32'h0, result);
    host_release();
    main_wants_port = 1'b0;
    registered = result.start_time + HOST_PERIOD / 2.0 - reference;
    if (result.err) fail($sformatf("%s: read of 0x%04h ended with reg_err", what, address));
    if (result.rdata === old_value) status_read_before[kind]++;
    else if (result.rdata === new_value) status_read_after[kind]++;
    else fail($sformatf("%s: read of %s registered %0.2f ns from the update's reference returned 0x%08h, expected 0x%08h before or 0x%08h after it",
                        what, status_read_name[kind], registered, result.rdata, old_value, new_value));
    $display("%s: %s registered %0.2f ns from the reference, %s value 0x%08h", what, status_read_name[kind], registered,
             choose(result.rdata === old_value, "old", "new"), result.rdata);
  endtask

  // In a normal sample with three lanes the interpolator reads the first
  // nodes of head h, on plate h, in the cycle that ends at clk_core edge
  // MAP_READ_CYCLE + MAP_READ_STEP * h after the rise. A write presented
  // NODE_WRITE_FROM + n cycles from that edge reaches the macro about six
  // cycles before the read for n = 0, so the cases sweep it across the read.
  localparam int MAP_READ_CYCLE = 964;
  localparam int MAP_READ_STEP = 15;
  localparam int NODE_WRITE_FROM = -14;
  localparam int NODE_WRITE_CASES = 8;

  // A host access passes a clk_host register and two synchronizer flops
  // before clk_core decodes it, and a host reset passes two synchronizer
  // flops. A write registered WAITING_WRITE_AT cycles less one clk_host
  // period from the read's edge reaches the macro in the cycle of the read,
  // and a host reset asserted WAITING_RESET_AT cycles from that edge
  // reaches clk_core in the same cycle. Neither shows at the ports, so the
  // check accepts the old or the new word.
  localparam real WAITING_WRITE_AT = -4.5;
  localparam real WAITING_RESET_AT = -2.5;
  int node_write_turn = 0;

  real fault_taken_at;
  real fault_refused_at;
  bit fault_taken_seen = 1'b0;
  bit fault_refused_seen = 1'b0;
  real fault_edge;

  logic [24:0] state_before[12];
  logic [143:0] force_before;

  // One case: what comes before the rise, an optional session start, the
  // sample, what happens while it runs, one engine register read while
  // busy, and every status register once the engine is idle.
  task automatic run_case(input sample_case_t entry);
    logic [31:0] targets[16];
    logic [31:0] status;
    longint rise;
    bit sent;
    int address;
    real rise_time;
    string what = $sformatf("case %s", entry.what);
    case_name = entry.what;

    // Before the rise
    pick_targets(entry.move, targets);
    case (entry.prepare)
      BEFORE_SETPOINT: begin
        repeat (rand_range(20, 400)) @(negedge clk_core);
        setpoint_send(random_setpoint(), sent);
      end
      BEFORE_WRAP: begin
        targets[0] = 32'hFFFF_FF80;
        targets[1] = 32'h0000_0080;
      end
      // Out to 0.9 of a turn of the phase and back, so that extending each
      // word from the count before the previous one would end 2^32 away.
      BEFORE_BURST: begin
        word_queue.push_back('{0, 32'h2FFF_FF80, 32'hD000_0080});
        word_queue.push_back('{0, 32'h6FFF_FF80, 32'h9000_0080});
        word_queue.push_back('{0, 32'hAFFF_FF80, 32'h5000_0080});
        word_queue.push_back('{0, 32'hE7FF_FF80, 32'h1800_0080});
        word_queue.push_back('{0, 32'h73FF_FF80, 32'h8C00_0080});
        word_queue.push_back('{0, 32'h0000_0180, 32'hFFFF_FDC0});
        planned[0] = 32'h0000_0180;
        planned[1] = 32'hFFFF_FDC0;
      end
      BEFORE_OFF_STROBE: begin
        wait_quiet();
        send_heads(8'hFF, targets);
        strobe(1'b0, '0, rise);
        servo_rise = rise;
        $display("%s: strobe at edge %0d with the servo off", what, rise);
        pick_targets(entry.move, targets);
      end
      default: ;
    endcase
    if (entry.prepare == BEFORE_RESTORE || entry.prepare == BEFORE_FAULT) begin
      logic [15:0] addresses[3] = '{ADDR_PIVOT_MIN, ADDR_DROP_LIMIT, ADDR_STICKY};
      logic [31:0] values[3] = '{32'h400, 32'h4, 32'hF};
      if (entry.prepare == BEFORE_FAULT) values = '{32'(PIVOT_REJECT), 32'h1, 32'hF};
      for (int n = 0; n < 3; n++) model_write(addresses[n], values[n]);
    end

    // Session start: servo off, pose written back, servo on
    if (entry.session) begin
      model_write(ADDR_CTRL, 32'h0);
      wait_quiet();
      for (int k = 0; k < 12; k++) begin
        logic [47:0] pose = base_pose[k / 2];
        model_write(ADDR_POSE + 16'(k), (k % 2 == 0) ? pose[31:0] : {16'h0, pose[47:32]});
      end
      for (int k = 0; k < 6; k++) pose_image[k] = base_pose[k];
      model_write(ADDR_CTRL, 32'h1);
    end

    // The rise, with a setpoint at or after it
    send_heads(entry.mask, targets);
    if (entry.prepare == BEFORE_EDGE_HEAD0 || entry.prepare == BEFORE_EDGE_HEAD7) begin
      int head = (entry.prepare == BEFORE_EDGE_HEAD0) ? 0 : 7;
      edge_word = '{head, planned[2 * head] + 32'd97, planned[2 * head + 1] - 32'd61};
      edge_word_valid = 1'b1;
      planned[2 * head] = edge_word.word_a;
      planned[2 * head + 1] = edge_word.word_b;
    end

    // For a write against the fault, pick the clk_core edge of the rise so
    // that a clk_host edge falls where the search tries next, halfway
    // between the last write taken and the first refused. The write is
    // presented half a clk_host period before that edge, so the edge
    // registers it.
    if (entry.during == DURING_FAULT_WRITE || entry.during == DURING_STICKY_WRITE || entry.during == DURING_WAITING_WRITE) begin
      real target = (fault_taken_at + fault_refused_at) / 2.0;
      real best = 1.0e9;
      int delay = 0;
      if (entry.during == DURING_STICKY_WRITE) begin
        if (!fault_taken_seen || !fault_refused_seen || fault_refused_at - fault_taken_at >= core_period) begin
          fail($sformatf("%s: the enable writes did not find the fault's cycle", what));
        end
        target = (entry.offset == 0) ? (fault_refused_at - core_period + fault_taken_at) / 2.0
                                     : (fault_refused_at + fault_taken_at + core_period) / 2.0;
      end
      if (entry.during == DURING_WAITING_WRITE) target = (MAP_READ_CYCLE + MAP_READ_STEP * entry.offset + WAITING_WRITE_AT) * core_period - HOST_PERIOD;
      while ((head_reached | ~stream_mask) != 8'hFF) @(negedge clk_core);
      wait_quiet();
      @(negedge clk_core);
      wait_time(0.1);
      for (int k = 0; k < 12; k++) begin
        real rise_time = $realtime - 0.1 + (k + 1.5) * core_period;
        real wanted = rise_time + target;
        real candidate = host_edge_time + $floor((wanted - host_edge_time) / HOST_PERIOD) * HOST_PERIOD;
        for (int n = 0; n < 2; n++) begin
          real error = candidate + n * HOST_PERIOD - wanted;
          if (error < 0.0) error = -error;
          if (error < best) begin
            best = error;
            delay = k;
            fault_edge = candidate + n * HOST_PERIOD;
          end
        end
      end
      repeat (delay) @(negedge clk_core);
      wait_time(0.1);
    end

    wait_quiet();
    if (entry.during == DURING_STATUS_READS) begin
      real predicted;
      while ((head_reached | ~stream_mask) != 8'hFF) @(negedge clk_core);
      @(negedge clk_core);
      wait_time(0.1);
      predicted = $realtime - 0.1 + (STATUS_READ_LEAD + 1.5) * core_period;
      fork
        begin
          repeat (STATUS_READ_LEAD) @(negedge clk_core);
          wait_time(0.1);
          strobe_delayed(entry.delay >= 0, random_setpoint(), (entry.delay > 0) ? entry.delay : 0, rise);
        end
        read_around(ADDR_STATUS, predicted, (STATUS_READ_FROM + entry.offset) * core_period,
                    register_model(ADDR_STATUS), 32'h2, 0, what);
      join
      if (last_strobe_time - predicted > 0.01 || predicted - last_strobe_time > 0.01) fail($sformatf("%s: the rise came at %0.3f ns, not at %0.3f ns as planned", what, last_strobe_time, predicted));
    end else begin
      strobe_delayed(entry.delay >= 0, random_setpoint(), (entry.delay > 0) ? entry.delay : 0, rise);
    end
    servo_rise = rise;
    rise_time = last_strobe_time;
    state_before = state_model;
    force_before = force_model;
    account_sample(rise, entry.first, entry.what);

    // While the sample runs
    case (entry.during)
      DURING_SETPOINT: begin
        repeat (rand_range(0, 60)) @(negedge clk_core);
        setpoint_send(random_setpoint(), sent);
        $display("%s: setpoint sent at edge %0d while the sample runs", what, core_cycle);
      end
      DURING_PIVOT_REJECT: model_write(ADDR_PIVOT_MIN, 32'(PIVOT_REJECT));
      DURING_LIMIT_ONE: model_write(ADDR_DROP_LIMIT, 32'h1);
      DURING_ENABLE_AGAIN, DURING_DISABLE: begin
        model_write(ADDR_CTRL, 32'h0);
        if (entry.during == DURING_ENABLE_AGAIN) begin
          model_write(ADDR_CTRL, 32'h1);
          $display("%s: CTRL written 0 and 1 by edge %0d, %0d cycles after the rise", what, core_cycle, core_cycle - rise);
        end else begin
          busy_strobe(rise, 60, entry.what);
        end
        read_register(ADDR_STATUS, what, status);
        if (status !== 32'h2) fail($sformatf("%s: STATUS 0x%08h while the sample runs, the set-up needs 0x2 (busy)", what, status));
      end

      // The first sample leaves force_cmd at the last command, which the
      // force_cmd monitor checks, and FORCE reads the held command, now 0.
      // PIVOT_MIN at 1.0 drops the next sample, which must send that zero.
      DURING_HELD_FORCE: begin
        if (force_cmd === '0) fail($sformatf("%s: force_cmd is zero before the first sample, the set-up needs another command", what));
        model_write(ADDR_PIVOT_MIN, 32'(PIVOT_REJECT));
        wait_engine_idle(what);
        $display("%s: force_cmd still %s after the first sample", what, force_text(force_cmd));
        for (int m = 0; m < 6; m++) begin
          main_read_expect(ADDR_FORCE + 16'(m), register_model(ADDR_FORCE + m), $sformatf("%s, FORCE_%0d", what, m));
        end
      end
      DURING_FIRST_BUSY: begin
        for (int i = 0; i < 6; i++) targets[i] = planned[i] + ((i % 2 == 0) ? 32'd300 : -32'd300);
        send_heads(8'h07, targets);
        busy_strobe(rise, 100, entry.what);
      end
      DURING_FAULT_WRITE: begin
        access_t result;
        real registered;
        main_wants_port = 1'b1;
        host_acquire(1'b1);
        while ($realtime < fault_edge - HOST_PERIOD / 2.0 - 0.05) @(negedge clk_host);
        host_do(1'b1, ADDR_CTRL, 32'h1, result);
        host_release();
        main_wants_port = 1'b0;

        // Time from the rise to the clk_host edge that registers the request
        registered = result.start_time + HOST_PERIOD / 2.0 - last_strobe_time;
        if (result.err && registered < fault_refused_at) begin
          fault_refused_at = registered;
          fault_refused_seen = 1'b1;
        end
        if (!result.err && registered > fault_taken_at) begin
          fault_taken_at = registered;
          fault_taken_seen = 1'b1;
        end
        shadow_set(ADDR_CTRL, 32'h0);
        servo_enabled_known = 1'b0;
        $display("%s: CTRL.ENABLE registered %0.2f ns after the rise, %s", what, registered, choose(result.err, "reg_err", "taken"));
      end

      // A write of 1 to STICKY.DROP_LIMIT that lands in the fault's cycle,
      // or one cycle later. The enable writes showed which registration
      // times land in that cycle, so the ports tell the two apart.
      DURING_STICKY_WRITE: begin
        access_t result;
        real registered;
        main_wants_port = 1'b1;
        host_acquire(1'b1);
        while ($realtime < fault_edge - HOST_PERIOD / 2.0 - 0.05) @(negedge clk_host);
        host_do(1'b1, ADDR_STICKY, 32'h8, result);
        host_release();
        main_wants_port = 1'b0;
        registered = result.start_time + HOST_PERIOD / 2.0 - last_strobe_time;
        if (result.err) fail($sformatf("%s: the STICKY write ended with reg_err", what));
        if (entry.offset == 0 && !(registered > fault_refused_at - core_period && registered <= fault_taken_at)) begin
          fail($sformatf("%s: the write was registered %0.2f ns after the rise, outside the fault's cycle (%0.2f to %0.2f ns)",
                         what, registered, fault_refused_at - core_period, fault_taken_at));
        end
        if (entry.offset != 0 && !(registered >= fault_refused_at && registered < fault_taken_at + core_period)) begin
          fail($sformatf("%s: the write was registered %0.2f ns after the rise, outside the cycle after the fault (%0.2f to %0.2f ns)",
                         what, registered, fault_refused_at, fault_taken_at + core_period));
        end
        if (entry.offset != 0) sticky_model[3] = 1'b0;
        $display("%s: STICKY write of 0x8 registered %0.2f ns after the rise, DROP_LIMIT must read %0d", what, registered, sticky_model[3]);
        wait_engine_idle(what);
        main_read_expect(ADDR_STICKY, register_model(ADDR_STICKY), $sformatf("%s, STICKY", what));
      end

      // IGNORED or STICKY read around a busy strobe, and SAMPLES around the
      // acceptance of the sample
      DURING_STATUS_READS: begin
        real predicted;
        longint busy_rise;
        logic [15:0] counter = (entry.offset % 2 == 0) ? ADDR_IGNORED : ADDR_STICKY;
        logic [31:0] old_value;
        model_write(ADDR_STICKY, 32'h4);
        old_value = register_model(counter);
        ignored_model++;
        sticky_model[2] = 1'b1;
        while (core_cycle < rise + 60 - STATUS_READ_LEAD) @(negedge clk_core);
        @(negedge clk_core);
        wait_time(0.1);
        predicted = $realtime - 0.1 + (STATUS_READ_LEAD + 1.5) * core_period;
        fork
          begin
            repeat (STATUS_READ_LEAD) @(negedge clk_core);
            wait_time(0.1);
            strobe(1'b0, '0, busy_rise);
          end
          read_around(counter, predicted, (STATUS_READ_FROM + entry.offset) * core_period, old_value,
                      register_model(counter), (counter == ADDR_IGNORED) ? 1 : 2, what);
        join
        if (last_strobe_time - predicted > 0.01 || predicted - last_strobe_time > 0.01) fail($sformatf("%s: the busy strobe rose at %0.3f ns, not at %0.3f ns as planned", what, last_strobe_time, predicted));
        servo_rise = busy_rise;
        read_around(ADDR_SAMPLES, rise_time + last_latency * core_period, (STATUS_READ_FROM + entry.offset) * core_period,
                    samples_model - 1, samples_model, 3, what);
      end

      // A map write that the interpolator's read of its plate holds back,
      // cut short by a host reset that reaches clk_core in the cycle of the
      // wait
      DURING_WAITING_WRITE: begin
        access_t result;
        bit ok;
        int plate = entry.offset;
        int row = 2 * rand_range(8, 15) + $urandom_range(0, 1);
        int target = node_address(plate, row, rand_range(0, 31));
        int other = node_address(plate, row ^ 2, rand_range(0, 31));
        int words[2] = '{target, other};
        logic [31:0] data = $urandom;
        real reset_at = last_strobe_time + (MAP_READ_CYCLE + MAP_READ_STEP * plate + WAITING_RESET_AT) * core_period;
        foreach (words[i]) begin
          if (!shadow_known(words[i])) begin
            shadow_track(words[i]);
            main_access(1'b1, 16'(words[i]), $urandom, $sformatf("%s, set-up", what), result, ok);
          end
        end
        main_wants_port = 1'b1;
        host_acquire(1'b1);
        while ($realtime < fault_edge - HOST_PERIOD / 2.0 - 0.05) @(negedge clk_host);
        fork
          begin
            host_do(1'b1, 16'(target), data, result);
            ok = judge(1'b1, target, data, result, 1'b0, $sformatf("%s, waiting write", what));
          end
          begin
            wait_time(reset_at - $realtime);
            rst_host_n = 1'b0;
            wait_time(RESET_MIN_HOST_CYCLES * HOST_PERIOD);
            rst_host_n = 1'b1;
          end
        join
        $display("%s: write of 0x%04h registered %0.2f ns after the rise, host reset at %0.2f ns, %s", what, target,
                 result.start_time + HOST_PERIOD / 2.0 - last_strobe_time, reset_at - last_strobe_time,
                 choose(result.aborted, "cut short", "completed before the reset"));
        host_do(1'b0, 16'(other), 32'h0, result);
        ok = judge(1'b0, other, 32'h0, result, 1'b0, $sformatf("%s, read of the same macro at the release", what));
        if (!ok) fail($sformatf("%s: the read presented at the release did not return its data", what));
        host_do(1'b0, 16'(target), 32'h0, result);
        ok = judge(1'b0, target, 32'h0, result, 1'b0, $sformatf("%s, written word after the reset", what));
        host_release();
        main_wants_port = 1'b0;
        if (!ok) fail($sformatf("%s: the read of the written word did not complete", what));
        $display("%s: the word reads 0x%08h after the reset, the %s word", what, result.rdata, choose(result.rdata === data, "new", "old"));
        wait_engine_idle(what);
        main_access(1'b0, 16'(target), 32'h0, $sformatf("%s, written word after the sample", what), result, ok);
        main_access(1'b0, 16'(other), 32'h0, $sformatf("%s, other word after the sample", what), result, ok);
      end

      // A write to the heaviest node of one of heads 0 to 2 while the
      // between-sample work reads it for the next sample
      DURING_NODE_WRITE: begin
        int head = node_write_turn % 3;
        int node;
        logic [31:0] old;
        logic [15:0] step = (node_write_turn % 2 == 0) ? 16'h0300 : -16'h0300;
        int from = MAP_READ_CYCLE + MAP_READ_STEP * head + NODE_WRITE_FROM + entry.offset;
        node = heaviest_node(head);
        old = shadow_value[node];
        node_write_turn++;
        while (core_cycle < rise + from) @(negedge clk_core);
        node_write_pending = 1'b1;
        node_write_address = node;
        node_write_old = old;
        main_write(16'(node), {old[31:16] + step, old[15:0] - step});
        $display("%s: node 0x%04h of head %0d written from %0d cycles after the rise", what, node, head, from);
      end
      default: ;
    endcase

    // A coefficient write while busy with the servo disabled is refused
    if (entry.during == DURING_DISABLE) begin
      access_t result;
      address = COEF_D + 36 + rand_range(0, 11);
      host_acquire(1'b1);
      @(negedge clk_host);
      host_do(1'b1, ADDR_COEF + 16'(address), ~coef_image[address], result);
      host_release();
      read_register(ADDR_STATUS, what, status);
      if (status !== 32'h2) fail($sformatf("%s: STATUS 0x%08h after the coefficient write, the set-up needs 0x2 (busy)", what, status));
      if (!result.err) fail($sformatf("%s: coefficient write while busy ended without reg_err", what));
      main_read_expect(ADDR_COEF + 16'(address), coef_image[address], $sformatf("%s, coefficient word", what));
    end

    // One engine register read while busy. It must wait for the engine and
    // return the value after this sample's update.
    if (entry.read != READ_NONE) begin
      access_t result;
      bit ok;
      longint result_edge;
      int latest = entry.first ? 100 : 400;
      busy_read_t kind = entry.read;
      if (kind == READ_ROTATE) begin
        kind = busy_read_t'(READ_SETPOINT + busy_read_turn % (entry.first ? 2 : 4));
        busy_read_turn++;
      end
      case (kind)
        READ_SETPOINT: address = ADDR_SETPOINT + rand_range(0, 5);
        READ_POSE: address = ADDR_POSE + rand_range(0, 11);
        READ_FORCE: address = ADDR_FORCE + rand_range(0, 5);
        default: address = ADDR_STATE + rand_range(0, 11);
      endcase
      if (core_cycle > rise + latest) fail($sformatf("%s: the busy read comes %0d cycles after the rise, the set-up needs at most %0d", what, core_cycle - rise, latest));
      result_edge = core_cycle + 1;
      main_access(1'b0, 16'(address), 32'h0, $sformatf("%s, busy read", what), result, ok);
      if (!ok) fail($sformatf("%s: read of 0x%04h while busy did not complete", what, address));
      if (result.rdata !== register_model(address)) begin
        logic [31:0] previous = register_model(address);
        if (address >= ADDR_FORCE && address < ADDR_FORCE + 6) begin
          int m = address - ADDR_FORCE;
          previous = {{8{force_before[24 * m + 23]}}, force_before[24 * m +: 24]};
        end
        if (address >= ADDR_STATE && address < ADDR_STATE + 12) begin
          previous = {{7{state_before[address - ADDR_STATE][24]}}, state_before[address - ADDR_STATE]};
        end
        fail($sformatf("%s: read of 0x%04h presented at edge %0d, %0d cycles after the rise, returned 0x%08h, expected 0x%08h after the sample (0x%08h before it)",
                       what, address, result_edge, result_edge - rise, result.rdata, register_model(address), previous));
      end
      if (!entry.first && force_queue.size() != 0) fail($sformatf("%s: read of 0x%04h while busy ended before the force command", what, address));
    end

    // Every status register once the engine is idle
    wait_engine_idle(what);
    resolve_branch(what);
    if (!enable_model) begin
      shadow_set(ADDR_CTRL, 32'h0);
      servo_enabled_known = 1'b0;
    end
    begin
      logic [15:0] addresses[7] = '{ADDR_CTRL, ADDR_STATUS, ADDR_STICKY, ADDR_SAMPLES, ADDR_DROPS, ADDR_IGNORED, ADDR_HEADS};
      foreach (addresses[n]) main_read_expect(addresses[n], register_model(addresses[n]), what);
    end
  endtask

  task automatic sample_sequence_cases(input int fault_writes);
    logic [15:0] counters[3] = '{ADDR_SAMPLES, ADDR_DROPS, ADDR_IGNORED};
    logic [31:0] values[3];
    int status_end;
    int node_end;
    int search_end;

    $display("phase: sample sequence cases");
    model_write(ADDR_CTRL, 32'h0);
    wait_quiet();

    // Give B values, so that STATE shows which sample the controller took
    for (int i = COEF_B; i < COEF_C; i++) begin
      coef_image[i] = 32'(rand_range(-3000, 3000));
      model_write(ADDR_COEF + 16'(i), coef_image[i]);
    end
    foreach (counters[n]) read_register(counters[n], "sequence cases", values[n]);
    samples_model = values[0];
    drops_model = values[1][15:0];
    ignored_model = values[2][15:0];
    for (int k = 0; k < 6; k++) base_pose[k] = pose_image[k];
    for (int i = 0; i < 16; i++) begin
      planned[i] = head_current[i];
      centre[i] = head_current[i];
    end

    // A first sample right after the servo traffic's commands, which keeps
    // force_cmd, and a dropped sample after it, which sends zero
    add_case("first sample after a command", 1, 8'hFF, 0, BEFORE_NOTHING, -1, DURING_HELD_FORCE, READ_NONE);
    add_case("drop after a first sample", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_NOTHING, READ_FORCE);

    // A busy strobe while a first sample sets up its references, and the
    // sample after it, which must take its dy from the first rise's counts
    add_case("busy strobe in a first sample", 1, 8'hFF, 0, BEFORE_RESTORE, -1, DURING_FIRST_BUSY, READ_NONE);
    add_case("after a busy strobe in a first sample", 0, 8'hFF, 0, BEFORE_NOTHING, -1, DURING_NOTHING, READ_ROTATE);

    // Setpoints one and two edges after the rise belong to the next sample
    add_case("setpoint at rise + 1", 0, 8'hFF, 300, BEFORE_SETPOINT, 1, DURING_NOTHING, READ_SETPOINT);
    add_case("setpoint held from rise + 1", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_NOTHING, READ_SETPOINT);
    add_case("setpoint at rise + 2", 0, 8'hFF, 300, BEFORE_SETPOINT, 2, DURING_NOTHING, READ_SETPOINT);
    add_case("setpoint held from rise + 2", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_NOTHING, READ_SETPOINT);
    add_case("setpoint at the rise", 0, 8'hFF, 300, BEFORE_SETPOINT, 0, DURING_NOTHING, READ_SETPOINT);
    add_case("setpoint while running", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_SETPOINT, READ_SETPOINT);
    add_case("setpoint held from the running sample", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_NOTHING, READ_ROTATE);

    // Head words at the edge of the rise, head 7 otherwise silent
    add_case("head 0 word at the rise", 0, 8'hFF, 200, BEFORE_EDGE_HEAD0, -1, DURING_NOTHING, READ_POSE);
    add_case("head 7 word at the rise only", 0, 8'h7F, 200, BEFORE_EDGE_HEAD7, -1, DURING_NOTHING, READ_ROTATE);

    // Words of head 0 in consecutive cycles across the 2^32 wrap of both
    // phases, after a session that loads the references next to the wrap
    add_case("session next to the wrap", 1, 8'hFF, 0, BEFORE_WRAP, -1, DURING_NOTHING, READ_ROTATE);
    add_case("consecutive words of head 0", 0, 8'hFE, 200, BEFORE_BURST, -1, DURING_NOTHING, READ_POSE);
    add_case("after consecutive words", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_NOTHING, READ_ROTATE);

    // PIVOT_MIN and DROP_LIMIT written during a sample act from the next one
    add_case("PIVOT_MIN written during a sample", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_PIVOT_REJECT, READ_ROTATE);
    add_case("DROP_LIMIT written during a sample", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_LIMIT_ONE, READ_ROTATE);
    add_case("drop limit reached", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_NOTHING, READ_ROTATE);

    // CTRL.ENABLE cleared and set again while busy gives a first sample
    add_case("session after the drop limit", 1, 8'hFF, 0, BEFORE_RESTORE, -1, DURING_NOTHING, READ_ROTATE);
    add_case("enable set again before idle", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_ENABLE_AGAIN, READ_ROTATE);
    add_case("first sample after the enable was set again", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_NOTHING, READ_ROTATE);
    cases[cases.size() - 1].first = 1'b1;
    add_case("sample after the enable was set again", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_NOTHING, READ_ROTATE);

    // CTRL.ENABLE cleared and set again while a first sample runs gives
    // another first sample
    add_case("enable set again in a first sample", 1, 8'hFF, 0, BEFORE_NOTHING, -1, DURING_ENABLE_AGAIN, READ_NONE);
    add_case("first sample after the enable was set again in a first sample", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_NOTHING, READ_ROTATE);
    cases[cases.size() - 1].first = 1'b1;

    // CTRL.ENABLE cleared while busy, then a busy strobe and a coefficient
    // write, then a strobe with the servo off, which clears the seen bits
    add_case("busy with the servo disabled", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_DISABLE, READ_NONE);
    add_case("seen bits after a strobe with the servo off", 1, 8'h3F, 0, BEFORE_OFF_STROBE, -1, DURING_NOTHING, READ_ROTATE);

    // STATUS, IGNORED or STICKY and SAMPLES read around their updates, one
    // clk_core cycle later in each case
    for (int n = 0; n < STATUS_READ_CASES; n++) begin
      add_case("status reads around their updates", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_STATUS_READS, READ_NONE);
      cases[cases.size() - 1].offset = n;
    end
    status_end = cases.size();

    // A map node that the interpolator reads, written at a later cycle in
    // each case, and a sample after the last write
    for (int n = 0; n < NODE_WRITE_CASES; n++) begin
      add_case("node write while the interpolator reads it", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_NODE_WRITE, READ_NONE);
      cases[cases.size() - 1].offset = n;
    end
    add_case("after the node writes", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_NOTHING, READ_NONE);
    node_end = cases.size();

    // Host resets while a map write waits for the interpolator, on plates
    // 0 to 2
    for (int n = 0; n < 3; n++) begin
      add_case("host reset while a map write waits", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_WAITING_WRITE, READ_NONE);
      cases[cases.size() - 1].offset = n;
    end

    // CTRL.ENABLE written to 1 around the cycle in which the drop limit sets
    // STATUS.FAULT. A write that lands first ends without reg_err and the
    // fault then clears the enable, and one that lands later ends with
    // reg_err. In the cycle itself the fault wins. After every write
    // CTRL.ENABLE must be 0 and STATUS.FAULT 1. The writes halve the time
    // between the last write taken and the first refused. Each clk_core
    // period later moves a write's landing by one cycle, so once the two
    // are less than a period apart, the last write taken met the fault's
    // cycle.
    fault_taken_at = 10 * core_period;
    fault_refused_at = LATENCY_BOUND * core_period;
    for (int n = 0; n < fault_writes; n++) begin
      add_case("session before the fault", 1, 8'hFF, 0, BEFORE_FAULT, -1, DURING_NOTHING, READ_NONE);
      add_case("enable written around the fault", 0, 8'hFF, 200, BEFORE_NOTHING, -1, DURING_FAULT_WRITE, READ_NONE);
    end
    search_end = cases.size();

    // A write of 1 to STICKY.DROP_LIMIT in the fault's cycle, where the
    // event wins, and one cycle later, where the write clears the bit
    for (int n = 0; n < 2; n++) begin
      add_case("session before the fault", 1, 8'hFF, 0, BEFORE_FAULT, -1, DURING_NOTHING, READ_NONE);
      add_case(n == 0 ? "STICKY.DROP_LIMIT written in the fault's cycle" : "STICKY.DROP_LIMIT written a cycle after the fault",
               0, 8'hFF, 200, BEFORE_NOTHING, -1, DURING_STICKY_WRITE, READ_NONE);
      cases[cases.size() - 1].offset = n;
    end

    // A STATE read while a first sample clears a controller state that an
    // accepted sample left. These cases come last, so that a failure here
    // leaves every other case run.
    add_case("session after the fault writes", 1, 8'hFF, 0, BEFORE_RESTORE, -1, DURING_NOTHING, READ_ROTATE);
    add_case("sample before a first sample", 0, 8'hFF, 300, BEFORE_NOTHING, -1, DURING_NOTHING, READ_ROTATE);
    add_case("STATE read while a first sample runs", 1, 8'hFF, 0, BEFORE_NOTHING, -1, DURING_NOTHING, READ_STATE);

    foreach (cases[n]) begin
      if (n == status_end) begin
        foreach (status_read_name[kind]) begin
          if (status_read_before[kind] == 0 || status_read_after[kind] == 0) begin
            fail($sformatf("status reads: %s read %0d times before and %0d times after its update, the sweep must see both",
                           status_read_name[kind], status_read_before[kind], status_read_after[kind]));
          end
        end
      end
      if (n == node_end && (node_cases_old == 0 || node_cases_new == 0)) begin
        fail($sformatf("node writes: %0d samples used the old word and %0d the new one, the sweep must see both", node_cases_old, node_cases_new));
      end
      if (n == search_end) begin
        if (!fault_taken_seen || !fault_refused_seen || fault_refused_at - fault_taken_at >= core_period) begin
          fail($sformatf("enable against the fault: the last write taken and the first refused were registered %0.2f and %0.2f ns after the rise, not within a clk_core period",
                         fault_taken_at, fault_refused_at));
        end
        $display("enable against the fault: the write registered %0.2f ns after the rise met the fault's cycle, one at %0.2f ns was refused",
                 fault_taken_at, fault_refused_at);
      end
      run_case(cases[n]);
    end

    // Leave the servo off at the pose that the run started with
    model_write(ADDR_CTRL, 32'h0);
    wait_quiet();
    for (int k = 0; k < 12; k++) begin
      logic [47:0] pose = base_pose[k / 2];
      model_write(ADDR_POSE + 16'(k), (k % 2 == 0) ? pose[31:0] : {16'h0, pose[47:32]});
    end
    for (int k = 0; k < 6; k++) pose_image[k] = base_pose[k];
    model_write(ADDR_PIVOT_MIN, 32'h400);
    model_write(ADDR_DROP_LIMIT, 32'h4);
    case_name = "";
    $display("sequence cases: %0d cases, %0d force commands in the run", cases.size(), force_count);
  endtask

  // Head words while the core domain is in reset must be ignored. Head 7
  // sends only during a minimum core reset, so the first sample after it
  // must not see head 7.
  task automatic head_words_in_core_reset();
    logic [31:0] targets[16];
    longint rise;
    $display("phase: head words during a core reset");
    for (int i = 0; i < 16; i++) targets[i] = head_current[i] + 32'd1000;
    heads_start(8'h80, targets, 4);
    repeat (20) @(negedge clk_core);
    wait_time(0.001 * rand_range(1, int'(core_period * 1000.0) - 1));
    rst_core_n = 1'b0;
    repeat (int'(RESET_MIN_HOST_CYCLES * HOST_PERIOD / core_period) + 1) @(negedge clk_core);
    stream_mask = '0;
    @(negedge clk_core);
    wait_time(0.001 * rand_range(1, int'(core_period * 1000.0) - 1));
    rst_core_n = 1'b1;
    @(negedge clk_core);
    while (core_in_reset_tail()) @(negedge clk_core);

    for (int k = 0; k < 12; k++) begin
      logic [47:0] pose = pose_image[k / 2];
      main_write(ADDR_POSE + 16'(k), (k % 2 == 0) ? pose[31:0] : {16'h0, pose[47:32]});
    end
    main_write(ADDR_CTRL, 32'h1);
    for (int i = 0; i < 16; i++) targets[i] = (i < 6) ? still_target[i] : walk_target[i];
    heads_start(8'h7F, targets, 4);
    strobe(1'b0, '0, rise);
    servo_rise = rise;
    wait_engine_idle("head words during a core reset");
    main_read_expect(ADDR_HEADS, 32'h003F_FF7F, "first sample after head 7 sent only during a core reset, HEADS");
  endtask

  // A strobe that is high when a core reset ends is not a rise until it has
  // been sampled 0. Head 7 sends a word in every cycle from inside a minimum
  // core reset until the word sampled at clk_core edge last after the
  // release, with the strobe low or held high across the release. A rise
  // taken from the high strobe would latch and clear the seen bits of the
  // first words after the release, so the first sample after it must show
  // head 7 in HEADS exactly as with the strobe low.
  localparam int STROBE_RELEASE_EDGES = 5;

  task automatic strobe_high_at_core_release();
    logic [31:0] targets[16];
    logic [31:0] heads[2];
    int unseen = 0;
    int seen = 0;
    longint rise;
    $display("phase: strobe high when a core reset ends");
    for (int last = 1; last <= STROBE_RELEASE_EDGES; last++) begin
      for (int high = 0; high < 2; high++) begin
        for (int i = 0; i < 16; i++) targets[i] = head_current[i] + 32'd1000;
        heads_start(8'h80, targets, 4);
        repeat (4) @(negedge clk_core);
        wait_time(0.1);
        servo_strobe = high[0];
        rst_core_n = 1'b0;
        repeat (int'(RESET_MIN_HOST_CYCLES * HOST_PERIOD / core_period) + 1) @(negedge clk_core);
        wait_time(0.1);
        rst_core_n = 1'b1;

        // The word driven at the last negative edge is sampled at edge last
        repeat (last - 1) @(negedge clk_core);
        wait_time(0.1);
        stream_mask = '0;
        repeat (20) @(negedge clk_core);
        servo_strobe = 1'b0;
        while (core_in_reset_tail()) @(negedge clk_core);

        main_write(ADDR_CTRL, 32'h1);
        strobe(1'b0, '0, rise);
        servo_rise = rise;
        wait_engine_idle("strobe high at the core release");
        read_register(ADDR_HEADS, "strobe high at the core release", heads[high]);
        $display("strobe %s at the core release, head 7 words up to edge %0d after it: HEADS 0x%08h",
                 choose(high, "high", "low"), last, heads[high]);
      end
      if (heads[1] !== heads[0]) begin
        fail($sformatf("HEADS 0x%08h after a strobe held high across the core release, 0x%08h with the strobe low (head 7 words up to edge %0d after the release)",
                       heads[1], heads[0], last));
      end
      if (heads[0][7]) seen++;
      else unseen++;
    end
    if (seen == 0 || unseen == 0) begin
      fail($sformatf("strobe high at the core release: head 7 seen after %0d and unseen after %0d of the releases, the sweep must see both", seen, unseen));
    end
  endtask

  // Vector-driven runs

  string tokens[$];

  function automatic void split_line(input string line);
    int first = 0;
    tokens.delete();
    for (int i = 0; i <= line.len(); i++) begin
      byte c = (i < line.len()) ? line[i] : " ";
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (i > first) tokens.push_back(line.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  function automatic logic [63:0] parse_hex(input string text, input string where);
    logic [63:0] value = '0;
    if (text.len() == 0 || text.len() > 16) fail($sformatf("%s: bad hex field '%s'", where, text));
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      logic [3:0] digit;
      if (c >= "0" && c <= "9") digit = 4'(c - "0");
      else if (c >= "a" && c <= "f") digit = 4'(c - "a" + 10);
      else if (c >= "A" && c <= "F") digit = 4'(c - "A" + 10);
      else fail($sformatf("%s: bad hex field '%s'", where, text));
      value = {value[59:0], digit};
    end
    return value;
  endfunction

  function automatic int parse_decimal(input string text, input string where);
    int value = 0;
    if (text.len() == 0) fail($sformatf("%s: bad decimal field", where));
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      if (c < "0" || c > "9") fail($sformatf("%s: bad decimal field '%s'", where, text));
      value = value * 10 + int'(c - "0");
    end
    return value;
  endfunction

  task automatic run_vectors(input string path);
    int file;
    string line;
    int line_number = 0;
    int strobes = 0;
    bit ended = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    $display("vectors: %s", path);
    while (!ended && $fgets(line, file) != 0) begin
      string where;
      string command;
      access_t result;
      line_number++;
      where = $sformatf("%s line %0d", path, line_number);
      split_line(line);
      if (tokens.size() == 0) continue;
      if (tokens[0].len() > 0 && tokens[0][0] == "#") continue;
      command = tokens[0];
      case (command)
        "hw", "hwe", "hr", "hre", "hrm": begin
          int fields = (command == "hre") ? 2 : (command == "hrm") ? 4 : 3;
          logic [15:0] address;
          logic [31:0] data = '0;
          logic [31:0] mask = '1;
          bit write = command == "hw" || command == "hwe";
          bit refused = command == "hwe" || command == "hre";
          if (tokens.size() != fields) fail($sformatf("%s: %s takes %0d fields", where, command, fields - 1));
          address = 16'(parse_hex(tokens[1], where));
          if (fields > 2) data = 32'(parse_hex(tokens[2], where));
          if (fields > 3) mask = 32'(parse_hex(tokens[3], where));
          host_acquire(1'b1);
          @(negedge clk_host);
          host_do(write, address, data, result);
          host_release();
          if (result.err !== refused) begin
            fail($sformatf("%s: %s 0x%04h ended with reg_err %0d, expected %0d", where, command, address, result.err, refused));
          end
          if (!write && !refused && (result.rdata & mask) !== data) begin
            fail($sformatf("%s: read of 0x%04h returned 0x%08h, expected 0x%08h under mask 0x%08h",
                           where, address, result.rdata, data, mask));
          end
          if (refused && result.rdata !== 32'h0) fail($sformatf("%s: reg_rdata 0x%08h with reg_err", where, result.rdata));
        end
        "heads": begin
          logic [31:0] targets[16];
          logic [7:0] mask;
          if (tokens.size() != 18) fail($sformatf("%s: heads takes 17 fields", where));
          mask = 8'(parse_hex(tokens[1], where));
          for (int i = 0; i < 16; i++) targets[i] = 32'(parse_hex(tokens[2 + i], where));
          heads_start(mask, targets, 6);
        end
        "sp": begin
          logic [191:0] value;
          bit sent;
          if (tokens.size() != 7) fail($sformatf("%s: sp takes 6 fields", where));
          for (int k = 0; k < 6; k++) value[32 * k +: 32] = 32'(parse_hex(tokens[1 + k], where));
          setpoint_send(value, sent);
        end
        "strobe": begin
          longint rise;
          strobe(1'b0, '0, rise);
          strobes++;
          $display("strobe %0d at edge %0d (%s)", strobes, rise, where);
        end
        "force": begin
          logic [143:0] value;
          if (tokens.size() != 7) fail($sformatf("%s: force takes 6 fields", where));
          for (int m = 0; m < 6; m++) value[24 * m +: 24] = 24'(parse_hex(tokens[1 + m], where));
          expect_force(value, last_strobe_edge, where);
        end
        "wait": begin
          if (tokens.size() != 2) fail($sformatf("%s: wait takes 1 field", where));
          repeat (parse_decimal(tokens[1], where)) @(negedge clk_core);
        end
        "end": begin
          ended = 1'b1;
        end
        default: fail($sformatf("%s: unknown command '%s'", where, command));
      endcase
    end
    $fclose(file);
    if (!ended) fail($sformatf("%s has no end command", path));
    while (core_cycle <= last_strobe_edge + LATENCY_BOUND + 8) @(negedge clk_core);
    if (force_queue.size() != 0) fail($sformatf("%0d expected force commands did not arrive", force_queue.size()));
    $display("vectors: %0d lines, %0d strobes, %0d force commands, %0d register accesses, worst latency %0d cycles",
             line_number, strobes, force_count, host_accesses, worst_latency);
  endtask

  // Runs

  task automatic initial_reset();
    wait_time(1.0);
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    repeat (3) @(negedge clk_host);
    edge_checks_armed = 1'b1;
    repeat (17) @(negedge clk_host);
    wait_time(0.001 * rand_range(1, 20000));
    rst_host_n = 1'b1;
    wait_time(0.001 * rand_range(1, 20000));
    rst_core_n = 1'b1;
    repeat (6) @(negedge clk_host);
  endtask

  task automatic directed_setup();
    build_images();
    for (int i = 0; i < 16; i++) walk_target[i] = still_target[i];
    shadow_set(ADDR_ID, ID_VALUE);
    check_core_reset_values(1'b1);
    load_images();
  endtask

  task automatic pass();
    if (force_queue.size() != 0) fail($sformatf("%0d expected force commands did not arrive", force_queue.size()));
    $display("summary: %0d force commands, %0d register accesses, %0d head words, %0d core resets, %0d host resets, worst latency %0d cycles",
             force_count, host_accesses, head_words, core_reset_count, host_reset_count, worst_latency);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    for (int i = 0; i < 16; i++) begin
      head_current[i] = '0;
      head_start[i] = '0;
      head_target[i] = '0;
      head_extended[i] = 0;
    end
    for (int h = 0; h < 8; h++) begin
      head_steps[h] = 1;
      head_sent[h] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    host_phase = 0.001 * rand_range(0, int'(HOST_PERIOD * 1000.0) - 1);
    $display("run %s, seed %0d, clk_core %0.3f ns, clk_host %0.3f ns, clk_host phase %0.3f ns",
             test_name, seed, core_period, HOST_PERIOD, host_phase);
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(host_phase);
        forever #(HOST_PERIOD / 2.0) clk_host = ~clk_host;
      end
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
      end
    join_none
    fork
      servo_loop();
      traffic_loop();
    join_none

    initial_reset();
    case (test_name)
      "workload", "registers", "review", "vectors": begin
        string path;
        path = {"tests/cases/", test_name, ".vec"};
        if (!$value$plusargs("vectors=%s", path) && test_name == "vectors") fail("+test=vectors needs +vectors=FILE");
        run_vectors(path);
        if (test_name == "workload") begin
          if (force_count == 0) fail("the workload gave no force command, so no latency figure");
          $display("FIGURE latency_cycles %0d", worst_latency);
        end
      end
      "reset_core": begin
        directed_setup();
        reset_mid_traffic(1'b1, 1'b0, rand_range(RESET_MIN_HOST_CYCLES, 30));
        reset_minimum(1'b1, 1'b0, 3);
        reset_release_access(1'b1, 1'b0, 6);
        access_in_core_reset(1'b0);
        reset_sweep(1'b1, 1'b0);
        refused_write_at_core_reset();
        check_storage("final read-back");
        traffic_start();
        run_samples(1);
        traffic_stop();
        head_words_in_core_reset();
        strobe_high_at_core_release();
      end
      "reset_host": begin
        directed_setup();
        reset_mid_traffic(1'b0, 1'b1, rand_range(RESET_MIN_HOST_CYCLES, 30));
        reset_minimum(1'b0, 1'b1, 3);
        reset_release_access(1'b0, 1'b1, 6);
        measure_busy_reads();
        host_reset_waiting(4);
        reset_sweep(1'b0, 1'b1);
        check_storage("final read-back");
        traffic_start();
        run_samples(1);
        traffic_stop();
        sample_sequence_cases(12);
      end
      "reset_both": begin
        directed_setup();
        reset_mid_traffic(1'b1, 1'b1, rand_range(RESET_MIN_HOST_CYCLES, 30));
        reset_minimum(1'b1, 1'b1, 4);
        reset_release_access(1'b1, 1'b1, 6);
        access_in_core_reset(1'b1);
        reset_sweep(1'b1, 1'b1);
        check_storage("final read-back");
        traffic_start();
        run_samples(1);
        traffic_stop();
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    pass();
  end

endmodule
