// ============================================================================
// scan_shift_tb.sv
// Shift of known patterns through the scan chains
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int      CHAINS      = 8;
  localparam realtime HALF_PERIOD = 20ns;

  // Stream of each chain, in shift cycles
  localparam int WALKING_ONE  = 0;
  localparam int WALKING_ZERO = 16;
  localparam int PAIRS        = 32;
  localparam int RANDOM       = 64;
  localparam int CHECKED_BITS = 128;

  localparam int REPORT_LIMIT = 10;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic              tester_clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic        cnt_ready;
  logic        li_valid;
  logic        li_sof;
  logic [63:0] li_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        irq;

  // Shift mode: both clocks from the tester, resets inactive, functional
  // inputs held at 0
  pcp_top dut (
    .clk           (tester_clock),
    .rst_n         (1'b1),
    .cnt_valid     (1'b0),
    .cnt_ready     (cnt_ready),
    .cnt_sof       (1'b0),
    .cnt_data      (48'd0),
    .li_valid      (li_valid),
    .li_ready      (1'b0),
    .li_sof        (li_sof),
    .li_data       (li_data),
    .s_axi_aclk    (tester_clock),
    .s_axi_aresetn (1'b1),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .irq           (irq),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin : clock
    tester_clock = 1'b0;
    forever #HALF_PERIOD tester_clock = !tester_clock;
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic [31:0] random_state [CHAINS];
  logic        stream [CHAINS][$];

  // Each chain gets its own bits, so that crossed chains of equal length are
  // told apart: the walking one and zero stand at the chain's own index, and
  // the random part starts from a seed of its own.
  function automatic logic next_bit(int chain, int cycle);
    if (cycle < WALKING_ZERO) return cycle - WALKING_ONE == chain;
    if (cycle < PAIRS) return cycle - WALKING_ZERO != chain;
    if (cycle < RANDOM) return ((cycle - PAIRS) >> 1) % 2 == 1;
    random_state[chain] = {random_state[chain][30:0], 1'b0}
                          ^ (random_state[chain][31] ? 32'h04C1_1DB7 : 32'h0);
    return random_state[chain][31];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin : shift
    int cycles;
    int checked [CHAINS];
    int mismatches [CHAINS];
    int total_mismatches;
    logic expected;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "No length is given for chain %0d", chain);
      inverted[chain] = $value$plusargs($sformatf("inverted%0d=%%d", chain), flag) && flag != 0;
      random_state[chain] = 32'h1234_5679 * (chain + 1);
      if (length[chain] + CHECKED_BITS > cycles) cycles = length[chain] + CHECKED_BITS;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    total_mismatches = 0;

    // After `cycle` rising edges, scan_out shows the bit that went in
    // `length` cycles before.
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stream[chain][cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            total_mismatches++;
            if (total_mismatches <= REPORT_LIMIT)
              $display("Mismatch on chain %0d after %0d shifts: scan_out %b, expected %b (bit %0d in)",
                       chain, cycle, scan_out[chain], expected, cycle - length[chain]);
          end
        end
        stream[chain].push_back(next_bit(chain, cycle));
        scan_in[chain] = stream[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches",
               chain, length[chain], checked[chain], mismatches[chain]);
    if (total_mismatches == 0)
      $display("Shifted %0d cycles with no mismatch", cycles);
    else
      $display("Shifted %0d cycles with %0d mismatches", cycles, total_mismatches);
    $finish;
  end

endmodule
