// ============================================================================
// pcp_regs.sv (eco120m revision)
// Register bank, event counters and calibration host access, with STATUS.BAD
// ============================================================================

module pcp_regs (
  input  logic         clk_i,
  input  logic         rst_n_i,
  input  logic         scan_en_i,

  // request from the AXI front end
  input  logic         req_i,
  input  logic         req_write_i,
  input  logic [15:2]  req_addr_i,
  input  logic [31:0]  req_wdata_i,
  input  logic [3:0]   req_wstrb_i,
  output logic         ack_o,
  output logic [1:0]   ack_resp_o,
  output logic [31:0]  ack_rdata_o,
  output logic         irq_o,

  // pipeline events and state
  input  logic         view_start_i,
  input  logic         frame_err_i,
  input  logic         short_view_i,
  input  logic         psat_i,
  input  logic [2:0]   lsat_count_i,
  input  logic         bad_i,
  input  logic         view_done_i,
  input  logic         busy_i,
  input  logic         open_i,

  // control
  output logic         run_o,
  output logic         flush_o,
  output logic [575:0] coef_o,

  // calibration host port
  output logic         host_req_o,
  output logic         host_we_o,
  output logic         host_air_o,
  output logic [10:0]  host_pixel_o,
  output logic         host_half_o,
  output logic [31:0]  host_wdata_o,
  output logic [3:0]   host_wstrb_o,
  input  logic         host_ack_i,
  input  logic [31:0]  host_rdata_i
);

  localparam logic [31:0] ID_VALUE = 32'h5043_5001;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam int COEFS = 48;

  // word index within page 0x80
  localparam logic [5:0] INDEX_ID          = 6'd0;
  localparam logic [5:0] INDEX_CTRL        = 6'd1;
  localparam logic [5:0] INDEX_STATUS      = 6'd2;
  localparam logic [5:0] INDEX_IRQ_EN      = 6'd3;
  localparam logic [5:0] INDEX_VIEW        = 6'd4;
  localparam logic [5:0] INDEX_FRAME_ERR   = 6'd5;
  localparam logic [5:0] INDEX_SHORT       = 6'd6;
  localparam logic [5:0] INDEX_PSAT        = 6'd7;
  localparam logic [5:0] INDEX_LSAT        = 6'd8;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    HOST,
    REPLY
  } state_t;

  state_t state_q;

  // ==========================================================================
  // Pipeline events
  // ==========================================================================

  logic       view_start_q;
  logic       frame_err_q;
  logic       short_view_q;
  logic       psat_q;
  logic [2:0] lsat_count_q;
  logic       bad_event_q;
  logic       view_done_q;
  logic       busy_q;
  logic       open_q;

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      view_start_q <= 1'b0;
      frame_err_q  <= 1'b0;
      short_view_q <= 1'b0;
      psat_q       <= 1'b0;
      lsat_count_q <= '0;
      bad_event_q  <= 1'b0;
      view_done_q  <= 1'b0;
      busy_q       <= 1'b0;
      open_q       <= 1'b0;
    end else begin
      view_start_q <= view_start_i;
      frame_err_q  <= frame_err_i;
      short_view_q <= short_view_i;
      psat_q       <= psat_i;
      lsat_count_q <= lsat_count_i;
      bad_event_q  <= bad_i;
      view_done_q  <= view_done_i;
      busy_q       <= busy_i;
      open_q       <= open_i;
    end
  end

  // ==========================================================================
  // Request capture and decode
  // ==========================================================================

  logic        cmd_write_q;
  logic [15:2] cmd_addr_q;
  logic [31:0] cmd_wdata_q;
  logic [3:0]  cmd_wstrb_q;

  always_ff @(posedge clk_i) begin
    if (state_q == IDLE && req_i) begin
      cmd_write_q <= req_write_i;
      cmd_addr_q  <= req_addr_i;
      cmd_wdata_q <= req_wdata_i;
      cmd_wstrb_q <= req_wstrb_i;
    end
  end

  logic       run_q;
  logic       pipeline_active;
  logic [5:0] index;
  logic       cal_space;
  logic       page_regs;
  logic       page_coef;
  logic       mapped;
  logic       full_strobe;
  logic       decerr;
  logic       slverr;
  logic       perform;
  logic       reg_write;

  assign pipeline_active = run_q | busy_q;
  assign index           = cmd_addr_q[7:2];
  assign cal_space       = ~cmd_addr_q[15];
  assign page_regs       = cmd_addr_q[15:8] == 8'h80;
  assign page_coef       = cmd_addr_q[15:8] == 8'h81;
  assign full_strobe     = cmd_wstrb_q == 4'b1111;

  assign mapped = cal_space
                | (page_regs && index <= INDEX_LSAT)
                | (page_coef && index < 6'(COEFS));

  assign decerr = ~mapped;

  assign slverr = mapped
                & ((cal_space & pipeline_active)
                 | (~cal_space & cmd_write_q & ~full_strobe)
                 | (page_coef & cmd_write_q & pipeline_active));

  assign perform   = (state_q == DECODE) & ~decerr & ~slverr;
  assign reg_write = perform & ~cal_space & cmd_write_q;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        write_ctrl;
  logic        write_status;
  logic        write_irq_en;
  logic [4:0]  clear_counter;
  logic [3:0]  sticky_q;
  logic [3:0]  sticky_set;
  logic [3:0]  sticky_clear;
  logic [3:0]  irq_en_q;
  logic        status_bad_q;
  logic [31:0] counter_q [5];
  logic [2:0]  counter_step [5];
  logic [11:0] coef_q [COEFS];

  assign write_ctrl   = reg_write & page_regs & (index == INDEX_CTRL);
  assign write_status = reg_write & page_regs & (index == INDEX_STATUS);
  assign write_irq_en = reg_write & page_regs & (index == INDEX_IRQ_EN);

  for (genvar i = 0; i < 5; i++) begin : g_clear
    assign clear_counter[i] = reg_write & page_regs & (index == INDEX_VIEW + i);
  end

  // sticky bits DONE, FRAME, PSAT, LSAT
  assign sticky_set   = {lsat_count_q != 3'd0, psat_q, frame_err_q, view_done_q};
  assign sticky_clear = write_status ? cmd_wdata_q[11:8] : 4'b0000;

  assign counter_step[0] = {2'b00, view_start_q};
  assign counter_step[1] = {2'b00, frame_err_q};
  assign counter_step[2] = {2'b00, short_view_q};
  assign counter_step[3] = {2'b00, psat_q};
  assign counter_step[4] = lsat_count_q;

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      run_q    <= 1'b0;
      flush_o  <= 1'b0;
      sticky_q     <= '0;
      status_bad_q <= 1'b0;
      irq_en_q     <= '0;
    end else begin
      flush_o  <= write_ctrl & cmd_wdata_q[1] & ~cmd_wdata_q[0];
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
      // STATUS.BAD: sticky and write 1 to clear like bits 11:8, and a set in the
      // cycle of a clear wins, as for them. It is not an interrupt source.
      status_bad_q <= (status_bad_q & ~(write_status & cmd_wdata_q[12])) | bad_event_q;

      if (write_ctrl) begin
        run_q <= cmd_wdata_q[0];
      end

      if (write_irq_en) begin
        irq_en_q <= cmd_wdata_q[11:8];
      end
    end
  end

  // Counters and coefficients change only on an event or a host write, and
  // their clock would otherwise run through every idle cycle. Each group gets
  // a gate of its own, so the bank stays on one gate level.
  logic counter_clk;
  logic counter_enable;
  logic coef_clk;
  logic coef_enable;

  // Both gates are open during reset, so that the clear also reaches the
  // registers in a simulation that starts with the reset already low.
  assign counter_enable = ~rst_n_i | (|clear_counter) | view_start_q | frame_err_q | short_view_q | psat_q | (|lsat_count_q);
  assign coef_enable    = ~rst_n_i | (reg_write & page_coef);

  pcp_clock_gate u_counter_gate (
    .clk_i         (clk_i),
    .enable_i      (counter_enable),
    .test_enable_i (scan_en_i),
    .gated_clk_o   (counter_clk)
  );

  pcp_clock_gate u_coef_gate (
    .clk_i         (clk_i),
    .enable_i      (coef_enable),
    .test_enable_i (scan_en_i),
    .gated_clk_o   (coef_clk)
  );

  // A clear in the same cycle as an increment wins.
  for (genvar i = 0; i < 5; i++) begin : g_counter
    always_ff @(posedge counter_clk or negedge rst_n_i) begin
      if (!rst_n_i) begin
        counter_q[i] <= '0;
      end else if (clear_counter[i]) begin
        counter_q[i] <= '0;
      end else if (counter_step[i] != 3'd0) begin
        counter_q[i] <= counter_q[i] + 32'(counter_step[i]);
      end
    end
  end

  // coefficients, identity at reset
  for (genvar i = 0; i < COEFS; i++) begin : g_coef
    localparam logic [11:0] RESET_VALUE = (i < 16 && i % 5 == 0) ? 12'h400 : 12'h000;

    always_ff @(posedge coef_clk or negedge rst_n_i) begin
      if (!rst_n_i) begin
        coef_q[i] <= RESET_VALUE;
      end else if (reg_write & page_coef & (index == i)) begin
        coef_q[i] <= cmd_wdata_q[11:0];
      end
    end

    assign coef_o[12*i +: 12] = coef_q[i];
  end

  assign run_o = run_q;

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [31:0] reg_rdata;

  always_comb begin
    reg_rdata = '0;
    if (page_coef) begin
      for (int i = 0; i < COEFS; i++) begin
        if (index == 6'(i)) begin
          reg_rdata[11:0] = coef_q[i];
        end
      end
    end else begin
      case (index)
        INDEX_ID:        reg_rdata = ID_VALUE;
        INDEX_CTRL:      reg_rdata[0] = run_q;
        INDEX_STATUS:    reg_rdata = {19'd0, status_bad_q, sticky_q, 6'd0, open_q, busy_q};
        INDEX_IRQ_EN:    reg_rdata[11:8] = irq_en_q;
        INDEX_VIEW:      reg_rdata = counter_q[0];
        INDEX_FRAME_ERR: reg_rdata = counter_q[1];
        INDEX_SHORT:     reg_rdata = counter_q[2];
        INDEX_PSAT:      reg_rdata = counter_q[3];
        INDEX_LSAT:      reg_rdata = counter_q[4];
        default:         reg_rdata = '0;
      endcase
    end
  end

  // ==========================================================================
  // Request sequence
  // ==========================================================================

  logic cancel_q;

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_i) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (perform & cal_space) begin
            state_q <= HOST;
          end else begin
            state_q <= REPLY;
          end
        end
        HOST: begin
          if (host_ack_i) begin
            state_q <= REPLY;
          end
        end
        REPLY: begin
          if (!req_i || cancel_q) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The front end drops its request when its own reset strikes. A request
  // that vanishes before its reply is finished gets no reply, so that a
  // later request never takes a stale one.
  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      cancel_q   <= 1'b0;
      ack_o      <= 1'b0;
      host_req_o <= 1'b0;
    end else begin
      host_req_o <= perform & cal_space;

      if (state_q == IDLE) begin
        cancel_q <= 1'b0;
      end else if (!req_i) begin
        cancel_q <= 1'b1;
      end

      if (state_q == REPLY) begin
        ack_o <= req_i & ~cancel_q;
      end else begin
        ack_o <= 1'b0;
      end
    end
  end

  // reply data
  always_ff @(posedge clk_i) begin
    if (state_q == DECODE) begin
      ack_resp_o  <= decerr ? RESP_DECERR : slverr ? RESP_SLVERR : RESP_OKAY;
      ack_rdata_o <= (perform & ~cmd_write_q & ~cal_space) ? reg_rdata : 32'd0;
    end else if (state_q == HOST && host_ack_i) begin
      ack_rdata_o <= cmd_write_q ? 32'd0 : host_rdata_i;
    end
  end

  // interrupt level
  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      irq_o <= 1'b0;
    end else begin
      irq_o <= |(sticky_q & irq_en_q);
    end
  end

  // host port fields held from the captured request
  assign host_we_o    = cmd_write_q;
  assign host_air_o   = cmd_addr_q[14];
  assign host_pixel_o = cmd_addr_q[13:3];
  assign host_half_o  = cmd_addr_q[2];
  assign host_wdata_o = cmd_wdata_q;
  assign host_wstrb_o = cmd_wstrb_q;

endmodule
