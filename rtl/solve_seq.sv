// Solve sequencer

module solve_seq #(
  parameter int LANES = 4,
  parameter int ACCS  = 8,
  parameter int WORDS = 46
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                srst_n,
  input  logic                scan_en,
  // sample control
  input  logic                strobe_edge,
  input  logic                strobe_rise,
  input  logic [7:0]          seen_latched,
  output logic                latch_hold,
  input  logic                cfg_enable,
  input  logic [24:0]         cfg_pivot_min,
  input  logic [3:0]          cfg_drop_limit,
  output logic                busy,
  output logic                sample_accept,
  output logic                sample_start,
  output logic                first_sample,
  output logic [7:0]          seen_last,
  output logic                event_accept,
  output logic                event_drop_dy,
  output logic                event_drop_pivot,
  output logic                event_strobe_busy,
  output logic                event_fault,
  // handover and interpolation
  output logic                handover_start,
  input  logic                handover_done,
  output logic                interp_start,
  input  logic                interp_done,
  // coefficient macro
  output logic                coef_rd_en,
  output logic [8:0]          coef_rd_addr,
  input  logic [17:0]         coef_rdata,
  // state bank
  output logic                valid_mask,
  output logic                valid_set,
  output logic                clear_state,
  output logic                load_req,
  output logic [2:0]          load_kind,
  output logic [5:0]          load_addr,
  output logic                load_req_next,
  output logic [2:0]          load_kind_next,
  output logic [3:0]          load_index_next,
  output logic [3:0]          measure_index_next,
  input  logic                dy_saturated,
  input  logic                result_valid,
  input  logic [3:0]          result_target,
  input  logic [24:0]         result_data,
  input  logic                write_saturated,
  // force output
  output logic                force_resend,
  output logic                force_zero,
  output logic                force_block,
  // lane operations
  output logic [LANES-1:0]    op_valid,
  output logic [WORDS*LANES-1:0] op_a_word,
  output logic [6*LANES-1:0]  op_b_addr,
  output logic [3*LANES-1:0]  op_b_select,
  output logic [3*LANES-1:0]  op_product_shift,
  output logic [LANES-1:0]    op_negate,
  output logic [LANES-1:0]    op_clear,
  output logic [4*LANES-1:0]  op_acc,
  output logic [LANES-1:0]    op_writeback,
  output logic [3*LANES-1:0]  op_round_shift,
  output logic [6*LANES-1:0]  op_dest,
  output logic [LANES-1:0]    op_dest_rf,
  output logic [4*LANES-1:0]  op_target,
  output logic [4*LANES-1:0]  op_target_index,
  output logic [LANES-1:0]    op_check,
  output logic [18*LANES-1:0] op_b_const
);

  // operand encodings
  localparam logic [2:0] B_CONST = 3'd0;
  localparam logic [2:0] B_HIGH  = 3'd1;
  localparam logic [2:0] B_LOW   = 3'd2;
  localparam logic [2:0] B_WORD  = 3'd3;
  localparam logic [2:0] B_ONE   = 3'd4;

  localparam logic [2:0] P_0  = 3'd0;
  localparam logic [2:0] P_7  = 3'd1;
  localparam logic [2:0] P_8  = 3'd2;
  localparam logic [2:0] P_20 = 3'd3;
  localparam logic [2:0] P_22 = 3'd4;

  localparam logic [2:0] R_10 = 3'd1;
  localparam logic [2:0] R_12 = 3'd2;
  localparam logic [2:0] R_16 = 3'd3;
  localparam logic [2:0] R_18 = 3'd4;
  localparam logic [2:0] R_20 = 3'd5;
  localparam logic [2:0] R_22 = 3'd6;
  localparam logic [2:0] R_8  = 3'd0;

  localparam logic [3:0] T_NONE  = 4'd0;
  localparam logic [3:0] T_RSQRT = 4'd1;
  localparam logic [3:0] T_POSE  = 4'd2;
  localparam logic [3:0] T_REF   = 4'd3;
  localparam logic [3:0] T_STATE = 4'd4;
  localparam logic [3:0] T_CX    = 4'd5;
  localparam logic [3:0] T_FORCE = 4'd6;
  localparam logic [3:0] T_UNDO  = 4'd7;

  localparam logic [2:0] LOAD_WEIGHT = 3'd0;
  localparam logic [2:0] LOAD_DY     = 3'd1;
  localparam logic [2:0] LOAD_ERROR  = 3'd2;
  localparam logic [2:0] LOAD_CX     = 3'd3;
  localparam logic [2:0] LOAD_STATE  = 3'd4;

  // register file map
  localparam int DY_BASE    = 16;
  localparam int G_BASE     = 32;
  localparam int DPOSE_BASE = 27;
  localparam int ERROR_BASE = 33;
  localparam int CX_BASE    = 39;
  localparam int XNEW_BASE  = 12;

  localparam logic [3:0] TEMP_ACC = 4'(ACCS - 1);
  localparam int QUEUE_LANE = 1;
  localparam int FORCE_LANE = LANES - 1;

  typedef struct packed {
    logic       valid;
    logic [5:0] a_addr;
    logic [5:0] b_addr;
    logic [2:0] b_select;
    logic [2:0] product_shift;
    logic       negate;
    logic       clear;
    logic [3:0] acc;
    logic       writeback;
    logic [2:0] round_shift;
    logic [5:0] dest;
    logic       dest_rf;
    logic [3:0] target;
    logic [3:0] target_index;
    logic       from_buffer;
    logic [2:0] buffer_column;
    logic       check;
  } lane_op_t;

  // Entries of [N b] are numbered in the order of the normal equations,
  // row by row, with b as row 6. Entry s lives in lane s % LANES,
  // accumulator s / LANES, and in register-file word s.
  function automatic int entry_row(int s);
    int r;
    if (s >= 21) begin
      return 6;
    end
    r = 0;
    while ((r + 1) * (r + 2) / 2 <= s) begin
      r++;
    end
    return r;
  endfunction

  function automatic int entry_col(int s);
    int r;
    r = entry_row(s);
    if (r == 6) begin
      return s - 21;
    end
    return s - r * (r + 1) / 2;
  endfunction

  function automatic int slot(int r, int c);
    if (r == 6) begin
      return 21 + c;
    end
    return r * (r + 1) / 2 + c;
  endfunction

  function automatic int window_length();
    if (LANES == 5) begin
      return 8;
    end
    return (34 + LANES - 1) / LANES;
  endfunction

  localparam int WINDOW = window_length();

  function automatic bit ne_busy(int c, int lane);
    return (c <= 5 && c % LANES == lane) || (c == 6 && 6 % LANES == lane);
  endfunction

  // entry summed by a lane at each cycle of a window, 31 for none
  function automatic logic [79:0] ne_table(int lane);
    logic [79:0] table_bits;
    int used;
    int s;
    table_bits = '1;
    used = 0;
    for (int c = 0; c < 16; c++) begin
      if (c < WINDOW && !ne_busy(c, lane)) begin
        s = used * LANES + lane;
        if (s < 27) begin
          table_bits[5*c +: 5] = 5'(s);
        end
        used++;
      end
    end
    return table_bits;
  endfunction

  // entries of a lane in column order, as the factorization visits them
  function automatic logic [49:0] chol_list(int lane);
    logic [49:0] list_bits;
    int n;
    list_bits = '1;
    n = 0;
    for (int c = 0; c < 6; c++) begin
      for (int r = c; r < 7; r++) begin
        if (slot(r, c) % LANES == lane) begin
          list_bits[5*n +: 5] = 5'(slot(r, c));
          n++;
        end
      end
    end
    return list_bits;
  endfunction

  function automatic int chol_first(int lane, int j);
    int n;
    n = 0;
    for (int c = 0; c <= j; c++) begin
      for (int r = c; r < 7; r++) begin
        if (slot(r, c) % LANES == lane) begin
          n++;
        end
      end
    end
    return n;
  endfunction

  function automatic logic [27:0] chol_first_table(int lane);
    logic [27:0] bits;
    for (int j = 0; j < 7; j++) begin
      bits[4*j +: 4] = 4'(chol_first(lane, j - 1));
    end
    return bits;
  endfunction

  function automatic int preload_cycles();
    int most;
    most = 0;
    for (int n = 0; n < LANES; n++) begin
      if (chol_first(n, 5) - chol_first(n, 0) > most) begin
        most = chol_first(n, 5) - chol_first(n, 0);
      end
    end
    return most;
  endfunction

  function automatic int batches(int j);
    return (6 - j + LANES - 1) / LANES;
  endfunction

  function automatic int column_length(int j);
    return 2 * batches(j) + 24;
  endfunction

  // schedule, in cycles of the solve counter
  localparam int NE_START   = 2;
  localparam int NE_OPS     = NE_START + 3;
  localparam int LOAD_END   = 40;
  localparam int PRELOAD    = NE_OPS + 17 * WINDOW + 5;
  localparam int PIVOT0     = NE_OPS + 16 * WINDOW + 19;
  localparam int CHOL_START = (PRELOAD + preload_cycles() > PIVOT0) ? PRELOAD + preload_cycles() : PIVOT0;
  localparam int COLUMN5    = CHOL_START + column_length(0) + column_length(1) + column_length(2)
                              + column_length(3) + column_length(4);
  localparam int BACK_START = COLUMN5 + 7;
  localparam int STEP_START = BACK_START + 7;
  localparam int LAST_STEP  = STEP_START + 70;
  localparam int BETWEEN    = LAST_STEP + 7;
  localparam int UNDO_START = BETWEEN + 3;
  localparam int UNDO_END   = BETWEEN + 16;

  // entry coordinates and word addresses
  function automatic logic [161:0] entry_table();
    logic [161:0] bits;
    for (int s = 0; s < 27; s++) begin
      bits[6*s +: 6] = {3'(entry_row(s)), 3'(entry_col(s))};
    end
    return bits;
  endfunction

  function automatic logic [319:0] slot_table();
    logic [319:0] bits;
    bits = '0;
    for (int r = 0; r < 7; r++) begin
      for (int c = 0; c < 6; c++) begin
        if (r >= c) begin
          bits[5*(8*r + c) +: 5] = 5'(slot(r, c));
        end
      end
    end
    return bits;
  endfunction

  localparam logic [161:0] ENTRY = entry_table();
  localparam logic [319:0] SLOT  = slot_table();

  function automatic logic [5:0] slot_of(logic [2:0] r, logic [2:0] c);
    return 6'(SLOT[5*{r, c} +: 5]);
  endfunction

  // sample state
  typedef enum logic [2:0] {
    IDLE,
    PRE_HANDOVER,
    PRE_INTERP,
    SOLVE,
    BETWEEN_WORK,
    HANDOVER,
    INTERP
  } phase_t;

  phase_t      phase;
  logic [9:0]  cycle;
  logic        first_pending;
  logic        accept;
  logic        start;
  logic        dy_failed;
  logic        pivot_failed;
  logic        solve_saturated;
  logic        undoing;
  logic [24:0] pivot_min;
  logic [3:0]  drop_limit;
  logic [3:0]  drop_count;
  logic        decide;
  logic        drop_now;
  logic        drop_late;
  logic        limit_hit;
  logic [3:0]  drop_count_next;
  logic        solve_live;
  logic        between_done;

  // A rise is accepted in the cycle after the rise edge when the servo is
  // enabled and the engine is not busy, and busy is set at the next edge.
  // The sample starts when the same rise reaches strobe_rise two cycles
  // later, the only time that busy is set while the phase is still IDLE.
  assign accept     = strobe_edge && cfg_enable && !busy;
  assign start      = strobe_rise && busy && phase == IDLE;
  assign decide     = phase == SOLVE && !first_sample && cycle == 10'(BACK_START);
  assign drop_now   = decide && (dy_failed || pivot_failed);
  assign drop_late  = solve_live && cycle == 10'(BETWEEN) && solve_saturated;
  assign limit_hit  = drop_count_next >= ((drop_limit == 4'd0) ? 4'd1 : drop_limit);
  assign drop_count_next = (drop_count == 4'hf) ? 4'hf : drop_count + 4'd1;
  assign solve_live = phase == SOLVE && !first_sample;
  assign sample_accept = accept;
  assign sample_start  = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase             <= IDLE;
      cycle             <= 10'd0;
      first_pending     <= 1'b1;
      first_sample      <= 1'b0;
      latch_hold        <= 1'b0;
      seen_last         <= 8'd0;
      dy_failed         <= 1'b0;
      pivot_failed      <= 1'b0;
      solve_saturated   <= 1'b0;
      undoing           <= 1'b0;
      force_block       <= 1'b0;
      pivot_min         <= 25'd0;
      drop_limit        <= 4'd0;
      drop_count        <= 4'd0;
      handover_start    <= 1'b0;
      interp_start      <= 1'b0;
      event_accept      <= 1'b0;
      event_drop_dy     <= 1'b0;
      event_drop_pivot  <= 1'b0;
      event_strobe_busy <= 1'b0;
      event_fault       <= 1'b0;
      force_resend      <= 1'b0;
      force_zero        <= 1'b0;
      valid_set         <= 1'b0;
      clear_state       <= 1'b0;
    end else begin
      handover_start    <= 1'b0;
      interp_start      <= 1'b0;
      event_accept      <= 1'b0;
      event_drop_dy     <= 1'b0;
      event_drop_pivot  <= 1'b0;
      event_fault       <= 1'b0;
      force_resend      <= 1'b0;
      force_zero        <= 1'b0;
      valid_set         <= 1'b0;
      clear_state       <= 1'b0;
      event_strobe_busy <= strobe_edge && busy;
      cycle             <= cycle + 10'd1;

      if (!cfg_enable) begin
        first_pending <= 1'b1;
      end

      // collect drop reasons
      if (dy_saturated) begin
        dy_failed <= 1'b1;
      end
      if (write_saturated && solve_live) begin
        solve_saturated <= 1'b1;
      end
      if (result_valid && result_target == T_RSQRT
          && ($signed(result_data) <= $signed(pivot_min) || $signed(result_data) <= 25'sd0)) begin
        pivot_failed <= 1'b1;
      end
      if (phase == SOLVE && cycle == 10'd0) begin
        seen_last <= seen_latched;
      end

      case (phase)
        IDLE: begin
          // Take first_pending at the acceptance, because an enable cleared
          // before the start would set it and make a first sample.
          if (accept) begin
            first_sample  <= first_pending;
            first_pending <= 1'b0;
            pivot_min    <= cfg_pivot_min;
            drop_limit   <= cfg_drop_limit;
          end
          if (start) begin
            latch_hold      <= 1'b1;
            dy_failed       <= 1'b0;
            pivot_failed    <= 1'b0;
            solve_saturated <= 1'b0;
            force_block     <= 1'b0;
            cycle           <= 10'd0;
            if (first_sample) begin
              phase          <= PRE_HANDOVER;
              handover_start <= 1'b1;
            end else begin
              phase <= SOLVE;
            end
          end
        end

        PRE_HANDOVER: begin
          if (handover_done) begin
            phase        <= PRE_INTERP;
            interp_start <= 1'b1;
          end
        end

        PRE_INTERP: begin
          if (interp_done) begin
            phase <= SOLVE;
            cycle <= 10'd0;
          end
        end

        SOLVE: begin
          if (cycle == 10'(LOAD_END)) begin
            latch_hold <= 1'b0;
          end
          // Clear x, C x and the held command one edge before busy falls,
          // because a host read that waits on busy takes its word at the
          // edge after the fall.
          if (first_sample && cycle == 10'(LOAD_END - 1)) begin
            clear_state <= 1'b1;
          end
          if (first_sample && cycle == 10'(LOAD_END)) begin
            valid_set     <= 1'b1;
            drop_count    <= 4'd0;
            first_sample  <= 1'b0;
            phase         <= IDLE;
          end
          // A saturated solve is found only after the pose has taken x, so the
          // command in flight is blocked and the pose increments are taken back.
          if (drop_now || drop_late) begin
            event_drop_dy    <= !drop_now || dy_failed;
            event_drop_pivot <= drop_now && !dy_failed;
            drop_count <= drop_count_next;
            if (limit_hit) begin
              force_zero  <= 1'b1;
              event_fault <= 1'b1;
            end else begin
              force_resend <= 1'b1;
            end
          end
          if (drop_now) begin
            phase          <= HANDOVER;
            handover_start <= 1'b1;
          end
          if (drop_late) begin
            force_block <= 1'b1;
            undoing     <= 1'b1;
          end
          if (undoing && cycle == 10'(UNDO_END)) begin
            undoing        <= 1'b0;
            phase          <= HANDOVER;
            handover_start <= 1'b1;
          end
          if (solve_live && cycle == 10'(BETWEEN) && !solve_saturated) begin
            phase <= BETWEEN_WORK;
            cycle <= 10'd0;
          end
        end

        BETWEEN_WORK: begin
          if (cycle == 10'(LAST_STEP + 15 - BETWEEN)) begin
            event_accept <= 1'b1;
            drop_count   <= 4'd0;
          end
          if (between_done) begin
            valid_set      <= 1'b1;
            phase          <= HANDOVER;
            handover_start <= 1'b1;
          end
        end

        HANDOVER: begin
          if (handover_done) begin
            phase        <= INTERP;
            interp_start <= 1'b1;
          end
        end

        default: begin
          if (interp_done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Busy
  // csr decides host accesses from busy, so the synchronous reset clears it:
  // an asynchronous core reset never changes that decision between clock
  // edges. The set and clear conditions come from registers that the
  // asynchronous reset holds idle, so busy keeps its value until the
  // synchronous reset acts.
  logic busy_set;
  logic busy_clear;

  assign busy_set   = phase == IDLE && accept;
  assign busy_clear = (phase == SOLVE && first_sample && cycle == 10'(LOAD_END))
                   || (phase == INTERP && interp_done);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      busy <= 1'b0;
    end else if (busy_clear) begin
      busy <= 1'b0;
    end else if (busy_set) begin
      busy <= 1'b1;
    end
  end

  // state bank loads
  logic [5:0] step_count;
  logic [2:0] back_step;

  logic [5:0] load_addr_next;
  logic       valid_mask_next;

  // The measurement loads take the head axis from the cycle alone.
  assign measure_index_next = 4'((cycle - 10'd2) >> 1);

  always_comb begin
    load_req_next   = 1'b0;
    load_kind_next  = LOAD_WEIGHT;
    load_index_next = 4'd0;
    load_addr_next  = 6'd0;
    valid_mask_next = phase == SOLVE && !first_sample && cycle == 10'd1;
    if (phase == SOLVE && cycle >= 10'd2 && cycle < 10'd34) begin
      load_req_next   = 1'b1;
      load_index_next = measure_index_next;
      if (cycle[0]) begin
        load_kind_next = LOAD_DY;
        load_addr_next = 6'(DY_BASE) + 6'(load_index_next);
      end else begin
        load_kind_next = LOAD_WEIGHT;
        load_addr_next = 6'(load_index_next);
      end
    end
    if (solve_live && cycle >= 10'(CHOL_START) && cycle < 10'(CHOL_START + 6)) begin
      load_req_next   = 1'b1;
      load_kind_next  = LOAD_CX;
      load_index_next = 4'(cycle - 10'(CHOL_START));
      load_addr_next  = 6'(CX_BASE) + 6'(load_index_next);
    end
    if (solve_live && cycle >= 10'(BACK_START) && step_count == 6'd1 && cycle >= 10'(STEP_START)) begin
      load_req_next   = 1'b1;
      load_kind_next  = LOAD_ERROR;
      load_index_next = 4'(back_step);
      load_addr_next  = 6'(ERROR_BASE) + 6'(back_step);
    end
    if (phase == BETWEEN_WORK && cycle < 10'd12) begin
      load_req_next   = 1'b1;
      load_kind_next  = LOAD_STATE;
      load_index_next = 4'(cycle);
      load_addr_next  = 6'(cycle);
    end
  end

  // Register the loads together with the lane operations, so that both
  // reach the datapath one cycle after the decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_req   <= 1'b0;
      valid_mask <= 1'b0;
    end else begin
      load_req   <= load_req_next;
      valid_mask <= valid_mask_next;
    end
  end

  always_ff @(posedge clk) begin
    load_kind  <= load_kind_next;
    load_addr  <= load_addr_next;
  end

  // normal equation windows
  logic [4:0] read_window;
  logic [3:0] read_cycle;
  logic [4:0] op_window;
  logic [3:0] op_cycle;
  logic       ne_reading;
  logic       ne_issuing;

  assign ne_reading = solve_live && cycle >= 10'(NE_START - 1) && read_window < 5'd16;
  assign ne_issuing = solve_live && cycle >= 10'(NE_OPS) && op_window < 5'd17;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_window <= 5'd0;
      read_cycle  <= 4'd0;
      op_window   <= 5'd0;
      op_cycle    <= 4'd0;
    end else if (phase != SOLVE) begin
      read_window <= 5'd0;
      read_cycle  <= 4'd0;
      op_window   <= 5'd0;
      op_cycle    <= 4'd0;
    end else begin
      if (ne_reading) begin
        if (read_cycle == 4'(WINDOW - 1)) begin
          read_cycle  <= 4'd0;
          read_window <= read_window + 5'd1;
        end else begin
          read_cycle <= read_cycle + 4'd1;
        end
      end
      if (ne_issuing) begin
        if (op_cycle == 4'(WINDOW - 1)) begin
          op_cycle  <= 4'd0;
          op_window <= op_window + 5'd1;
        end else begin
          op_cycle <= op_cycle + 4'd1;
        end
      end
    end
  end

  // factorization columns
  logic [2:0] column;
  logic [5:0] column_cycle;
  logic       chol_running;
  logic [5:0] column_end;
  logic [2:0] column_batches;

  always_comb begin
    column_batches = 3'(batches(0));
    for (int j = 1; j < 6; j++) begin
      if (column == 3'(j)) begin
        column_batches = 3'(batches(j));
      end
    end
  end

  assign column_end   = 6'(2 * column_batches + 23);
  assign chol_running = solve_live && cycle >= 10'(CHOL_START) && cycle < 10'(BACK_START);

  logic column_advance;

  assign column_advance = column_cycle == column_end && column != 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column       <= 3'd0;
      column_cycle <= 6'd0;
    end else if (!chol_running) begin
      column       <= 3'd0;
      column_cycle <= 6'd0;
    end else if (column_advance) begin
      column       <= column + 3'd1;
      column_cycle <= 6'd0;
    end else begin
      column_cycle <= column_cycle + 6'd1;
    end
  end

  // update step, column_cycle minus the column's first update cycle
  // It is counted beside column_cycle, because the update operands are
  // looked up from it in the same cycle.
  function automatic logic [5:0] step_base(int j);
    return 6'd0 - 6'(2 * batches(j) + 5);
  endfunction

  logic [5:0] update_step;
  logic [5:0] next_step_base;

  always_comb begin
    next_step_base = step_base(0);
    for (int j = 1; j < 6; j++) begin
      if (column + 3'd1 == 3'(j)) begin
        next_step_base = step_base(j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_step <= step_base(0);
    end else if (!chol_running) begin
      update_step <= step_base(0);
    end else if (column_advance) begin
      update_step <= next_step_base;
    end else begin
      update_step <= update_step + 6'd1;
    end
  end

  // back substitution steps
  logic       steps_running;

  assign steps_running = solve_live && cycle >= 10'(STEP_START) && cycle < 10'(LAST_STEP + 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_step  <= 3'd5;
      step_count <= 6'd0;
    end else if (!steps_running) begin
      back_step  <= 3'd5;
      step_count <= 6'd0;
    end else if (step_count == 6'd13) begin
      back_step  <= back_step - 3'd1;
      step_count <= 6'd0;
    end else begin
      step_count <= step_count + 6'd1;
    end
  end

  // between-sample coefficient stream
  logic [8:0] stream_count;
  logic [4:0] stream_task;
  logic [4:0] stream_term;
  logic [1:0] stream_part;
  logic [8:0] main_pointer;
  logic [8:0] b_pointer;
  logic [2:0] stream_lane;
  logic       streaming;
  logic [4:0] stream_last;

  assign streaming   = phase == BETWEEN_WORK && stream_part != 2'd3;
  assign stream_last = (stream_part == 2'd0) ? 5'd5 : (stream_part == 2'd1) ? 5'd17 : 5'd11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_count <= 9'd0;
      stream_task  <= 5'd0;
      stream_term  <= 5'd0;
      stream_part  <= 2'd0;
      stream_lane  <= 3'd0;
      main_pointer <= 9'd0;
      b_pointer    <= 9'h130;
    end else if (phase != BETWEEN_WORK) begin
      stream_count <= 9'd0;
      stream_task  <= 5'd0;
      stream_term  <= 5'd0;
      stream_part  <= 2'd0;
      stream_lane  <= 3'd0;
      main_pointer <= 9'd0;
      b_pointer    <= 9'h130;
    end else if (streaming) begin
      if (stream_part == 2'd1 && stream_term >= 5'd12) begin
        b_pointer <= b_pointer + 9'd1;
      end else begin
        main_pointer <= main_pointer + 9'd1;
      end
      if (stream_part == 2'd0 && main_pointer == 9'h05f) begin
        main_pointer <= 9'h0a0;
      end
      if (stream_part == 2'd1 && stream_term == 5'd11 && stream_task == 5'd11) begin
        main_pointer <= 9'h178;
      end
      if (stream_term == stream_last) begin
        stream_term <= 5'd0;
        stream_lane <= (stream_lane == 3'(LANES - 1)) ? 3'd0 : stream_lane + 3'd1;
        if ((stream_part == 2'd0 && stream_task == 5'd15) || (stream_part == 2'd1 && stream_task == 5'd11)
            || (stream_part == 2'd2 && stream_task == 5'd5)) begin
          stream_task <= 5'd0;
          stream_part <= stream_part + 2'd1;
        end else begin
          stream_task <= stream_task + 5'd1;
        end
      end else begin
        stream_term <= stream_term + 5'd1;
      end
    end else if (stream_count != 9'd16) begin
      stream_count <= stream_count + 9'd1;
    end
  end

  assign between_done = phase == BETWEEN_WORK && stream_part == 2'd3 && stream_count == 9'd16;

  // coefficient reads and the operations that wait for them
  lane_op_t    read_op;
  logic [2:0]  read_lane;
  logic        read_en;
  logic [8:0]  read_addr;
  logic        buffer_we;
  logic [3:0]  buffer_word;

  always_comb begin
    read_op     = '0;
    read_lane   = 3'd0;
    read_en     = 1'b0;
    read_addr   = 9'd0;
    buffer_we   = 1'b0;
    buffer_word = 4'd0;

    // weighted Jacobian row g and the H buffer
    if (ne_reading && read_cycle <= 4'd5) begin
      read_en              = 1'b1;
      read_addr            = 9'(6 * read_window + 5'(read_cycle));
      read_lane            = 3'(read_cycle % 4'(LANES));
      buffer_we            = 1'b1;
      buffer_word          = {read_window[0], 3'(read_cycle)};
      read_op.valid        = 1'b1;
      read_op.a_addr       = 6'(read_window);
      read_op.b_select     = B_CONST;
      read_op.clear        = 1'b1;
      read_op.acc          = TEMP_ACC;
      read_op.writeback    = 1'b1;
      read_op.round_shift  = R_10;
      read_op.dest         = 6'(G_BASE) + (read_window[0] ? 6'd7 : 6'd0) + 6'(read_cycle);
      read_op.dest_rf      = 1'b1;
    end

    // force terms D e as each error arrives
    if (solve_live && cycle >= 10'(STEP_START) && step_count <= 6'd5) begin
      read_en              = 1'b1;
      read_addr            = 9'h1c0 + 9'(6 * step_count) + 9'(back_step);
      read_lane            = 3'(FORCE_LANE);
      read_op.valid        = 1'b1;
      read_op.a_addr       = 6'(ERROR_BASE) + 6'(back_step);
      read_op.b_select     = B_CONST;
      read_op.acc          = 4'(step_count);
      read_op.writeback    = back_step == 3'd0;
      read_op.round_shift  = R_12;
      read_op.target       = T_FORCE;
      read_op.target_index = 4'(step_count);
    end

    // reference advance, state update and C x
    if (streaming) begin
      read_en              = 1'b1;
      read_addr            = (stream_part == 2'd1 && stream_term >= 5'd12) ? b_pointer : main_pointer;
      read_lane            = stream_lane;
      read_op.valid        = 1'b1;
      read_op.b_select     = B_CONST;
      read_op.clear        = stream_term == 5'd0;
      read_op.acc          = TEMP_ACC;
      read_op.writeback    = stream_term == stream_last;
      read_op.target_index = 4'(stream_task);
      case (stream_part)
        2'd0: begin
          read_op.a_addr      = 6'(DPOSE_BASE) + 6'(stream_term);
          read_op.round_shift = R_12;
          read_op.target      = T_REF;
        end
        2'd1: begin
          read_op.a_addr      = (stream_term < 5'd12) ? 6'(stream_term) : 6'(ERROR_BASE) + 6'(stream_term - 5'd12);
          read_op.round_shift = R_12;
          read_op.dest        = 6'(XNEW_BASE) + 6'(stream_task);
          read_op.dest_rf     = 1'b1;
          read_op.target      = T_STATE;
        end
        default: begin
          read_op.a_addr      = 6'(XNEW_BASE) + 6'(stream_term);
          read_op.round_shift = R_8;
          read_op.target      = T_CX;
        end
      endcase
    end
  end

  // hold the operation until its word returns
  logic       delayed_valid [4];
  lane_op_t   delayed_op    [4];
  logic [2:0] delayed_lane  [4];
  logic       delayed_we    [4];
  logic [3:0] delayed_word  [4];

  // The read request reaches the coefficient macro's input registers, so
  // the synchronous reset clears it.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      coef_rd_en <= 1'b0;
    end else begin
      coef_rd_en <= read_en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        delayed_valid[k] <= 1'b0;
        delayed_we[k]    <= 1'b0;
      end
    end else begin
      delayed_valid[0] <= read_op.valid;
      delayed_we[0]    <= buffer_we;
      for (int k = 1; k < 4; k++) begin
        delayed_valid[k] <= delayed_valid[k-1];
        delayed_we[k]    <= delayed_we[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    coef_rd_addr    <= read_addr;
    delayed_op[0]   <= read_op;
    delayed_lane[0] <= read_lane;
    delayed_word[0] <= buffer_word;
    for (int k = 1; k < 4; k++) begin
      delayed_op[k]   <= delayed_op[k-1];
      delayed_lane[k] <= delayed_lane[k-1];
      delayed_word[k] <= delayed_word[k-1];
    end
  end

  // H buffer, two rows, one gated clock per word
  logic [17:0] h_buffer [12];

  for (genvar k = 0; k < 12; k++) begin : g_h_word
    logic        h_clk;
    logic [17:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (delayed_we[3] && delayed_word[3] == {1'(k / 6), 3'(k % 6)}),
      .test_enable (scan_en),
      .gated_clk   (h_clk)
    );

    always_ff @(posedge h_clk) begin
      stored <= coef_rdata;
    end

    assign h_buffer[k] = stored;
  end

  // row of the measurement that every lane sums in this cycle
  // The lanes sum measurement op_window - 1, whose row parity is the
  // inverse of the window's.
  logic [17:0] h_current [6];

  for (genvar k = 0; k < 6; k++) begin : g_h_current
    assign h_current[k] = op_window[0] ? h_buffer[k] : h_buffer[6 + k];
  end

  // operations issued without a coefficient
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    localparam logic [79:0] NE_SLOT    = ne_table(n);
    localparam logic [49:0] CHOL_LIST  = chol_list(n);
    localparam logic [27:0] CHOL_FIRST = chol_first_table(n);
    localparam int          CHOL_COUNT = chol_first(n, 5);
    localparam int          PRELOADS   = chol_first(n, 5) - chol_first(n, 0);

    lane_op_t    op;
    logic [4:0]  ne_entry;
    logic [2:0]  ne_row;
    logic [2:0]  ne_col;
    logic [4:0]  measure;
    logic [4:0]  list_index;
    logic [4:0]  chol_entry;
    logic [2:0]  chol_row;
    logic [2:0]  chol_col;
    logic [3:0]  scale_task;
    logic [2:0]  scale_row;
    logic [4:0]  preload_entry;
    logic [2:0]  preload_row;
    logic [5:0]  update_start;
    logic        scaling;
    logic        updating;

    assign ne_entry      = NE_SLOT[5*op_cycle +: 5];
    assign ne_row        = ENTRY[6*ne_entry + 3 +: 3];
    assign ne_col        = ENTRY[6*ne_entry +: 3];
    assign measure       = op_window - 5'd1;
    assign update_start  = 6'(2 * column_batches + 5);
    assign chol_entry    = CHOL_LIST[5*list_index +: 5];
    assign chol_row      = ENTRY[6*chol_entry + 3 +: 3];
    assign chol_col      = ENTRY[6*chol_entry +: 3];
    assign scale_task    = 4'(column_cycle[5:1]) * 4'(LANES) + 4'(n);
    assign scale_row     = (scale_task == 4'd5 - 4'(column)) ? 3'd6 : column + 3'd1 + 3'(scale_task);
    assign preload_entry = CHOL_LIST[5*(5'(CHOL_FIRST[4 +: 4]) + 5'(cycle - 10'(PRELOAD))) +: 5];
    assign preload_row   = ENTRY[6*preload_entry + 3 +: 3];
    assign scaling       = chol_running && column_cycle < 6'(2 * column_batches) && scale_task <= 4'd5 - 4'(column);
    assign updating      = chol_running && column != 3'd5 && column_cycle >= update_start
                           && list_index < 5'(CHOL_COUNT);

    // Count the update list index beside update_step
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        list_index <= 5'(CHOL_FIRST[4 +: 4]) + 5'(step_base(0) >> 1);
      end else if (!chol_running) begin
        list_index <= 5'(CHOL_FIRST[4 +: 4]) + 5'(step_base(0) >> 1);
      end else if (column_advance) begin
        list_index <= 5'(CHOL_FIRST[4*(column + 3'd2) +: 4]) + 5'(next_step_base[5:1]);
      end else begin
        list_index <= list_index + 5'(update_step[0]);
      end
    end

    always_comb begin
      op = '0;

      // products w dy and sums of the normal equations
      if (ne_issuing && op_window <= 5'd15 && op_cycle == 4'd6 && n == 6 % LANES) begin
        op.valid       = 1'b1;
        op.a_addr      = 6'(DY_BASE) + 6'(op_window);
        op.b_addr      = 6'(op_window);
        op.b_select    = B_WORD;
        op.clear       = 1'b1;
        op.acc         = TEMP_ACC;
        op.writeback   = 1'b1;
        op.round_shift = R_16;
        op.dest        = 6'(G_BASE + 6) + (op_window[0] ? 6'd7 : 6'd0);
        op.dest_rf     = 1'b1;
      end
      if (ne_issuing && op_window >= 5'd1 && ne_entry != 5'h1f) begin
        op.valid        = 1'b1;
        op.a_addr       = 6'(G_BASE) + (measure[0] ? 6'd7 : 6'd0) + ((ne_row == 3'd6) ? 6'd6 : 6'(ne_row));
        op.b_select     = B_CONST;
        op.clear        = measure == 5'd0;
        op.acc          = 4'(ne_entry / 5'(LANES));
        op.writeback    = measure == 5'd15;
        op.round_shift  = (ne_row == 3'd6) ? R_16 : R_20;
        op.dest         = 6'(ne_entry);
        op.dest_rf      = 1'b1;
        op.target       = (ne_entry == 5'd0) ? T_RSQRT : T_NONE;
        op.check        = ne_row == 3'd6;
        op.from_buffer  = 1'b1;
        op.buffer_column = ne_col;
      end

      // load the factorization sums as N 2^22 and b 2^20
      if (solve_live && cycle >= 10'(PRELOAD) && cycle < 10'(PRELOAD + PRELOADS)) begin
        op.valid         = 1'b1;
        op.a_addr        = 6'(preload_entry);
        op.b_select      = B_ONE;
        op.product_shift = (preload_row == 3'd6) ? P_20 : P_22;
        op.clear         = 1'b1;
        op.acc           = 4'(preload_entry / 5'(LANES));
      end

      // scale a column by its reciprocal pivot
      if (scaling) begin
        op.valid         = 1'b1;
        op.a_addr        = slot_of(scale_row, column);
        op.b_addr        = slot_of(column, column);
        op.b_select      = column_cycle[0] ? B_LOW : B_HIGH;
        op.product_shift = column_cycle[0] ? P_0 : P_7;
        op.clear         = !column_cycle[0];
        op.acc           = TEMP_ACC;
        op.writeback     = column_cycle[0];
        op.round_shift   = (scale_row == 3'd6) ? R_20 : R_18;
        op.dest          = slot_of(scale_row, column);
        op.dest_rf       = 1'b1;
        op.check         = scale_row == 3'd6;
      end

      // subtract the column from the entries to its right
      if (updating) begin
        op.valid         = 1'b1;
        op.a_addr        = slot_of(chol_row, column);
        op.b_addr        = slot_of(chol_col, column);
        op.b_select      = update_step[0] ? B_LOW : B_HIGH;
        op.product_shift = update_step[0] ? P_0 : P_7;
        op.negate        = 1'b1;
        op.acc           = 4'(chol_entry / 5'(LANES));
        op.writeback     = update_step[0] && chol_col == column + 3'd1;
        op.round_shift   = (chol_row == 3'd6) ? R_20 : R_22;
        op.dest          = 6'(chol_entry);
        op.dest_rf       = 1'b1;
        op.target        = (chol_row == chol_col) ? T_RSQRT : T_NONE;
        op.check         = chol_row == 3'd6;
      end

      // load z 2^20 for back substitution and C x 2^8 for the force
      if (n == QUEUE_LANE && solve_live && cycle >= 10'(COLUMN5) && cycle < 10'(COLUMN5 + 5)) begin
        op.valid         = 1'b1;
        op.a_addr        = 6'd21 + 6'(cycle - 10'(COLUMN5));
        op.b_select      = B_ONE;
        op.product_shift = P_20;
        op.clear         = 1'b1;
        op.acc           = 4'(cycle - 10'(COLUMN5));
      end
      if (n == FORCE_LANE && solve_live && cycle >= 10'(COLUMN5) && cycle < 10'(COLUMN5 + 6)) begin
        op.valid         = 1'b1;
        op.a_addr        = 6'(CX_BASE) + 6'(cycle - 10'(COLUMN5));
        op.b_select      = B_ONE;
        op.product_shift = P_8;
        op.clear         = 1'b1;
        op.acc           = 4'(cycle - 10'(COLUMN5));
      end

      // x5 from z5
      if (n == 0 && solve_live && !drop_now && (cycle == 10'(BACK_START) || cycle == 10'(BACK_START + 1))) begin
        op.valid         = 1'b1;
        op.a_addr        = 6'd26;
        op.b_addr        = 6'd20;
        op.b_select      = cycle[0] == BACK_START[0] ? B_HIGH : B_LOW;
        op.product_shift = cycle[0] == BACK_START[0] ? P_7 : P_0;
        op.clear         = cycle[0] == BACK_START[0];
        op.acc           = TEMP_ACC;
        op.writeback     = cycle[0] != BACK_START[0];
        op.round_shift   = R_20;
        op.dest          = 6'(DPOSE_BASE + 5);
        op.dest_rf       = 1'b1;
        op.target        = T_POSE;
        op.target_index  = 4'd5;
        op.check         = 1'b1;
      end

      // back substitution: fold x_k into the pending sums, then scale
      if (n == QUEUE_LANE && steps_running && back_step != 3'd0 && step_count <= 6'(2 * back_step - 1)) begin
        op.valid         = 1'b1;
        op.b_addr        = 6'(DPOSE_BASE) + 6'(back_step);
        op.b_select      = step_count[0] ? B_LOW : B_HIGH;
        op.product_shift = step_count[0] ? P_0 : P_7;
        op.negate        = 1'b1;
        op.check         = 1'b1;
        if (step_count <= 6'd1) begin
          op.a_addr      = slot_of(back_step, back_step - 3'd1);
          op.acc         = 4'(back_step - 3'd1);
          op.writeback   = step_count[0];
          op.round_shift = R_20;
          op.dest        = 6'd21 + 6'(back_step - 3'd1);
          op.dest_rf     = 1'b1;
        end else begin
          op.a_addr      = slot_of(back_step, 3'(step_count[5:1] - 5'd1));
          op.acc         = 4'(step_count[5:1] - 5'd1);
        end
      end
      if (n == 0 && steps_running && back_step != 3'd0 && (step_count == 6'd7 || step_count == 6'd8)) begin
        op.valid         = 1'b1;
        op.a_addr        = 6'd21 + 6'(back_step - 3'd1);
        op.b_addr        = slot_of(back_step - 3'd1, back_step - 3'd1);
        op.b_select      = step_count[0] ? B_HIGH : B_LOW;
        op.product_shift = step_count[0] ? P_7 : P_0;
        op.clear         = step_count[0];
        op.acc           = TEMP_ACC;
        op.writeback     = !step_count[0];
        op.round_shift   = R_20;
        op.dest          = 6'(DPOSE_BASE) + 6'(back_step - 3'd1);
        op.dest_rf       = 1'b1;
        op.target        = T_POSE;
        op.target_index  = 4'(back_step - 3'd1);
        op.check         = 1'b1;
      end

      // take the increments back out of the pose after a late drop
      if (n == 0 && undoing && cycle >= 10'(UNDO_START) && cycle < 10'(UNDO_START + 6)) begin
        op.valid         = 1'b1;
        op.a_addr        = 6'(DPOSE_BASE) + 6'(cycle - 10'(UNDO_START));
        op.b_select      = B_ONE;
        op.product_shift = P_8;
        op.negate        = 1'b1;
        op.clear         = 1'b1;
        op.acc           = TEMP_ACC;
        op.writeback     = 1'b1;
        op.round_shift   = R_8;
        op.target        = T_UNDO;
        op.target_index  = 4'(cycle - 10'(UNDO_START));
      end

      // operation whose coefficient arrives now
      if (delayed_valid[3] && delayed_lane[3] == 3'(n)) begin
        op       = delayed_op[3];
        op.valid = 1'b1;
      end
    end

    // Register the operation, so that the register-file read selects and the
    // lane controls leave a flip-flop. Port A gets its select decoded, because
    // it reaches every bit of every word.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_valid[n] <= 1'b0;
      end else begin
        op_valid[n] <= op.valid;
      end
    end

    always_ff @(posedge clk) begin
      op_a_word[WORDS*n +: WORDS] <= (op.a_addr < 6'(WORDS)) ? {{(WORDS-1){1'b0}}, 1'b1} << op.a_addr : '0;
      op_b_addr[6*n +: 6]        <= op.b_addr;
      op_b_select[3*n +: 3]      <= op.b_select;
      op_product_shift[3*n +: 3] <= op.product_shift;
      op_negate[n]               <= op.negate;
      op_clear[n]                <= op.clear;
      op_acc[4*n +: 4]           <= op.acc;
      op_writeback[n]            <= op.writeback;
      op_round_shift[3*n +: 3]   <= op.round_shift;
      op_dest[6*n +: 6]          <= op.dest;
      op_dest_rf[n]              <= op.dest_rf;
      op_target[4*n +: 4]        <= op.target;
      op_target_index[4*n +: 4]  <= op.target_index;
      op_check[n]                <= op.check;
      op_b_const[18*n +: 18]     <= op.from_buffer ? h_current[op.buffer_column] : coef_rdata;
    end
  end

endmodule
