// Control registers and SRAM access

module csr (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          srst_n,
  input  logic          rst_host_n,
  input  logic          port_req,
  input  logic          port_we,
  input  logic [15:0]   port_addr,
  input  logic [31:0]   port_wdata,
  output logic          port_ack,
  output logic          port_ready,
  output logic          port_err,
  output logic [31:0]   port_rdata,
  input  logic          busy,
  input  logic          event_accept,
  input  logic          event_drop_dy,
  input  logic          event_drop_pivot,
  input  logic          event_strobe_busy,
  input  logic          event_fault,
  input  logic [15:0]   latency_last,
  input  logic [7:0]    seen_last,
  input  logic [15:0]   ref_valid,
  output logic          cfg_enable,
  output logic [24:0]   cfg_pivot_min,
  output logic [3:0]    cfg_drop_limit,
  output logic          engine_rd,
  output logic          engine_wr,
  output logic [6:0]    engine_addr,
  output logic [31:0]   engine_wdata,
  input  logic [31:0]   engine_rdata,
  input  logic [7:0]    map_rd_en,
  input  logic [71:0]   map_rd_addr,
  input  logic          coef_rd_en,
  input  logic [8:0]    coef_rd_addr,
  input  logic [287:0]  sram_rdata,
  output logic [8:0]    sram_en,
  output logic [8:0]    sram_we,
  output logic [80:0]   sram_addr,
  output logic [127:0]  plate_wdata,
  output logic [31:0]   coef_wdata
);

  localparam logic [31:0] BLOCK_ID = 32'h0D5C_0100;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ENGINE,
    ENGINE_READ,
    MEMORY,
    MEMORY_READ,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        request;
  logic        host_live;
  logic        live;

  logic        copy_we;
  logic [15:0] copy_addr;
  logic [31:0] copy_wdata;

  logic        in_local;
  logic        in_engine;
  logic        in_pose;
  logic        in_coef;
  logic        in_map;
  logic        read_only;
  logic        servo_off;
  logic        access_error;
  logic        local_write;
  logic [31:0] local_value;
  logic [1:0]  plate;

  logic [8:0]  target;
  logic [8:0]  memory_address;
  logic [1:0]  read_delay;
  logic [8:0]  engine_en;
  logic [80:0] engine_sram_addr;
  logic [8:0]  grant;
  logic [31:0] memory_word;
  logic        response_load;
  logic [31:0] response_value;

  logic        fault;
  logic [3:0]  sticky;
  logic [3:0]  sticky_clear;
  logic [3:0]  sticky_set;
  logic [31:0] samples;
  logic [15:0] drops;
  logic [15:0] ignored;
  logic [15:0] latency_max;

  // Synchronize the host request and reset
  // Neither synchronizer has a reset of its own, so both edges of
  // rst_host_n and of the request arrive at a clk_core edge.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (port_req),
    .q     (request)
  );

  sync_2ff u_host_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_host_n),
    .q     (host_live)
  );

  assign live = request & host_live;

  // Report clk_core out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= srst_n;
    end
  end

  // Copy the access on acceptance
  always_ff @(posedge clk) begin
    if (state == IDLE && live) begin
      copy_we <= port_we;
      copy_addr <= port_addr;
      copy_wdata <= port_wdata;
    end
  end

  // Decode the address
  assign servo_off = ~cfg_enable & ~busy;
  assign in_local = (copy_addr[15:4] == 12'h000) & (copy_addr[3:0] <= 4'hA);
  assign in_pose = (copy_addr[15:4] == 12'h001) & (copy_addr[3:0] <= 4'hB);
  assign in_coef = copy_addr[15:9] == 7'b0001_000;
  assign in_map = copy_addr[15:12] == 4'h2;
  assign plate = copy_addr[11:10];

  always_comb begin
    in_engine = 1'b0;
    if (copy_addr[15:7] == 9'd0) begin
      case (copy_addr[6:4])
        3'd1: in_engine = copy_addr[3:0] <= 4'hB;
        3'd2: in_engine = copy_addr[3:0] <= 4'h5;
        3'd3: in_engine = copy_addr[3:0] <= 4'h5;
        3'd4: in_engine = copy_addr[3:0] <= 4'hB;
        default: in_engine = 1'b0;
      endcase
    end
  end

  always_comb begin
    read_only = 1'b1;
    if (in_local) begin
      case (copy_addr[3:0])
        4'h1: read_only = 1'b0;
        4'h3: read_only = 1'b0;
        4'h4: read_only = 1'b0;
        4'h5: read_only = 1'b0;
        default: read_only = 1'b1;
      endcase
    end else if (in_pose | in_coef | in_map) begin
      read_only = 1'b0;
    end
  end

  // Refuse what the register map does not allow
  always_comb begin
    access_error = 1'b0;
    if (!(in_local | in_engine | in_coef | in_map)) begin
      access_error = 1'b1;
    end else if (copy_we) begin
      if (read_only) begin
        access_error = 1'b1;
      end else if ((in_pose | in_coef) & ~servo_off) begin
        access_error = 1'b1;
      end else if (in_local & (copy_addr[3:0] == 4'h1) & copy_wdata[0] & fault) begin
        access_error = 1'b1;
      end
    end
  end

  // Read the local registers
  always_comb begin
    case (copy_addr[3:0])
      4'h0: local_value = BLOCK_ID;
      4'h1: local_value = {31'd0, cfg_enable};
      4'h2: local_value = {29'd0, fault, busy, servo_off};
      4'h3: local_value = {28'd0, sticky};
      4'h4: local_value = {7'd0, cfg_pivot_min};
      4'h5: local_value = {28'd0, cfg_drop_limit};
      4'h6: local_value = samples;
      4'h7: local_value = {16'd0, drops};
      4'h8: local_value = {16'd0, ignored};
      4'h9: local_value = {latency_max, latency_last};
      4'hA: local_value = {8'd0, ref_valid, seen_last};
      default: local_value = 32'd0;
    endcase
  end

  // Step the access
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (live) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (access_error | in_local) begin
          state_next = RESPOND;
        end else if (in_engine) begin
          state_next = ENGINE;
        end else begin
          state_next = MEMORY;
        end
      end
      ENGINE: begin
        if (!busy && copy_we) begin
          state_next = RESPOND;
        end else if (!busy) begin
          state_next = ENGINE_READ;
        end
      end
      ENGINE_READ: begin
        state_next = RESPOND;
      end
      MEMORY: begin
        if (grant != 9'd0 && copy_we) begin
          state_next = RESPOND;
        end else if (grant != 9'd0) begin
          state_next = MEMORY_READ;
        end
      end
      MEMORY_READ: begin
        if (read_delay == 2'd2) begin
          state_next = RESPOND;
        end
      end
      default: begin
        state_next = RESPOND;
      end
    endcase
    if (!live) begin
      state_next = IDLE;
    end
  end

  // Hold the state and acknowledge
  // Both are cleared by synchronous resets only, because they reach the
  // SRAM input registers through the grant.
  always_ff @(posedge clk) begin
    if (!srst_n || !host_live) begin
      state <= IDLE;
      port_ack <= 1'b0;
    end else begin
      state <= state_next;
      port_ack <= state_next == RESPOND;
    end
  end

  // Count the SRAM read latency
  always_ff @(posedge clk) begin
    if (state == MEMORY_READ) begin
      read_delay <= read_delay + 2'd1;
    end else begin
      read_delay <= 2'd0;
    end
  end

  // Capture the response
  // The response registers have no reset, so a core reset never changes
  // what clk_host is about to register.
  assign response_load = (state != RESPOND) & (state_next == RESPOND);

  always_comb begin
    response_value = 32'd0;
    if (state == DECODE && !access_error && !copy_we) begin
      response_value = local_value;
    end
    if (state == ENGINE_READ) begin
      response_value = engine_rdata;
    end
    if (state == MEMORY_READ) begin
      response_value = memory_word;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      port_err <= (state == DECODE) & access_error;
      port_rdata <= response_value;
    end
  end

  // Write the local registers
  // An event that sets a sticky bit wins over a write that clears it in the
  // same cycle, so no event is lost.
  assign local_write = (state == DECODE) & live & in_local & copy_we & ~access_error;
  assign sticky_clear = (local_write && copy_addr[3:0] == 4'h3) ? copy_wdata[3:0] : 4'd0;
  assign sticky_set = {event_fault, event_strobe_busy, event_drop_pivot, event_drop_dy};

  // The servo enable and the fault bit decide host accesses, so the
  // synchronous reset clears them: an asynchronous core reset never changes
  // a decision between clock edges. Their events come from registers that
  // the asynchronous reset holds idle, so they keep their values until the
  // synchronous reset acts.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cfg_enable <= 1'b0;
      fault <= 1'b0;
    end else begin
      if (local_write && copy_addr[3:0] == 4'h1) begin
        cfg_enable <= copy_wdata[0];
      end
      if (event_fault) begin
        cfg_enable <= 1'b0;
      end

      if (engine_wr) begin
        fault <= 1'b0;
      end
      if (event_fault) begin
        fault <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 4'd0;
      cfg_pivot_min <= 25'h400;
      cfg_drop_limit <= 4'd4;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;

      if (local_write && copy_addr[3:0] == 4'h4) begin
        cfg_pivot_min <= copy_wdata[24:0];
      end

      if (local_write && copy_addr[3:0] == 4'h5) begin
        cfg_drop_limit <= copy_wdata[3:0];
      end
    end
  end

  // Count samples, drops and ignored strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= 32'd0;
      drops <= 16'd0;
      ignored <= 16'd0;
      latency_max <= 16'd0;
    end else begin
      if (event_accept) begin
        samples <= samples + 32'd1;
      end
      if (event_drop_dy | event_drop_pivot) begin
        drops <= drops + 16'd1;
      end
      if (event_strobe_busy) begin
        ignored <= ignored + 16'd1;
      end
      if (latency_last > latency_max) begin
        latency_max <= latency_last;
      end
    end
  end

  // Forward engine registers
  assign engine_rd = (state == ENGINE) & live & ~busy & ~copy_we;
  assign engine_wr = (state == ENGINE) & live & ~busy & copy_we;
  assign engine_addr = copy_addr[6:0];
  assign engine_wdata = copy_wdata;

  // Select the macro and word
  // A map node of an even row lies in the plate's even macro, an odd row in
  // the odd one, at word (row >> 1) * 32 + col.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      target <= 9'd0;
      if (in_coef) begin
        target[8] <= 1'b1;
        memory_address <= copy_addr[8:0];
      end else begin
        target[{1'b0, plate, copy_addr[5]}] <= 1'b1;
        memory_address <= {copy_addr[9:6], copy_addr[4:0]};
      end
    end
  end

  // Load the write-data registers
  for (genvar p = 0; p < 4; p++) begin : g_plate
    always_ff @(posedge clk) begin
      if (state == DECODE && live && in_map && copy_we && plate == p) begin
        plate_wdata[32*p +: 32] <= copy_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE && live && in_coef && copy_we && !access_error) begin
      coef_wdata <= copy_wdata;
    end
  end

  // Arbitrate each macro, engine first
  assign engine_en = {coef_rd_en, map_rd_en};
  assign engine_sram_addr = {coef_rd_addr, map_rd_addr};

  for (genvar m = 0; m < 9; m++) begin : g_macro
    assign grant[m] = (state == MEMORY) & live & target[m] & ~engine_en[m];
    assign sram_en[m] = engine_en[m] | grant[m];
    assign sram_we[m] = grant[m] & copy_we;
    assign sram_addr[9*m +: 9] = engine_en[m] ? engine_sram_addr[9*m +: 9] : memory_address;
  end

  // Pick the word that the host read
  always_comb begin
    memory_word = 32'd0;
    for (int m = 0; m < 9; m++) begin
      if (target[m]) begin
        memory_word = memory_word | sram_rdata[32*m +: 32];
      end
    end
  end

endmodule
