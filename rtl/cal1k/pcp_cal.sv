// ============================================================================
// pcp_cal.sv (cal1k derivative)
// Calibration store: four banks, each one 1024x64 macro holding the bank's
// CAL words in its lower half and its AIR words in its upper half
// ============================================================================

// The derivative's design file lists this file in place of rtl/pcp_cal.sv and
// rtl/pcp_sram_512x64.sv; the ports are the same, so pcp_top is unchanged.
//
// A bank's macro takes at most one access a cycle. Each pipeline read opens
// it (A_MEN) in the cycle after its request, in fixed request phases:
//   phase 1  dead-time read of the incoming pixel (CAL half), dt_req_i
//   phase 2  gains read of the centre pixel (CAL half), ga_req_i
//   phase 0  air read of the centre pixel (AIR half), air_req_q
// The window asks for the gains only outside the dead-time phase, and the
// slot grid puts its request on phase 2, so the air read never meets a
// dead-time read (assertions below). Host accesses come only while the
// pipeline reads nothing.

module pcp_cal (
  input  logic        clk_i,
  input  logic        rst_n_i,
  input  logic        scan_en_i,

  input  logic        dt_req_i,
  input  logic [10:0] dt_pixel_i,
  output logic        dt_valid_o,
  output logic [9:0]  dt_tau_o,

  input  logic        ga_req_i,
  input  logic [10:0] ga_pixel_i,
  output logic        ga_valid_o,
  output logic [47:0] ga_gain_o,
  output logic [63:0] ga_air_o,

  input  logic        host_req_i,
  input  logic        host_we_i,
  input  logic        host_air_i,
  input  logic [10:0] host_pixel_i,
  input  logic        host_half_i,
  input  logic [31:0] host_wdata_i,
  input  logic [3:0]  host_wstrb_i,
  output logic        host_ack_o,
  output logic [31:0] host_rdata_o
);

  // Cycles from a request to its result: launch, macro access, capture at
  // the macro pins, bank multiplexer into the output register. The air word
  // is read a cycle after the gains word and reaches ga_air_o straight from
  // its capture register in the cycle of ga_valid_o, so that all three keep
  // the base's latency, which the window's centre register depends on.
  localparam int DT_LATENCY   = 4;
  localparam int GA_LATENCY   = 4;
  localparam int HOST_LATENCY = 4;

  localparam int BANKS = 4;

  // ==========================================================================
  // Air read, one cycle behind the gains read
  // ==========================================================================

  logic        air_req_q;
  logic [10:0] air_pixel_q;

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      air_req_q <= 1'b0;
    end else begin
      air_req_q <= ga_req_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (ga_req_i) begin
      air_pixel_q <= ga_pixel_i;
    end
  end

  logic [BANKS-1:0] dt_hit;
  logic [BANKS-1:0] ga_hit;
  logic [BANKS-1:0] air_hit;
  logic [BANKS-1:0] host_hit;
  logic [63:0]      capture [BANKS];

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic        enable;
    logic        gated_clk;
    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [9:0]  addr_q;
    logic [31:0] din_q;
    logic [7:0]  byte_en_q;
    logic        capture_due_q;
    logic [63:0] bit_mask;
    logic [63:0] dout;
    logic [63:0] data_q;

    // bank decode
    assign dt_hit[b]   = dt_req_i & (dt_pixel_i[10:9] == b);
    assign ga_hit[b]   = ga_req_i & (ga_pixel_i[10:9] == b);
    assign air_hit[b]  = air_req_q & (air_pixel_q[10:9] == b);
    assign host_hit[b] = host_req_i & (host_pixel_i[10:9] == b);

    // The gate stays open in reset so that the launch registers clear, and
    // for the access and capture edges that follow each request.
    assign enable = ~rst_n_i
                  | dt_hit[b]
                  | ga_hit[b]
                  | air_hit[b]
                  | host_hit[b]
                  | men_q
                  | capture_due_q;

    pcp_clock_gate u_gate (
      .clk_i         (clk_i),
      .enable_i      (enable),
      .test_enable_i (scan_en_i),
      .gated_clk_o   (gated_clk)
    );

    // launch registers; the address's top bit selects the AIR half
    always_ff @(posedge gated_clk) begin
      if (!rst_n_i) begin
        men_q         <= 1'b0;
        wen_q         <= 1'b0;
        ren_q         <= 1'b0;
        addr_q        <= '0;
        din_q         <= '0;
        byte_en_q     <= '0;
        capture_due_q <= 1'b0;
      end else begin
        men_q         <= dt_hit[b] | ga_hit[b] | air_hit[b] | host_hit[b];
        wen_q         <= host_hit[b] & host_we_i;
        ren_q         <= dt_hit[b] | ga_hit[b] | air_hit[b] | (host_hit[b] & ~host_we_i);
        capture_due_q <= men_q & ren_q;

        if (dt_hit[b]) begin
          addr_q <= {1'b0, dt_pixel_i[8:0]};
        end else if (ga_hit[b]) begin
          addr_q <= {1'b0, ga_pixel_i[8:0]};
        end else if (air_hit[b]) begin
          addr_q <= {1'b1, air_pixel_q[8:0]};
        end else if (host_hit[b]) begin
          addr_q <= {host_air_i, host_pixel_i[8:0]};
        end

        if (host_hit[b] & host_we_i) begin
          din_q     <= host_wdata_i;
          byte_en_q <= host_half_i ? {host_wstrb_i, 4'b0000} : {4'b0000, host_wstrb_i};
        end
      end
    end

    // bit mask by byte
    always_comb begin
      for (int i = 0; i < 64; i++) begin
        bit_mask[i] = byte_en_q[i / 8];
      end
    end

    pcp_sram_1024x64 u_mem (
      .clk_i  (gated_clk),
      .men_i  (men_q),
      .wen_i  (wen_q),
      .ren_i  (ren_q),
      .addr_i (addr_q),
      .din_i  ({din_q, din_q}),
      .bm_i   (bit_mask),
      .dout_o (dout)
    );

    // Capture at the macro pins with nothing in front of the flops, because
    // the macro's clock-to-output leaves about one nanosecond of the cycle.
    always_ff @(posedge gated_clk) begin
      data_q <= dout;
    end

    assign capture[b] = data_q;

  end

  // ==========================================================================
  // Request tracking
  // ==========================================================================

  logic [DT_LATENCY-1:0]   dt_stage_q;
  logic [GA_LATENCY-1:0]   ga_stage_q;
  logic [HOST_LATENCY-1:0] host_stage_q;
  logic [1:0]              dt_bank_q   [3];
  logic [1:0]              ga_bank_q   [4];
  logic [1:0]              host_bank_q [3];
  logic [2:0]              host_half_q;

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      dt_stage_q   <= '0;
      ga_stage_q   <= '0;
      host_stage_q <= '0;
    end else begin
      dt_stage_q   <= {dt_stage_q[DT_LATENCY-2:0], dt_req_i};
      ga_stage_q   <= {ga_stage_q[GA_LATENCY-2:0], ga_req_i};
      host_stage_q <= {host_stage_q[HOST_LATENCY-2:0], host_req_i};
    end
  end

  always_ff @(posedge clk_i) begin
    if (dt_req_i) begin
      dt_bank_q[0] <= dt_pixel_i[10:9];
    end
    if (dt_stage_q[0]) begin
      dt_bank_q[1] <= dt_bank_q[0];
    end
    if (dt_stage_q[1]) begin
      dt_bank_q[2] <= dt_bank_q[1];
    end

    if (ga_req_i) begin
      ga_bank_q[0] <= ga_pixel_i[10:9];
    end
    if (ga_stage_q[0]) begin
      ga_bank_q[1] <= ga_bank_q[0];
    end
    if (ga_stage_q[1]) begin
      ga_bank_q[2] <= ga_bank_q[1];
    end
    if (ga_stage_q[2]) begin
      ga_bank_q[3] <= ga_bank_q[2];
    end

    if (host_req_i) begin
      host_bank_q[0] <= host_pixel_i[10:9];
      host_half_q[0] <= host_half_i;
    end
    if (host_stage_q[0]) begin
      host_bank_q[1] <= host_bank_q[0];
      host_half_q[1] <= host_half_q[0];
    end
    if (host_stage_q[1]) begin
      host_bank_q[2] <= host_bank_q[1];
      host_half_q[2] <= host_half_q[1];
    end
  end

  // ==========================================================================
  // Bank multiplexers and output registers
  // ==========================================================================

  // The gains word reaches ga_gain_o on the edge before ga_valid_o, as in
  // the base. The air word is captured a cycle later, so in the cycle of
  // ga_valid_o it passes from its capture register straight to ga_air_o, and
  // air_q holds it from the next edge until the next gains read. The lanes
  // take both in the issue cycles that start with ga_valid_o.
  logic [63:0] host_word;
  logic [63:0] air_word;
  logic [63:0] air_q;

  assign host_word = capture[host_bank_q[2]];
  assign air_word  = capture[ga_bank_q[3]];
  assign ga_air_o  = ga_stage_q[GA_LATENCY-1] ? air_word : air_q;

  always_ff @(posedge clk_i) begin
    if (dt_stage_q[DT_LATENCY-2]) begin
      dt_tau_o <= capture[dt_bank_q[2]][9:0];
    end

    if (ga_stage_q[GA_LATENCY-2]) begin
      ga_gain_o <= capture[ga_bank_q[2]][63:16];
    end

    if (ga_stage_q[GA_LATENCY-1]) begin
      air_q <= air_word;
    end

    if (host_stage_q[HOST_LATENCY-2]) begin
      host_rdata_o <= host_half_q[2] ? host_word[63:32] : host_word[31:0];
    end
  end

  assign dt_valid_o = dt_stage_q[DT_LATENCY-1];
  assign ga_valid_o = ga_stage_q[GA_LATENCY-1];
  assign host_ack_o = host_stage_q[HOST_LATENCY-1];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // one access per macro per cycle
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    bank_one_access: assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
      $onehot0({dt_hit[b], ga_hit[b], air_hit[b], host_hit[b]}));
  end

  // The air read takes the cycle after the gains read, which is never a
  // dead-time read's or another gains read's.
  air_phase_free: assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    ga_req_i |=> !dt_req_i && !ga_req_i);

  // host only while the pipeline reads nothing
  host_alone: assert property (@(posedge clk_i) disable iff (rst_n_i !== 1'b1)
    host_req_i |-> !dt_req_i && !ga_req_i && !air_req_q);

endmodule
