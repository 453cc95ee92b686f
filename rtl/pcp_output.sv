// ============================================================================
// pcp_output.sv
// Bin collection, result FIFO and line-integral port
// ============================================================================

module pcp_output #(
  parameter int LANES   = 2,
  parameter int DEPTH   = 11,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic                 clk_i,
  input  logic                 rst_n_i,
  input  logic                 scan_en_i,

  // lanes
  input  logic [LANES-1:0]     lane_valid_i,
  input  logic [LANES*16-1:0]  lane_li_i,
  input  logic [LANES-1:0]     lane_lsat_i,
  input  logic [2:0]           lane_tag_i,

  // line-integral stream
  output logic                 li_valid_o,
  input  logic                 li_ready_i,
  output logic                 li_sof_o,
  output logic [63:0]          li_data_o,

  output logic                 credit_return_o,
  output logic                 view_done_o,
  output logic [2:0]           lsat_count_o,
  output logic [COUNT_W-1:0]   count_o,
  output logic                 busy_o
);

  localparam int GROUPS  = (4 + LANES - 1) / LANES;
  localparam int PTR_W   = $clog2(DEPTH);

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic               output_clk;
  logic               gate_enable;
  logic [COUNT_W-1:0] count_q;

  assign gate_enable = (|lane_valid_i) | (count_q != '0);

  pcp_clock_gate u_clock_gate (
    .clk_i         (clk_i),
    .enable_i      (gate_enable),
    .test_enable_i (scan_en_i),
    .gated_clk_o   (output_clk)
  );

  // ==========================================================================
  // Bin collection
  // ==========================================================================

  // All lanes run in step, so lane 0 carries the group of every issue.
  logic        group;
  logic        push;
  logic [63:0] push_data;
  logic        push_sof;
  logic        push_last;

  assign group     = lane_tag_i[2];
  assign push_sof  = lane_tag_i[1];
  assign push_last = lane_tag_i[0];
  assign push      = lane_valid_i[0] & (32'(group) == GROUPS - 1);

  if (GROUPS == 1) begin : g_one_group
    assign push_data = lane_li_i[63:0];
  end else begin : g_two_groups
    logic [LANES*16-1:0] first_q;

    always_ff @(posedge output_clk) begin
      if (lane_valid_i[0] && !group) begin
        first_q <= lane_li_i;
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bin
      if (b < LANES) begin : g_first
        assign push_data[16*b +: 16] = first_q[16*b +: 16];
      end else begin : g_second
        assign push_data[16*b +: 16] = lane_li_i[16*(b-LANES) +: 16];
      end
    end
  end

  // clamps this cycle
  always_comb begin
    lsat_count_o = '0;
    for (int i = 0; i < LANES; i++) begin
      lsat_count_o += 3'(lane_valid_i[i] & lane_lsat_i[i]);
    end
  end

  // ==========================================================================
  // Result FIFO
  // ==========================================================================

  logic [65:0]      entry_q [DEPTH];
  logic [PTR_W-1:0] write_ptr_q;
  logic [PTR_W-1:0] read_ptr_q;
  logic             not_empty_q;
  logic             pop;
  logic [65:0]      head;

  always_comb begin
    head = entry_q[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (32'(read_ptr_q) == i) begin
        head = entry_q[i];
      end
    end
  end

  assign pop = not_empty_q & li_ready_i;

  function automatic logic [PTR_W-1:0] ptr_inc(input logic [PTR_W-1:0] ptr);
    return (32'(ptr) == DEPTH - 1) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge output_clk) begin
    if (push) begin
      entry_q[write_ptr_q] <= {push_sof, push_last, push_data};
    end
  end

  always_ff @(posedge output_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      not_empty_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= ptr_inc(write_ptr_q);
      end
      if (pop) begin
        read_ptr_q <= ptr_inc(read_ptr_q);
      end
      if (push != pop) begin
        count_q <= push ? count_q + 1'b1 : count_q - 1'b1;
      end
      not_empty_q <= push | (count_q > COUNT_W'(1)) | ((count_q == COUNT_W'(1)) & ~pop);
    end
  end

  assign li_valid_o      = not_empty_q;
  assign li_sof_o        = not_empty_q & head[65];
  assign li_data_o       = head[63:0];
  assign credit_return_o = pop;
  assign view_done_o     = pop & head[64];
  assign count_o         = count_q;
  assign busy_o          = not_empty_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  fifo_room : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    push |-> count_q != COUNT_W'(DEPTH) || pop);

  lanes_in_step : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    |lane_valid_i |-> lane_valid_i[0]);

  valid_matches_count : assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    not_empty_q == (count_q != '0));

endmodule
