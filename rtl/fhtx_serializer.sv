// ------------------------------------------------------------------
// fhtx_serializer.sv : one beam a cycle to grid and statistics
// ------------------------------------------------------------------

module fhtx_serializer (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          in_valid,
  input  logic [3:0]    in_index,
  input  logic          in_sym,
  input  logic          in_slot,
  input  logic [127:0]  in_b_i,
  input  logic [127:0]  in_b_q,

  output logic          out_valid,
  output logic [2:0]    out_beam,
  output logic [3:0]    out_index,
  output logic          out_sym,
  output logic          out_slot,
  output logic [15:0]   out_b_i,
  output logic [15:0]   out_b_q,
  output logic          out_buffer
);

  logic        busy;
  logic [2:0]  beam;
  logic        load;
  logic        clk_data;

  assign load = in_valid || busy;

  // ------------------------------------------------------------------
  // Beam counter and grid buffer select
  // ------------------------------------------------------------------

  // The buffer flips only after a complete PRB, so a PRB cut short is
  // overwritten by the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= 1'b0;
      beam       <= 3'd0;
      out_valid  <= 1'b0;
      out_buffer <= 1'b0;
    end else begin
      if (load) begin
        busy <= (beam != 3'd7);
        beam <= beam + 3'd1;
      end
      out_valid <= load;
      if (out_valid && out_beam == 3'd7 && out_index == 4'd11)
        out_buffer <= !out_buffer;
    end
  end

  // ------------------------------------------------------------------
  // Beam register
  // ------------------------------------------------------------------

  fhtx_clock_gate u_gate_data (
    .clk          (clk),
    .enable       (load),
    .test_enable  (scan_en),
    .gated_clk    (clk_data)
  );

  always_ff @(posedge clk_data) begin
    out_beam  <= beam;
    out_index <= in_index;
    out_sym   <= in_sym;
    out_slot  <= in_slot;
    out_b_i   <= in_b_i[16*beam +: 16];
    out_b_q   <= in_b_q[16*beam +: 16];
  end

  always_ff @(posedge clk)
    if (!rst)
      assert (!(in_valid && busy));

endmodule
