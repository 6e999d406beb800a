// ------------------------------------------------------------------
// fhtx_weight_bank.sv : one weight bank of three SRAM macros
// ------------------------------------------------------------------

module fhtx_weight_bank (
  input  logic                    clk,
  input  logic [2:0]              ce,
  input  logic [2:0]              we,
  input  logic [2:0][7:0]         addr,
  input  logic [127:0]            wdata,
  output logic [2:0][127:0]       rdata
);

  for (genvar m = 0; m < 3; m++) begin : g_macro
    fakeram_256x128 u_ram (
      .rd_out   (rdata[m]),
      .addr_in  (addr[m]),
      .we_in    (we[m]),
      .wd_in    (wdata),
      .clk      (clk),
      .ce_in    (ce[m])
    );
  end

endmodule
