// Variable-node lane

module ldpc_lane (
  input  logic       clk,

  // read stage, stored bit state and check-to-variable messages
  input  logic [2:0] stored_signs,
  input  logic       channel_dec,
  input  logic       channel_rel,
  input  logic       stored_flag,
  input  logic [8:0] c2v_in,
  input  logic       first_sweep,

  // lane stage, column controls
  input  logic       known_zero,
  input  logic       punctured,
  input  logic       rows_ok,
  input  logic       keep_flag,
  input  logic       freeze_en,
  input  logic [3:0] freeze_level,
  input  logic [3:0] mark_level,

  // results, {sign, inverted magnitude} per edge
  output logic [8:0] v2c_out,
  output logic       flag_out,
  output logic       decision_out,
  output logic       mark_out
);

  localparam logic signed [4:0] LIMIT = 5'sd3;

  // read stage registers
  logic signed [2:0] c2v [3];
  logic              own_sign;
  logic              dec_q;
  logic              rel_q;
  logic              flag_q;

  // lane stage
  logic              channel_decision;
  logic signed [4:0] llr;
  logic signed [4:0] head;
  logic signed [4:0] tail;
  logic signed [4:0] posterior;
  logic signed [4:0] extrinsic [3];
  logic        [8:0] clipped;
  logic        [3:0] magnitude;
  logic              frozen_before;
  logic              decision;
  logic              freeze_hit;
  logic              mark_hit;
  logic              frozen;
  logic        [8:0] v2c;

  // capture the read stage with signed messages
  // The flag of a position's first sweep is dropped, so a slot needs no clearing
  // after reset or after an empty step.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      c2v[e] <= (c2v_in[3*e + 2] ^ stored_signs[e]) ? -signed'({1'b0, c2v_in[3*e +: 2]}) : signed'({1'b0, c2v_in[3*e +: 2]});
    end
    own_sign <= stored_signs[0];
    dec_q    <= channel_dec;
    rel_q    <= channel_rel;
    flag_q   <= stored_flag & ~first_sweep;
  end

  // take LLR 0 and decision 0 for a punctured bit
  // Its channel word is never written, so the read data can be anything, X in
  // simulation, and must not reach the sums or the decision.
  assign channel_decision = dec_q & ~punctured;
  assign llr              = punctured ? 5'sd0 :
                            channel_decision ? (rel_q ? -5'sd3 : -5'sd2) : (rel_q ? 5'sd3 : 5'sd2);

  // sum the posterior and the extrinsic messages in two levels of pairs
  assign head         = llr + 5'(c2v[0]);
  assign tail         = 5'(c2v[1]) + 5'(c2v[2]);
  assign posterior    = head + tail;
  assign extrinsic[0] = llr + tail;
  assign extrinsic[1] = head + 5'(c2v[2]);
  assign extrinsic[2] = head + 5'(c2v[1]);

  // clip to +-3 as {sign, inverted magnitude}
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      if (extrinsic[e] >= LIMIT) begin
        clipped[3*e +: 3] = 3'b000;
      end else if (extrinsic[e] <= -LIMIT) begin
        clipped[3*e +: 3] = 3'b100;
      end else begin
        clipped[3*e +: 3] = {extrinsic[e][4], ~(extrinsic[e][4] ? 2'(-extrinsic[e]) : extrinsic[e][1:0])};
      end
    end
  end

  // decide, keeping the stored decision of a frozen bit
  assign magnitude     = posterior[4] ? 4'(-posterior) : posterior[3:0];
  assign frozen_before = flag_q | known_zero;
  assign decision      = frozen_before ? own_sign & ~known_zero : posterior[4] | ((posterior == 5'sd0) & channel_decision);

  // freeze and mark
  ldpc_threshold u_threshold (
    .magnitude    (magnitude),
    .freeze_level (freeze_level),
    .mark_level   (mark_level),
    .freeze_hit   (freeze_hit),
    .mark_hit     (mark_hit)
  );

  assign frozen = frozen_before | (freeze_en & rows_ok & freeze_hit);

  // A frozen bit sends the limit with its decision's sign on every edge.
  assign v2c = frozen ? {3{decision, 2'b00}} : clipped;

  always_ff @(posedge clk) begin
    v2c_out      <= v2c;
    flag_out     <= frozen & keep_flag;
    decision_out <= decision;
    mark_out     <= (frozen | mark_hit) & rows_ok;
  end

endmodule
