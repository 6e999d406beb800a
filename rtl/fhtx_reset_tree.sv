// ------------------------------------------------------------------
// fhtx_reset_tree.sv : pin-registered reset, one flop per branch
// ------------------------------------------------------------------

module fhtx_reset_tree (
  input  logic  clk,
  input  logic  rst_n,
  output logic  rst_input,
  output logic  rst_fetch,
  output logic  rst_lanes,
  output logic  rst_sum,
  output logic  rst_beam
);

  // Every branch is registered once at the pin, so all units enter and
  // leave reset on the same edge. Each branch drives only the control
  // state of its unit; lm_ready and fh_valid also take the pin itself.
  logic  [4:0]  branch;

  always_ff @(posedge clk)
    branch <= {5{~rst_n}};

  assign rst_input = branch[0];
  assign rst_fetch = branch[1];
  assign rst_lanes = branch[2];
  assign rst_sum   = branch[3];
  assign rst_beam  = branch[4];

endmodule
