// Dalby-SPC top

module dalby_spc #(
  parameter int LANES = 3
) (
  input  logic          head_valid,
  input  logic [2:0]    head_tag,
  input  logic [63:0]   head_data,
  input  logic          servo_strobe,
  input  logic          sp_valid,
  output logic          sp_ready,
  input  logic [191:0]  sp_pose,
  output logic          force_valid,
  output logic [143:0]  force_cmd,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic          reg_err,
  output logic [31:0]   reg_rdata,
  input  logic          clk_core,
  input  logic          clk_host,
  // Each reset pin also enters a synchronizer as data, on purpose, so that
  // both of its edges reach a clock domain synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic          rst_core_n,
  input  logic          rst_host_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out
);

  logic          core_rst_n;
  logic          core_srst_n;
  logic          map0_srst_n;
  logic          map1_srst_n;
  logic          map2_srst_n;
  logic          map3_srst_n;
  logic          coef_srst_n;
  logic          csr_srst_n;
  logic          engine_srst_n;
  logic          host_rst_n;

  logic          latch_hold;
  logic          strobe_edge;
  logic          strobe_rise;
  logic [639:0]  count_latched;
  logic [7:0]    seen_latched;

  logic          handover_start;
  logic          handover_done;
  logic [47:0]   pose_x;
  logic [47:0]   pose_y;
  logic          handover_coef_rd_en;
  logic [8:0]    handover_coef_rd_addr;
  logic [7:0]    on_plate;
  logic [135:0]  weight;
  logic [15:0]   plate;
  logic [39:0]   row;
  logic [39:0]   col;
  logic [63:0]   frac_y;
  logic [63:0]   frac_x;

  logic          interp_start;
  logic          interp_done;
  logic [7:0]    map_rd_en;
  logic [71:0]   map_rd_addr;
  logic [255:0]  map_rdata;
  logic [255:0]  corr;

  logic          engine_coef_rd_en;
  logic [8:0]    engine_coef_rd_addr;
  logic          coef_rd_en;
  logic [8:0]    coef_rd_addr;
  logic [31:0]   coef_rdata;

  logic          cfg_enable;
  logic [24:0]   cfg_pivot_min;
  logic [3:0]    cfg_drop_limit;
  logic          busy;
  logic          event_accept;
  logic          event_drop_dy;
  logic          event_drop_pivot;
  logic          event_strobe_busy;
  logic          event_fault;
  logic [15:0]   latency_last;
  logic [7:0]    seen_last;
  logic [15:0]   ref_valid;
  logic          engine_rd;
  logic          engine_wr;
  logic [6:0]    engine_addr;
  logic [31:0]   engine_wdata;
  logic [31:0]   engine_rdata;

  logic          port_req;
  logic          port_we;
  logic [15:0]   port_addr;
  logic [31:0]   port_wdata;
  logic          port_ack;
  logic          port_ready;
  logic          port_err;
  logic [31:0]   port_rdata;

  logic [8:0]    sram_en;
  logic [8:0]    sram_we;
  logic [80:0]   sram_addr;
  logic [127:0]  plate_wdata;
  logic [31:0]   coef_wdata;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Take both edges of the core reset to clk_core for the SRAM enables
  sync_2ff u_core_sync_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_srst_n)
  );

  // Copy the synchronous reset beside each macro pair, u_coef, u_csr and the
  // engine's SRAM requests
  // Every copy loads at the same edge, so all SRAM enables, the engine's
  // SRAM requests and the csr access path still clear in one cycle. keep
  // stops synthesis from merging the copies, which share their input.
  (* keep *)
  always_ff @(posedge clk_core) begin
    map0_srst_n <= core_srst_n;
    map1_srst_n <= core_srst_n;
    map2_srst_n <= core_srst_n;
    map3_srst_n <= core_srst_n;
    coef_srst_n <= core_srst_n;
    csr_srst_n <= core_srst_n;
    engine_srst_n <= core_srst_n;
  end

  reset_sync u_host_reset (
    .clk       (clk_host),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_n)
  );

  // Head receivers
  head_rx u_head_rx (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_tag      (head_tag),
    .head_data     (head_data),
    .servo_strobe  (servo_strobe),
    .latch_hold    (latch_hold),
    .strobe_edge   (strobe_edge),
    .strobe_rise   (strobe_rise),
    .count_latched (count_latched),
    .seen_latched  (seen_latched)
  );

  // Handover and interpolation
  handover_seq u_handover_seq (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .srst_n       (engine_srst_n),
    .start        (handover_start),
    .pose_x       (pose_x),
    .pose_y       (pose_y),
    .coef_rd_en   (handover_coef_rd_en),
    .coef_rd_addr (handover_coef_rd_addr),
    .coef_rdata   (coef_rdata),
    .done         (handover_done),
    .on_plate     (on_plate),
    .weight       (weight),
    .plate        (plate),
    .row          (row),
    .col          (col),
    .frac_y       (frac_y),
    .frac_x       (frac_x)
  );

  grid_interp u_grid_interp (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .srst_n      (engine_srst_n),
    .start       (interp_start),
    .on_plate    (on_plate),
    .plate       (plate),
    .row         (row),
    .col         (col),
    .frac_y      (frac_y),
    .frac_x      (frac_x),
    .map_rd_en   (map_rd_en),
    .map_rd_addr (map_rd_addr),
    .map_rdata   (map_rdata),
    .done        (interp_done),
    .corr        (corr)
  );

  // Solve engine
  solve_engine #(
    .LANES (LANES)
  ) u_solve_engine (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .srst_n            (engine_srst_n),
    .scan_en           (scan_en),
    .strobe_edge       (strobe_edge),
    .strobe_rise       (strobe_rise),
    .count_latched     (count_latched),
    .seen_latched      (seen_latched),
    .latch_hold        (latch_hold),
    .handover_start    (handover_start),
    .handover_done     (handover_done),
    .weight            (weight),
    .pose_x            (pose_x),
    .pose_y            (pose_y),
    .interp_start      (interp_start),
    .interp_done       (interp_done),
    .corr              (corr),
    .coef_rd_en        (engine_coef_rd_en),
    .coef_rd_addr      (engine_coef_rd_addr),
    .coef_rdata        (coef_rdata),
    .sp_valid          (sp_valid),
    .sp_ready          (sp_ready),
    .sp_pose           (sp_pose),
    .force_valid       (force_valid),
    .force_cmd         (force_cmd),
    .cfg_enable        (cfg_enable),
    .cfg_pivot_min     (cfg_pivot_min),
    .cfg_drop_limit    (cfg_drop_limit),
    .busy              (busy),
    .event_accept      (event_accept),
    .event_drop_dy     (event_drop_dy),
    .event_drop_pivot  (event_drop_pivot),
    .event_strobe_busy (event_strobe_busy),
    .event_fault       (event_fault),
    .latency_last      (latency_last),
    .seen_last         (seen_last),
    .ref_valid         (ref_valid),
    .host_rd           (engine_rd),
    .host_wr           (engine_wr),
    .host_addr         (engine_addr),
    .host_wdata        (engine_wdata),
    .host_rdata        (engine_rdata)
  );

  // Merge the coefficient reads
  // The engine starts the handover only after its own coefficient reads,
  // so the two requests never meet.
  assign coef_rd_en = engine_coef_rd_en | handover_coef_rd_en;
  assign coef_rd_addr = engine_coef_rd_en ? engine_coef_rd_addr : handover_coef_rd_addr;

  // Register port
  host_if u_host_if (
    .clk        (clk_host),
    .rst_n      (host_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .core_req   (port_req),
    .core_we    (port_we),
    .core_addr  (port_addr),
    .core_wdata (port_wdata),
    .core_ack   (port_ack),
    .core_ready (port_ready),
    .core_err   (port_err),
    .core_rdata (port_rdata)
  );

  csr u_csr (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .srst_n            (csr_srst_n),
    .rst_host_n        (rst_host_n),
    .port_req          (port_req),
    .port_we           (port_we),
    .port_addr         (port_addr),
    .port_wdata        (port_wdata),
    .port_ack          (port_ack),
    .port_ready        (port_ready),
    .port_err          (port_err),
    .port_rdata        (port_rdata),
    .busy              (busy),
    .event_accept      (event_accept),
    .event_drop_dy     (event_drop_dy),
    .event_drop_pivot  (event_drop_pivot),
    .event_strobe_busy (event_strobe_busy),
    .event_fault       (event_fault),
    .latency_last      (latency_last),
    .seen_last         (seen_last),
    .ref_valid         (ref_valid),
    .cfg_enable        (cfg_enable),
    .cfg_pivot_min     (cfg_pivot_min),
    .cfg_drop_limit    (cfg_drop_limit),
    .engine_rd         (engine_rd),
    .engine_wr         (engine_wr),
    .engine_addr       (engine_addr),
    .engine_wdata      (engine_wdata),
    .engine_rdata      (engine_rdata),
    .map_rd_en         (map_rd_en),
    .map_rd_addr       (map_rd_addr),
    .coef_rd_en        (coef_rd_en),
    .coef_rd_addr      (coef_rd_addr),
    .sram_rdata        ({coef_rdata, map_rdata}),
    .sram_en           (sram_en),
    .sram_we           (sram_we),
    .sram_addr         (sram_addr),
    .plate_wdata       (plate_wdata),
    .coef_wdata        (coef_wdata)
  );

  // Memories
  sram_512x32 u_map0_even (
    .clk    (clk_core),
    .srst_n (map0_srst_n),
    .en     (sram_en[0]),
    .we     (sram_we[0]),
    .addr   (sram_addr[8:0]),
    .wdata  (plate_wdata[31:0]),
    .rdata  (map_rdata[31:0])
  );

  sram_512x32 u_map0_odd (
    .clk    (clk_core),
    .srst_n (map0_srst_n),
    .en     (sram_en[1]),
    .we     (sram_we[1]),
    .addr   (sram_addr[17:9]),
    .wdata  (plate_wdata[31:0]),
    .rdata  (map_rdata[63:32])
  );

  sram_512x32 u_map1_even (
    .clk    (clk_core),
    .srst_n (map1_srst_n),
    .en     (sram_en[2]),
    .we     (sram_we[2]),
    .addr   (sram_addr[26:18]),
    .wdata  (plate_wdata[63:32]),
    .rdata  (map_rdata[95:64])
  );

  sram_512x32 u_map1_odd (
    .clk    (clk_core),
    .srst_n (map1_srst_n),
    .en     (sram_en[3]),
    .we     (sram_we[3]),
    .addr   (sram_addr[35:27]),
    .wdata  (plate_wdata[63:32]),
    .rdata  (map_rdata[127:96])
  );

  sram_512x32 u_map2_even (
    .clk    (clk_core),
    .srst_n (map2_srst_n),
    .en     (sram_en[4]),
    .we     (sram_we[4]),
    .addr   (sram_addr[44:36]),
    .wdata  (plate_wdata[95:64]),
    .rdata  (map_rdata[159:128])
  );

  sram_512x32 u_map2_odd (
    .clk    (clk_core),
    .srst_n (map2_srst_n),
    .en     (sram_en[5]),
    .we     (sram_we[5]),
    .addr   (sram_addr[53:45]),
    .wdata  (plate_wdata[95:64]),
    .rdata  (map_rdata[191:160])
  );

  sram_512x32 u_map3_even (
    .clk    (clk_core),
    .srst_n (map3_srst_n),
    .en     (sram_en[6]),
    .we     (sram_we[6]),
    .addr   (sram_addr[62:54]),
    .wdata  (plate_wdata[127:96]),
    .rdata  (map_rdata[223:192])
  );

  sram_512x32 u_map3_odd (
    .clk    (clk_core),
    .srst_n (map3_srst_n),
    .en     (sram_en[7]),
    .we     (sram_we[7]),
    .addr   (sram_addr[71:63]),
    .wdata  (plate_wdata[127:96]),
    .rdata  (map_rdata[255:224])
  );

  sram_512x32 u_coef (
    .clk    (clk_core),
    .srst_n (coef_srst_n),
    .en     (sram_en[8]),
    .we     (sram_we[8]),
    .addr   (sram_addr[80:72]),
    .wdata  (coef_wdata),
    .rdata  (coef_rdata)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 9'd0;

endmodule
