// Reliability thresholds of one posterior

module ldpc_threshold (
  input  logic [3:0] magnitude,
  input  logic [3:0] freeze_level,
  input  logic [3:0] mark_level,
  output logic       freeze_hit,
  output logic       mark_hit
);

  assign freeze_hit = magnitude >= freeze_level;
  assign mark_hit   = magnitude >= mark_level;

endmodule
