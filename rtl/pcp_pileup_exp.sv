// ============================================================================
// pcp_pileup_exp.sv
// Piecewise-linear exponential table for the pile-up engine
// ============================================================================

module pcp_pileup_exp (
  input  logic        saturated,
  input  logic [4:0]  segment,
  output logic [13:0] base,
  output logic [8:0]  slope
);

  // Segment i covers x = i/32 .. (i+1)/32 in U2.12:
  //   base[i]  = floor(4096 * exp(i/32) + 0.5)
  //   slope[i] = base[i+1] - base[i]
  // An argument of 1.0 or more gives base[32] = 11134 with no slope.
  logic [22:0] entry;

  always_comb begin
    case (segment)
      5'd0:    entry = {14'd4096,  9'd130};
      5'd1:    entry = {14'd4226,  9'd134};
      5'd2:    entry = {14'd4360,  9'd139};
      5'd3:    entry = {14'd4499,  9'd142};
      5'd4:    entry = {14'd4641,  9'd148};
      5'd5:    entry = {14'd4789,  9'd152};
      5'd6:    entry = {14'd4941,  9'd157};
      5'd7:    entry = {14'd5098,  9'd161};
      5'd8:    entry = {14'd5259,  9'd167};
      5'd9:    entry = {14'd5426,  9'd173};
      5'd10:   entry = {14'd5599,  9'd177};
      5'd11:   entry = {14'd5776,  9'd184};
      5'd12:   entry = {14'd5960,  9'd189};
      5'd13:   entry = {14'd6149,  9'd195};
      5'd14:   entry = {14'd6344,  9'd201};
      5'd15:   entry = {14'd6545,  9'd208};
      5'd16:   entry = {14'd6753,  9'd215};
      5'd17:   entry = {14'd6968,  9'd221};
      5'd18:   entry = {14'd7189,  9'd228};
      5'd19:   entry = {14'd7417,  9'd235};
      5'd20:   entry = {14'd7652,  9'd243};
      5'd21:   entry = {14'd7895,  9'd251};
      5'd22:   entry = {14'd8146,  9'd258};
      5'd23:   entry = {14'd8404,  9'd267};
      5'd24:   entry = {14'd8671,  9'd275};
      5'd25:   entry = {14'd8946,  9'd284};
      5'd26:   entry = {14'd9230,  9'd293};
      5'd27:   entry = {14'd9523,  9'd303};
      5'd28:   entry = {14'd9826,  9'd312};
      5'd29:   entry = {14'd10138, 9'd322};
      5'd30:   entry = {14'd10460, 9'd332};
      default: entry = {14'd10792, 9'd342};
    endcase
  end

  assign base  = saturated ? 14'd11134 : entry[22:9];
  assign slope = saturated ? 9'd0 : entry[8:0];

endmodule
