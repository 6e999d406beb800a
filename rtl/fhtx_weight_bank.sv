// ------------------------------------------------------------------
// fhtx_weight_bank.sv : one weight bank of three SRAM macros
// ------------------------------------------------------------------

module fhtx_weight_bank (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    clk_en,
  input  logic [2:0]              ce,
  input  logic [2:0]              we,
  input  logic [2:0][7:0]         addr,
  input  logic [127:0]            wdata,
  output logic [2:0][127:0]       rdata
);

  logic  bank_clk;

  // The macros take energy on every clock edge, selected or not, so the
  // bank's clock stops while it neither reads nor takes a write.
  fhtx_clock_gate u_gate (
    .clk          (clk),
    .enable       (clk_en),
    .test_enable  (scan_en),
    .gated_clk    (bank_clk)
  );

  for (genvar m = 0; m < 3; m++) begin : g_macro
    fakeram_256x128 u_ram (
      .rd_out   (rdata[m]),
      .addr_in  (addr[m]),
      .we_in    (we[m]),
      .wd_in    (wdata),
      .clk      (bank_clk),
      .ce_in    (ce[m])
    );
  end

endmodule
