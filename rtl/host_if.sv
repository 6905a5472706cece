// Register port, clk_host side

module host_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic        core_ready,
  input  logic        core_err,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t      state;
  logic        pin_req;
  logic        pin_we;
  logic [15:0] pin_addr;
  logic [31:0] pin_wdata;
  logic        ack_seen;
  logic        ready_seen;
  logic        ack_previous;
  logic        launch;
  logic        refuse;
  logic        complete;
  logic        abort;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_req <= 1'b0;
    end else begin
      pin_req <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    pin_we <= reg_we;
    pin_addr <= reg_addr;
    pin_wdata <= reg_wdata;
  end

  // Synchronize the clk_core handshake
  // These synchronizers have no reset, so that a host reset never hides the
  // state of the clk_core side. Right after a host reset the first access
  // sees the true acknowledge and readiness.
  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_seen)
  );

  sync_2ff u_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_seen)
  );

  // Decide the next step
  // The pin registers still hold the finished access for two edges after
  // reg_ack, so nothing starts while reg_ack or its delayed copy is high.
  assign launch = (state == IDLE) & pin_req & ~reg_ack & ~ack_previous & ~ack_seen & ready_seen;
  assign refuse = (state == IDLE) & pin_req & ~reg_ack & ~ack_previous & ~ack_seen & ~ready_seen;
  assign abort = (state == REQUEST) & ~ready_seen;
  assign complete = (state == REQUEST) & ready_seen & ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      core_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= REQUEST;
            core_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (abort | complete) begin
            state <= RELEASE;
            core_req <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access for clk_core
  // No reset here, so that a host reset never changes what the clk_core
  // side may be copying.
  always_ff @(posedge clk) begin
    if (launch) begin
      core_we <= pin_we;
      core_addr <= pin_addr;
      core_wdata <= pin_wdata;
    end
  end

  // Return the response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      ack_previous <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= refuse | abort | complete;
      ack_previous <= reg_ack;
      if (refuse | abort) begin
        reg_err <= 1'b1;
        reg_rdata <= 32'd0;
      end else if (complete) begin
        reg_err <= core_err;
        reg_rdata <= core_rdata;
      end
    end
  end

endmodule
