// ============================================================================
// pcp_input.sv
// Input register, pixel counter, view framing and drains
// ============================================================================

module pcp_input (
  input  logic        clk_i,
  input  logic        rst_n_i,

  // counts stream
  input  logic        cnt_valid_i,
  output logic        cnt_ready_o,
  input  logic        cnt_sof_i,
  input  logic [47:0] cnt_data_i,

  // control
  input  logic        run_i,
  input  logic        flush_i,

  // slot grid
  input  logic        fill_i,
  input  logic [1:0]  ctx_i,
  output logic        step_beat_o,
  output logic        step_drain_o,
  output logic        step_yield_o,

  // dead-time read
  output logic        dt_req_o,
  output logic [10:0] dt_pixel_o,
  input  logic        dt_valid_i,

  // to the pile-up engine
  output logic        pu_valid_o,
  output logic [1:0]  pu_ctx_o,
  output logic [47:0] pu_counts_o,
  output logic [4:0]  pu_tag_o,

  // events and state
  output logic        view_start_o,
  output logic        frame_err_o,
  output logic        short_view_o,
  output logic        open_o,
  output logic        busy_o
);

  localparam logic [11:0] VIEW_PIXELS = 12'd2048;
  localparam logic [6:0]  DRAIN_LAST  = 7'd64;
  localparam logic [11:0] FIRST_YIELD = 12'd65;
  localparam logic [11:0] ROW_ONE     = 12'd64;

  // ==========================================================================
  // Input register and framing state
  // ==========================================================================

  logic        reg_full_q;
  logic [47:0] reg_data_q;
  logic [5:0]  reg_x_q;
  logic [4:0]  reg_y_q;
  logic        reg_first_q;
  logic        reg_held_q;
  logic        reg_end_q;

  logic        open_q;
  logic [11:0] count_q;

  // A full view drains on a track of its own, so that the next view's row 0
  // can share its slots. A short view drains on the beat track by phantom
  // beats that continue its raster past the last accepted pixel, and these
  // share a full view's drain in the same way as real beats.
  logic        drain_q;
  logic [6:0]  drain_step_q;
  logic        phantom_q;
  logic [11:0] phantom_pos_q;
  logic [6:0]  phantom_step_q;

  logic        early_end_q;
  logic [11:0] early_count_q;
  logic        phantom_live;
  logic [11:0] phantom_pos_live;
  logic [6:0]  phantom_step_live;

  logic        handshake;
  logic        beat_leaves;
  logic        phantom_steps;
  logic        drain_steps;
  logic        held_starts;
  logic        item_waiting;
  logic [11:0] item_pos;
  logic        item_ok;

  // --------------------------------------------------------------------------
  // Ready and step offer
  // --------------------------------------------------------------------------

  // FLUSH arrives one cycle after the CTRL write, with RUN already cleared.
  // Ready is held low in that cycle so that no beat lands behind the flush.
  assign cnt_ready_o = rst_n_i
                     & ~reg_full_q
                     & (run_i | open_q)
                     & ~flush_i
                     & ~(~open_q & phantom_live);

  assign handshake = cnt_valid_i & cnt_ready_o;

  // The drain of a view that an early flag ends is recorded one cycle after
  // the flag, so that the counts port does not reach the drain registers. In
  // that cycle the drain is read from the recording registers.
  assign phantom_live      = phantom_q | early_end_q;
  assign phantom_pos_live  = early_end_q ? early_count_q : phantom_pos_q;
  assign phantom_step_live = early_end_q ? 7'd0 : phantom_step_q;

  // Phantom beats go ahead of the input register, which can then only hold
  // the first beat of the next view.
  assign item_waiting = phantom_live | (reg_full_q & ~reg_held_q);
  assign item_pos     = phantom_live ? phantom_pos_live : 12'({reg_y_q, reg_x_q});

  // Row 0 may join a full view's drain at any of its steps, and pixel (0, 1)
  // only together with the drain's last step.
  assign item_ok = item_waiting
                 & (~drain_q
                    | (item_pos < ROW_ONE)
                    | ((item_pos == ROW_ONE) & (drain_step_q == DRAIN_LAST)));

  assign step_beat_o  = item_ok;
  assign step_drain_o = drain_q;
  assign step_yield_o = drain_q | (item_ok & (item_pos >= FIRST_YIELD));

  assign beat_leaves   = fill_i & item_ok & ~phantom_live;
  assign phantom_steps = fill_i & item_ok & phantom_live;
  assign drain_steps   = fill_i & drain_q;
  assign held_starts   = reg_full_q & reg_held_q & run_i;

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic        open_next;
  logic [11:0] count_next;
  logic        load;
  logic [5:0]  load_x;
  logic [4:0]  load_y;
  logic        load_first;
  logic        load_held;
  logic        load_end;
  logic        mark_end;
  logic        view_start;
  logic        frame_err;
  logic        short_view;
  logic        early_end;
  logic        record;
  logic [11:0] record_count;

  always_comb begin
    open_next    = open_q;
    count_next   = count_q;
    load         = 1'b0;
    load_x       = 6'd0;
    load_y       = 5'd0;
    load_first   = 1'b1;
    load_held    = 1'b0;
    load_end     = 1'b0;
    mark_end     = 1'b0;
    view_start   = 1'b0;
    frame_err    = 1'b0;
    short_view   = 1'b0;
    early_end    = 1'b0;
    record       = 1'b0;
    record_count = count_q;

    // accepted beat
    if (handshake) begin
      load = 1'b1;
      if (!open_q) begin
        open_next  = 1'b1;
        count_next = 12'd1;
        view_start = 1'b1;
        frame_err  = ~cnt_sof_i;
      end else if (cnt_sof_i) begin
        frame_err  = 1'b1;
        short_view = 1'b1;
        early_end  = 1'b1;
        if (run_i) begin
          count_next = 12'd1;
          view_start = 1'b1;
        end else begin
          open_next = 1'b0;
          load_held = 1'b1;
        end
      end else begin
        load_x     = count_q[5:0];
        load_y     = count_q[10:6];
        load_first = 1'b0;
        count_next = count_q + 12'd1;
        if (count_q == VIEW_PIXELS - 12'd1) begin
          open_next = 1'b0;
          load_end  = 1'b1;
        end
      end
    end

    // held beat starts its view
    if (held_starts) begin
      open_next  = 1'b1;
      count_next = 12'd1;
      view_start = 1'b1;
    end

    // flush
    if (flush_i && open_q) begin
      open_next  = 1'b0;
      short_view = 1'b1;
      if (reg_full_q && !beat_leaves) begin
        mark_end = 1'b1;
      end else begin
        record = 1'b1;
      end
    end

    // last beat of an ended view leaves
    if (beat_leaves && reg_end_q) begin
      record = 1'b1;
    end
  end

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      open_q      <= 1'b0;
      count_q     <= '0;
      reg_full_q  <= 1'b0;
      reg_held_q  <= 1'b0;
      reg_end_q   <= 1'b0;
      reg_first_q <= 1'b0;
      reg_x_q     <= '0;
      reg_y_q     <= '0;
    end else begin
      open_q  <= open_next;
      count_q <= count_next;

      if (load) begin
        reg_full_q  <= 1'b1;
        reg_held_q  <= load_held;
        reg_end_q   <= load_end;
        reg_first_q <= load_first;
        reg_x_q     <= load_x;
        reg_y_q     <= load_y;
      end else begin
        if (beat_leaves) begin
          reg_full_q <= 1'b0;
          reg_end_q  <= 1'b0;
        end else if (mark_end) begin
          reg_end_q <= 1'b1;
        end
        if (held_starts) begin
          reg_held_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (load) begin
      reg_data_q <= cnt_data_i;
    end
  end

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      early_end_q   <= 1'b0;
      early_count_q <= '0;
    end else begin
      early_end_q <= early_end;
      if (early_end) begin
        early_count_q <= count_q;
      end
    end
  end

  // ==========================================================================
  // Drains
  // ==========================================================================

  logic record_full;

  assign record_full = record_count == VIEW_PIXELS;

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      drain_q        <= 1'b0;
      drain_step_q   <= '0;
      phantom_q      <= 1'b0;
      phantom_pos_q  <= '0;
      phantom_step_q <= '0;
    end else begin
      if (record && record_full) begin
        drain_q      <= 1'b1;
        drain_step_q <= '0;
      end else if (drain_steps) begin
        drain_q      <= drain_step_q != DRAIN_LAST;
        drain_step_q <= drain_step_q + 7'd1;
      end

      if (record && !record_full) begin
        phantom_q      <= 1'b1;
        phantom_pos_q  <= record_count;
        phantom_step_q <= '0;
      end else if (phantom_steps) begin
        phantom_q      <= phantom_step_live != DRAIN_LAST;
        phantom_pos_q  <= phantom_pos_live + 12'd1;
        phantom_step_q <= phantom_step_live + 7'd1;
      end else if (early_end_q) begin
        phantom_q      <= 1'b1;
        phantom_pos_q  <= early_count_q;
        phantom_step_q <= '0;
      end
    end
  end

  // ==========================================================================
  // Slot issue and dead-time alignment
  // ==========================================================================

  // The step is written into a two-entry queue at its slot start and the
  // dead-time read is issued in the next cycle, phase 1. The queue's head
  // meets the read's result at dt_valid, whatever the read's latency.
  localparam int QUEUE_W = 2 + 5 + 48;

  logic               dt_req_q;
  logic [10:0]        dt_pixel_q;
  logic [QUEUE_W-1:0] queue_q [2];
  logic               queue_write_q;
  logic               queue_read_q;
  logic [1:0]         queue_count_q;
  logic               real_beat;
  logic [4:0]         step_tag;
  logic [QUEUE_W-1:0] queue_head;

  // tag: beat, first pixel, full-view drain, phantom, last phantom
  assign real_beat = item_ok & ~phantom_live;
  assign step_tag  = {item_ok,
                      real_beat & reg_first_q,
                      drain_q,
                      phantom_live,
                      phantom_live & (phantom_step_live == DRAIN_LAST)};

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      dt_req_q      <= 1'b0;
      queue_write_q <= 1'b0;
      queue_read_q  <= 1'b0;
      queue_count_q <= '0;
    end else begin
      dt_req_q <= fill_i;

      if (fill_i) begin
        queue_write_q <= ~queue_write_q;
      end
      if (dt_valid_i) begin
        queue_read_q <= ~queue_read_q;
      end
      if (fill_i != dt_valid_i) begin
        queue_count_q <= fill_i ? queue_count_q + 2'd1 : queue_count_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (fill_i) begin
      queue_q[queue_write_q] <= {ctx_i, step_tag, real_beat ? reg_data_q : 48'd0};
      dt_pixel_q             <= real_beat ? {reg_y_q, reg_x_q} : 11'd0;
    end
  end

  assign queue_head = queue_q[queue_read_q];

  assign dt_req_o    = dt_req_q;
  assign dt_pixel_o  = dt_pixel_q;
  assign pu_valid_o  = dt_valid_i;
  assign pu_ctx_o    = queue_head[QUEUE_W-1 -: 2];
  assign pu_tag_o    = queue_head[52:48];
  assign pu_counts_o = queue_head[47:0];

  // ==========================================================================
  // Events and state
  // ==========================================================================

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      view_start_o <= 1'b0;
      frame_err_o  <= 1'b0;
      short_view_o <= 1'b0;
    end else begin
      view_start_o <= view_start;
      frame_err_o  <= frame_err;
      short_view_o <= short_view;
    end
  end

  assign open_o = open_q;
  assign busy_o = open_q
                | (reg_full_q & ~reg_held_q)
                | drain_q
                | phantom_live
                | dt_req_q
                | (queue_count_q != 2'd0);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  queue_bound : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    fill_i |-> queue_count_q != 2'd2 || dt_valid_i);

  queue_filled : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    dt_valid_i |-> queue_count_q != 2'd0);

  one_full_drain : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    record && record_full |-> !drain_q);

  one_record : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    early_end_q |-> !(flush_i && open_q && !(reg_full_q && !beat_leaves)) && !(beat_leaves && reg_end_q));

  one_phantom_drain : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    record && !record_full |-> !phantom_live);

  // the beat track never runs ahead of the full view's drain
  beat_behind_drain : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    item_ok && drain_q |-> item_pos <= 12'(drain_step_q));

endmodule
