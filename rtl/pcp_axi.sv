// ============================================================================
// pcp_axi.sv
// AXI4-Lite slave front end on the half-rate clock
// ============================================================================

module pcp_axi (
  input  logic        s_axi_aclk,
  input  logic        rst_n_i,
  input  logic        clk_rst_n_i,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // request to the register bank
  output logic        req_o,
  output logic        req_write_o,
  output logic [15:2] req_addr_o,
  output logic [31:0] req_wdata_o,
  output logic [3:0]  req_wstrb_o,
  input  logic        ack_i,
  input  logic [1:0]  ack_resp_i,
  input  logic [31:0] ack_rdata_i,

  input  logic        irq_i,
  output logic        irq_o
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t state_q;
  logic   write_q;
  logic   accept_write;
  logic   accept_read;
  logic   core_in_reset;
  logic   reply_done;

  // The clk domain's reset is read here as data. Both clocks are
  // edge-aligned, so the path is timed like any other.
  assign core_in_reset = ~clk_rst_n_i;

  // A new transaction also waits for the previous reply to be withdrawn.
  assign accept_write = (state_q == IDLE) & ~core_in_reset & ~ack_i & s_axi_awvalid & s_axi_wvalid;
  assign accept_read  = (state_q == IDLE) & ~core_in_reset & ~ack_i & s_axi_arvalid & ~accept_write;

  assign reply_done = write_q ? s_axi_bready : s_axi_rready;

  // ==========================================================================
  // Protocol
  // ==========================================================================

  always_ff @(posedge s_axi_aclk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      state_q       <= IDLE;
      write_q       <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= '0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= '0;
      s_axi_rdata   <= '0;
    end else begin
      s_axi_awready <= accept_write;
      s_axi_wready  <= accept_write;
      s_axi_arready <= accept_read;

      case (state_q)
        IDLE: begin
          if (accept_write | accept_read) begin
            write_q <= accept_write;
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            s_axi_bvalid <= write_q;
            s_axi_bresp  <= RESP_SLVERR;
            s_axi_rvalid <= ~write_q;
            s_axi_rresp  <= RESP_SLVERR;
            s_axi_rdata  <= '0;
            state_q      <= RESPOND;
          end else if (ack_i) begin
            s_axi_bvalid <= write_q;
            s_axi_bresp  <= ack_resp_i;
            s_axi_rvalid <= ~write_q;
            s_axi_rresp  <= ack_resp_i;
            s_axi_rdata  <= ack_rdata_i;
            state_q      <= RESPOND;
          end
        end
        default: begin
          if (reply_done) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state_q      <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Request to the register bank
  // ==========================================================================

  // The request level is held until the reply arrives or the clk domain is
  // seen in reset.
  always_ff @(posedge s_axi_aclk) begin
    if (!rst_n_i) begin
      req_o <= 1'b0;
    end else if (accept_write | accept_read) begin
      req_o <= 1'b1;
    end else if (state_q == WAIT && (core_in_reset || ack_i)) begin
      req_o <= 1'b0;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (accept_write) begin
      req_write_o <= 1'b1;
      req_addr_o  <= s_axi_awaddr[15:2];
      req_wdata_o <= s_axi_wdata;
      req_wstrb_o <= s_axi_wstrb;
    end else if (accept_read) begin
      req_write_o <= 1'b0;
      req_addr_o  <= s_axi_araddr[15:2];
    end
  end

  // interrupt
  always_ff @(posedge s_axi_aclk) begin
    if (!rst_n_i) begin
      irq_o <= 1'b0;
    end else begin
      irq_o <= irq_i;
    end
  end

endmodule
