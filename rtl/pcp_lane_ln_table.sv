// ============================================================================
// pcp_lane_ln_table.sv
// Logarithm segment table of the lane
// ============================================================================

module pcp_lane_ln_table (
  input  logic [4:0]  index,
  output logic [14:0] base,
  output logic [9:0]  slope
);

  logic [24:0] segment;

  // base(i) = floor(32768 * ln(1 + i / 32) + 0.5), slope(i) = base(i + 1) - base(i)
  always_comb begin
    case (index)
      5'd0:    segment = {15'd0,     10'd1008};
      5'd1:    segment = {15'd1008,  10'd979};
      5'd2:    segment = {15'd1987,  10'd949};
      5'd3:    segment = {15'd2936,  10'd924};
      5'd4:    segment = {15'd3860,  10'd897};
      5'd5:    segment = {15'd4757,  10'd874};
      5'd6:    segment = {15'd5631,  10'd851};
      5'd7:    segment = {15'd6482,  10'd830};
      5'd8:    segment = {15'd7312,  10'd809};
      5'd9:    segment = {15'd8121,  10'd790};
      5'd10:   segment = {15'd8911,  10'd771};
      5'd11:   segment = {15'd9682,  10'd753};
      5'd12:   segment = {15'd10435, 10'd736};
      5'd13:   segment = {15'd11171, 10'd721};
      5'd14:   segment = {15'd11892, 10'd704};
      5'd15:   segment = {15'd12596, 10'd690};
      5'd16:   segment = {15'd13286, 10'd676};
      5'd17:   segment = {15'd13962, 10'd662};
      5'd18:   segment = {15'd14624, 10'd649};
      5'd19:   segment = {15'd15273, 10'd636};
      5'd20:   segment = {15'd15909, 10'd624};
      5'd21:   segment = {15'd16533, 10'd613};
      5'd22:   segment = {15'd17146, 10'd601};
      5'd23:   segment = {15'd17747, 10'd590};
      5'd24:   segment = {15'd18337, 10'd580};
      5'd25:   segment = {15'd18917, 10'd570};
      5'd26:   segment = {15'd19487, 10'd561};
      5'd27:   segment = {15'd20048, 10'd550};
      5'd28:   segment = {15'd20598, 10'd542};
      5'd29:   segment = {15'd21140, 10'd533};
      5'd30:   segment = {15'd21673, 10'd524};
      default: segment = {15'd22197, 10'd516};
    endcase
  end

  assign base  = segment[24:10];
  assign slope = segment[9:0];

endmodule
