// ------------------------------------------------------------------
// fhtx_lanes_tb.sv : the top-level testbench at another lane count
// ------------------------------------------------------------------

// Runs the self-checking top-level testbench unchanged, with the lane
// count of its fhtx instance set from this top's parameter LANES. The
// datasheet (section 1) allows LANES from 3 to 5. A run whose fhtx does
// not take the count stops with an error before the first clock edge.

module fhtx_lanes_tb #(
  parameter int LANES = 4
);

  fhtx_tb tb ();

  defparam tb.dut.LANES = LANES;

  initial begin
    if (tb.dut.LANES != LANES) begin
      $display("ERROR cycle 0: fhtx runs with LANES = %0d, not the %0d asked for", tb.dut.LANES, LANES);
      $error("lane count not set");
      $finish;
    end
    $display("lanes: fhtx runs with LANES = %0d", tb.dut.LANES);
  end

endmodule
