// ------------------------------------------------------------------
// fhtx_grid_ram.sv : wrapper of one beam grid SRAM macro
// ------------------------------------------------------------------

module fhtx_grid_ram (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [31:0]   wdata,
  output logic [31:0]   rdata
);

  logic  ram_clk;

  // The macro takes energy on every clock edge, so it is clocked only
  // in the cycles that it is selected.
  fhtx_clock_gate u_gate (
    .clk          (clk),
    .enable       (ce),
    .test_enable  (scan_en),
    .gated_clk    (ram_clk)
  );

  fakeram7_256x32 u_ram (
    .rd_out   (rdata),
    .addr_in  (addr),
    .we_in    (we),
    .wd_in    (wdata),
    .clk      (ram_clk),
    .ce_in    (ce)
  );

endmodule
