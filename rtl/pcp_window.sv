// ============================================================================
// pcp_window.sv
// Rotating line buffer, 3x3 window, drain and lane issue
// ============================================================================

module pcp_window #(
  parameter int LANES    = 2,
  parameter int DT_PHASE = 1
) (
  input  logic                  clk_i,
  input  logic                  rst_n_i,
  input  logic                  scan_en_i,
  input  logic [1:0]            phase_i,

  // step from the pile-up engine
  input  logic                  step_valid_i,
  input  logic [4:0]            step_tag_i,
  input  logic [55:0]           step_corr_i,

  // gains and air read
  output logic                  ga_req_o,
  output logic [10:0]           ga_pixel_o,
  input  logic                  ga_valid_i,
  input  logic [47:0]           ga_gain_i,
  input  logic [63:0]           ga_air_i,

  input  logic [575:0]          coef_i,

  // lanes
  output logic [LANES-1:0]      lane_valid_o,
  output logic [55:0]           lane_c_o,
  output logic [63:0]           lane_e_o,
  output logic [63:0]           lane_k_o,
  output logic [LANES*144-1:0]  lane_coef_o,
  output logic [LANES*12-1:0]   lane_gain_o,
  output logic [LANES*16-1:0]   lane_air_o,
  output logic [2:0]            lane_tag_o
);

  localparam int          GROUPS     = (4 + LANES - 1) / LANES;
  localparam logic [6:0]  DRAIN_LAST = 7'd64;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic window_clk;
  logic gate_enable;
  logic a_valid_q;
  logic b_valid_q;
  logic c_valid_q;
  logic d_valid_q;
  logic ga_pending_q;
  logic centre_valid_q;
  logic gains_seen_q;

  // Open in reset as well, because the macro launch registers clear
  // synchronously.
  assign gate_enable = ~rst_n_i
                     | step_valid_i
                     | a_valid_q
                     | b_valid_q
                     | c_valid_q
                     | d_valid_q
                     | ga_pending_q
                     | centre_valid_q
                     | gains_seen_q
                     | ga_valid_i;

  pcp_clock_gate u_clock_gate (
    .clk_i         (clk_i),
    .enable_i      (gate_enable),
    .test_enable_i (scan_en_i),
    .gated_clk_o   (window_clk)
  );

  // ==========================================================================
  // Step decode
  // ==========================================================================

  logic step_beat;
  logic step_first;
  logic step_drain;
  logic step_phantom;
  logic step_phantom_last;
  logic step_write;

  // A phantom beat continues a short view's raster past its last pixel. It
  // moves the beat position and reads like a beat but writes nothing.
  assign {step_beat, step_first, step_drain, step_phantom, step_phantom_last} = step_tag_i;
  assign step_write = step_beat & ~step_phantom;

  // Positions that the next beat and the next drain step take are kept ready
  // in registers, so that the step decodes them without an incrementer.
  logic [5:0] next_x_q;
  logic [5:0] next_y_q;
  logic       next_col0_q;
  logic [1:0] write_ptr_q;
  logic       drain_active_q;
  logic [5:0] drain_next_x_q;
  logic [5:0] drain_next_y_q;
  logic       drain_next_col0_q;
  logic [6:0] drain_next_step_q;
  logic       drain_next_last_q;
  logic [1:0] drain_ptr_q;

  logic [5:0] beat_x;
  logic [5:0] beat_y;
  logic       beat_col0;
  logic [1:0] write_ptr;
  logic       drain_start;
  logic [5:0] drain_x;
  logic [5:0] drain_y;
  logic       drain_col0;
  logic [6:0] drain_step;
  logic       drain_last;
  logic [1:0] drain_base;
  logic [1:0] drain_ptr;

  function automatic logic [1:0] ptr_inc(input logic [1:0] ptr);
    return (ptr == 2'd2) ? 2'd0 : ptr + 2'd1;
  endfunction

  function automatic logic [1:0] ptr_dec(input logic [1:0] ptr);
    return (ptr == 2'd0) ? 2'd2 : ptr - 2'd1;
  endfunction

  // beat position
  assign beat_x    = step_first ? 6'd0 : next_x_q;
  assign beat_y    = step_first ? 6'd0 : next_y_q;
  assign beat_col0 = step_first | next_col0_q;
  assign write_ptr = (step_beat && beat_col0) ? ptr_inc(write_ptr_q) : write_ptr_q;

  // The drain of a full view continues the raster from (0, 32), and its rows
  // follow the buffer that the view's last row was written to.
  assign drain_start = ~drain_active_q;

  always_comb begin
    if (drain_start) begin
      drain_x    = next_x_q;
      drain_y    = next_y_q;
      drain_col0 = next_col0_q;
      drain_step = 7'd0;
      drain_last = 1'b0;
      drain_base = write_ptr_q;
    end else begin
      drain_x    = drain_next_x_q;
      drain_y    = drain_next_y_q;
      drain_col0 = drain_next_col0_q;
      drain_step = drain_next_step_q;
      drain_last = drain_next_last_q;
      drain_base = drain_ptr_q;
    end
  end

  assign drain_ptr = drain_col0 ? ptr_inc(drain_base) : drain_base;

  always_ff @(posedge window_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      next_x_q          <= '0;
      next_y_q          <= '0;
      next_col0_q       <= 1'b1;
      write_ptr_q       <= '0;
      drain_active_q    <= 1'b0;
      drain_next_x_q    <= '0;
      drain_next_y_q    <= '0;
      drain_next_col0_q <= 1'b0;
      drain_next_step_q <= '0;
      drain_next_last_q <= 1'b0;
      drain_ptr_q       <= '0;
    end else if (step_valid_i) begin
      if (step_beat) begin
        next_x_q    <= (beat_x == 6'd63) ? 6'd0 : beat_x + 6'd1;
        next_y_q    <= (beat_x == 6'd63) ? beat_y + 6'd1 : beat_y;
        next_col0_q <= beat_x == 6'd63;
        write_ptr_q <= write_ptr;
      end
      if (step_drain) begin
        drain_active_q    <= ~drain_last;
        drain_next_x_q    <= (drain_x == 6'd63) ? 6'd0 : drain_x + 6'd1;
        drain_next_y_q    <= (drain_x == 6'd63) ? drain_y + 6'd1 : drain_y;
        drain_next_col0_q <= drain_x == 6'd63;
        drain_next_step_q <= drain_step + 7'd1;
        drain_next_last_q <= drain_step == DRAIN_LAST - 7'd1;
        drain_ptr_q       <= drain_ptr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column source and zero rule
  // --------------------------------------------------------------------------

  // The beat supplies the column when it has rows above it to read, or when
  // no drain shares the step. A drain step supplies its own column, except
  // that its last step, at column 0, needs none, so that the beat of pixel
  // (0, 1) may read in the same slot.
  logic       beat_column;
  logic       read_enable;
  logic [5:0] read_x;
  logic [1:0] mid_ptr;
  logic [1:0] top_ptr;
  logic       top_zero;
  logic       mid_zero;
  logic       bottom_zero;

  always_comb begin
    beat_column = step_beat & ((beat_y != 6'd0) | ~step_drain);
    if (beat_column) begin
      read_enable = beat_y != 6'd0;
      read_x      = beat_x;
      mid_ptr     = ptr_dec(write_ptr);
      top_zero    = beat_y < 6'd2;
      mid_zero    = (beat_y == 6'd0) | step_phantom_last;
      bottom_zero = step_phantom;
    end else begin
      read_enable = ~(drain_last & drain_col0);
      read_x      = drain_x;
      mid_ptr     = ptr_dec(drain_ptr);
      top_zero    = ~read_enable | (drain_y < 6'd2);
      mid_zero    = ~read_enable | (drain_y == 6'd0) | drain_last;
      bottom_zero = 1'b1;
    end
    top_ptr = ptr_dec(mid_ptr);
  end

  // --------------------------------------------------------------------------
  // Centre of the step
  // --------------------------------------------------------------------------

  logic [5:0]  centre_x;
  logic [5:0]  centre_y;
  logic [11:0] centre_index;
  logic        centre_result;
  logic        centre_sof;
  logic        centre_last;

  // The slot of raster position q yields the centre q - 65.
  assign centre_x      = step_drain ? drain_x : beat_x;
  assign centre_y      = step_drain ? drain_y : beat_y;
  assign centre_index  = {centre_y, centre_x} - 12'd65;
  assign centre_result = (centre_y >= 6'd2) | ((centre_y == 6'd1) & (centre_x != 6'd0));
  assign centre_sof    = (centre_y == 6'd1) & (centre_x == 6'd1);
  assign centre_last   = (step_drain & drain_last) | step_phantom_last;

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  logic [2:0]  write_hit;
  logic [2:0]  read_hit;
  logic [2:0]  men_q;
  logic [2:0]  wen_q;
  logic [2:0]  ren_q;
  logic [5:0]  addr_q [3];
  logic [55:0] din_q;
  logic [63:0] dout [3];
  logic [55:0] capture_q [3];

  for (genvar j = 0; j < 3; j++) begin : g_decode
    assign write_hit[j] = step_write & (write_ptr == j);
    assign read_hit[j]  = read_enable & ((mid_ptr == j) | (top_ptr == j));
  end

  // launch registers
  always_ff @(posedge window_clk) begin
    if (!rst_n_i) begin
      men_q  <= '0;
      wen_q  <= '0;
      ren_q  <= '0;
      addr_q <= '{default: '0};
      din_q  <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        men_q[j] <= step_valid_i & (write_hit[j] | read_hit[j]);
        wen_q[j] <= step_valid_i & write_hit[j];
        ren_q[j] <= step_valid_i & read_hit[j];
        if (step_valid_i && (write_hit[j] || read_hit[j])) begin
          addr_q[j] <= write_hit[j] ? beat_x : read_x;
        end
      end
      if (step_valid_i && step_write) begin
        din_q <= step_corr_i;
      end
    end
  end

  pcp_sram_64x64 u_line0 (
    .clk_i  (window_clk),
    .men_i  (men_q[0]),
    .wen_i  (wen_q[0]),
    .ren_i  (ren_q[0]),
    .addr_i (addr_q[0]),
    .din_i  ({8'd0, din_q}),
    .bm_i   ('1),
    .dout_o (dout[0])
  );

  pcp_sram_64x64 u_line1 (
    .clk_i  (window_clk),
    .men_i  (men_q[1]),
    .wen_i  (wen_q[1]),
    .ren_i  (ren_q[1]),
    .addr_i (addr_q[1]),
    .din_i  ({8'd0, din_q}),
    .bm_i   ('1),
    .dout_o (dout[1])
  );

  pcp_sram_64x64 u_line2 (
    .clk_i  (window_clk),
    .men_i  (men_q[2]),
    .wen_i  (wen_q[2]),
    .ren_i  (ren_q[2]),
    .addr_i (addr_q[2]),
    .din_i  ({8'd0, din_q}),
    .bm_i   ('1),
    .dout_o (dout[2])
  );

  // Read data are taken straight from the macro pins. The macro holds its
  // output until the next read, so a capture on every gated edge is safe.
  always_ff @(posedge window_clk) begin
    for (int j = 0; j < 3; j++) begin
      capture_q[j] <= dout[j][55:0];
    end
  end

  // ==========================================================================
  // Step pipeline
  // ==========================================================================

  // Stage A holds the step from its edge until the next step, three cycles
  // later, so the column stage reads it directly. din_q holds the written
  // counts for as long.
  logic [1:0]  a_mid_ptr_q;
  logic [1:0]  a_top_ptr_q;
  logic        a_top_zero_q;
  logic        a_mid_zero_q;
  logic        a_bottom_zero_q;
  logic        a_result_q;
  logic [10:0] a_index_q;
  logic        a_sof_q;
  logic        a_last_q;
  logic        a_left_zero_q;
  logic        a_right_zero_q;

  always_ff @(posedge window_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
      d_valid_q <= 1'b0;
    end else begin
      a_valid_q <= step_valid_i;
      b_valid_q <= a_valid_q;
      c_valid_q <= b_valid_q;
      d_valid_q <= c_valid_q;
    end
  end

  always_ff @(posedge window_clk) begin
    if (step_valid_i) begin
      a_mid_ptr_q     <= mid_ptr;
      a_top_ptr_q     <= top_ptr;
      a_top_zero_q    <= top_zero;
      a_mid_zero_q    <= mid_zero;
      a_bottom_zero_q <= bottom_zero;
      a_result_q      <= centre_result;
      a_index_q       <= centre_index[10:0];
      a_sof_q         <= centre_sof;
      a_last_q        <= centre_last;
      a_left_zero_q   <= centre_x == 6'd1;
      a_right_zero_q  <= centre_x == 6'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Column stage
  // --------------------------------------------------------------------------

  // A column keeps the middle row and the sum of the top and bottom rows,
  // which is all the centre, edge and corner sums need.
  logic [55:0] column_top;
  logic [55:0] column_mid;
  logic [55:0] column_bottom;
  logic [59:0] column_pair;
  logic [55:0] mid_q   [3];
  logic [59:0] pair_q  [3];
  logic        d_result_q;
  logic        d_sof_q;
  logic        d_last_q;
  logic        d_left_zero_q;
  logic        d_right_zero_q;

  // The captures come in as arguments, so that a simulator re-evaluates the
  // selection when they change and not only when the pointer does.
  function automatic logic [55:0] captured(input logic [1:0] ptr, input logic [55:0] line0,
                                           input logic [55:0] line1, input logic [55:0] line2);
    case (ptr)
      2'd0:    return line0;
      2'd1:    return line1;
      default: return line2;
    endcase
  endfunction

  assign column_top    = a_top_zero_q    ? 56'd0 : captured(a_top_ptr_q, capture_q[0], capture_q[1], capture_q[2]);
  assign column_mid    = a_mid_zero_q    ? 56'd0 : captured(a_mid_ptr_q, capture_q[0], capture_q[1], capture_q[2]);
  assign column_bottom = a_bottom_zero_q ? 56'd0 : din_q;

  for (genvar b = 0; b < 4; b++) begin : g_pair
    assign column_pair[15*b +: 15] = 15'(column_top[14*b +: 14]) + 15'(column_bottom[14*b +: 14]);
  end

  // mid_q[0] and pair_q[0] are the newest column
  always_ff @(posedge window_clk) begin
    if (c_valid_q) begin
      mid_q[2]       <= mid_q[1];
      mid_q[1]       <= mid_q[0];
      mid_q[0]       <= column_mid;
      pair_q[2]      <= pair_q[1];
      pair_q[1]      <= pair_q[0];
      pair_q[0]      <= column_pair;
      d_result_q     <= a_result_q;
      d_sof_q        <= a_sof_q;
      d_last_q       <= a_last_q;
      d_left_zero_q  <= a_left_zero_q;
      d_right_zero_q <= a_right_zero_q;
    end
  end

  // --------------------------------------------------------------------------
  // Sum stage
  // --------------------------------------------------------------------------

  logic [55:0] left_mid;
  logic [59:0] left_pair;
  logic [55:0] right_mid;
  logic [59:0] right_pair;
  logic [63:0] edge_sum;
  logic [63:0] corner_sum;
  logic [55:0] centre_c_q;
  logic [63:0] centre_e_q;
  logic [63:0] centre_k_q;
  logic        centre_sof_q;
  logic        centre_last_q;

  assign left_mid   = d_left_zero_q  ? 56'd0 : mid_q[2];
  assign left_pair  = d_left_zero_q  ? 60'd0 : pair_q[2];
  assign right_mid  = d_right_zero_q ? 56'd0 : mid_q[0];
  assign right_pair = d_right_zero_q ? 60'd0 : pair_q[0];

  for (genvar b = 0; b < 4; b++) begin : g_sum
    assign edge_sum[16*b +: 16]   = 16'(left_mid[14*b +: 14])
                                  + 16'(right_mid[14*b +: 14])
                                  + 16'(pair_q[1][15*b +: 15]);
    assign corner_sum[16*b +: 16] = 16'(left_pair[15*b +: 15]) + 16'(right_pair[15*b +: 15]);
  end

  always_ff @(posedge window_clk) begin
    if (d_valid_q && d_result_q) begin
      centre_c_q    <= mid_q[1];
      centre_e_q    <= edge_sum;
      centre_k_q    <= corner_sum;
      centre_sof_q  <= d_sof_q;
      centre_last_q <= d_last_q;
    end
  end

  // ==========================================================================
  // Gains read and lane issue
  // ==========================================================================

  // The gains read waits for the first phase after the step that is not the
  // dead-time read's, so the two CAL reads of a bank never meet.
  logic ga_request;

  assign ga_request = ga_pending_q & (phase_i != 2'(DT_PHASE));
  assign ga_req_o   = ga_request;
  assign ga_pixel_o = a_index_q;

  logic                      issue;
  logic                      issue_done;
  logic [$clog2(GROUPS+1)-1:0] group_q;

  assign issue      = centre_valid_q & (gains_seen_q | ga_valid_i);
  assign issue_done = issue & (32'(group_q) == GROUPS - 1);

  always_ff @(posedge window_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      ga_pending_q   <= 1'b0;
      centre_valid_q <= 1'b0;
      gains_seen_q   <= 1'b0;
      group_q        <= '0;
    end else begin
      if (step_valid_i && centre_result) begin
        ga_pending_q <= 1'b1;
      end else if (ga_request) begin
        ga_pending_q <= 1'b0;
      end

      if (d_valid_q && d_result_q) begin
        centre_valid_q <= 1'b1;
      end else if (issue_done) begin
        centre_valid_q <= 1'b0;
      end

      if (issue_done) begin
        gains_seen_q <= 1'b0;
        group_q      <= '0;
      end else begin
        if (ga_valid_i) begin
          gains_seen_q <= 1'b1;
        end
        if (issue) begin
          group_q <= group_q + 1'b1;
        end
      end
    end
  end

  // coefficient row of output bin b, index 4*kind + b'
  function automatic logic [143:0] coef_row(input logic [575:0] coef, input int bin);
    logic [143:0] row;
    for (int kind = 0; kind < 3; kind++) begin
      for (int in_bin = 0; in_bin < 4; in_bin++) begin
        row[12*(4*kind+in_bin) +: 12] = coef[12*(16*kind+4*bin+in_bin) +: 12];
      end
    end
    return row;
  endfunction

  // The gains and air words stay in the calibration store's output register
  // until its next gains read, so the lanes take them from there.
  for (genvar i = 0; i < LANES; i++) begin : g_issue
    if (i + LANES < 4) begin : g_two_groups
      logic [143:0] coef_q;

      // Rows swap ahead of each group so that the lane's multipliers see a
      // register, not a multiplexer.
      always_ff @(posedge window_clk) begin
        coef_q <= (issue && group_q == 0) ? coef_row(coef_i, i + LANES) : coef_row(coef_i, i);
      end

      assign lane_valid_o[i]              = issue;
      assign lane_coef_o[144*i +: 144]    = coef_q;
      assign lane_gain_o[12*i +: 12]      = (group_q == 0) ? ga_gain_i[12*i +: 12] : ga_gain_i[12*(i+LANES) +: 12];
      assign lane_air_o[16*i +: 16]       = (group_q == 0) ? ga_air_i[16*i +: 16] : ga_air_i[16*(i+LANES) +: 16];
    end else begin : g_one_group
      assign lane_valid_o[i]              = issue & (group_q == 0);
      assign lane_coef_o[144*i +: 144]    = coef_row(coef_i, i);
      assign lane_gain_o[12*i +: 12]      = ga_gain_i[12*i +: 12];
      assign lane_air_o[16*i +: 16]       = ga_air_i[16*i +: 16];
    end
  end

  assign lane_c_o   = centre_c_q;
  assign lane_e_o   = centre_e_q;
  assign lane_k_o   = centre_k_q;
  assign lane_tag_o = {group_q[0], centre_sof_q, centre_last_q};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic       access_seen_q;
  logic [1:0] access_phase_q;

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      access_seen_q  <= 1'b0;
      access_phase_q <= '0;
    end else if (|men_q && !access_seen_q) begin
      access_seen_q  <= 1'b1;
      access_phase_q <= phase_i;
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_check
    line_once_per_slot : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
      men_q[j] |-> !$past(men_q[j], 1) && !$past(men_q[j], 2));

    line_fixed_phase : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
      men_q[j] && access_seen_q |-> phase_i == access_phase_q);

    line_one_use : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
      step_valid_i |-> !(write_hit[j] && read_hit[j]));
  end

  step_spacing : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    step_valid_i |-> !a_valid_q && !b_valid_q);

  row_one_with_last_drain : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    step_valid_i && step_beat && step_drain && beat_y != 6'd0 |-> drain_last);

  full_drain_start : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    step_valid_i && step_drain && drain_start |-> drain_x == 6'd0 && drain_y == 6'd32);

  drain_count : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    step_valid_i && step_drain |-> drain_last == (drain_step == DRAIN_LAST));

  centre_overrun : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    d_valid_q && d_result_q |-> !centre_valid_q || issue_done);

  gains_overrun : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    ga_valid_i |-> !gains_seen_q);

  gains_phase : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    ga_req_o |-> phase_i != 2'(DT_PHASE));

  gains_in_time : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    step_valid_i && centre_result |-> !ga_pending_q);

endmodule
