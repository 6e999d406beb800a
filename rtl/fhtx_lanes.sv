// ------------------------------------------------------------------
// fhtx_lanes.sv : precoding lanes, one complex product per lane
// ------------------------------------------------------------------

module fhtx_lanes #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [127:0]                  in_data,
  input  logic [LANES-1:0][23:0]        lane_w,
  input  logic                          lane_run,
  input  logic [3:0]                    lane_cycle,
  input  logic                          lane_last,
  input  logic [5:0]                    re_meta,

  output logic                          prod_valid,
  output logic [3:0]                    prod_cycle,
  output logic                          prod_last,
  output logic [5:0]                    prod_meta,
  output logic [LANES-1:0][28:0]        prod_re,
  output logic [LANES-1:0][28:0]        prod_im
);

  // ------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------

  logic  clk_a;
  logic  clk_b;
  logic  a_valid;

  fhtx_clock_gate u_gate_a (
    .clk          (clk),
    .enable       (lane_run),
    .test_enable  (scan_en),
    .gated_clk    (clk_a)
  );

  fhtx_clock_gate u_gate_b (
    .clk          (clk),
    .enable       (a_valid),
    .test_enable  (scan_en),
    .gated_clk    (clk_b)
  );

  // ------------------------------------------------------------------
  // Token
  // ------------------------------------------------------------------

  logic [3:0]  a_cycle;
  logic        a_last;
  logic [5:0]  a_meta;

  always_ff @(posedge clk)
    if (rst) begin
      a_valid    <= 1'b0;
      prod_valid <= 1'b0;
    end else begin
      a_valid    <= lane_run;
      prod_valid <= a_valid;
    end

  always_ff @(posedge clk_a) begin
    a_cycle <= lane_cycle;
    a_last  <= lane_last;
    a_meta  <= re_meta;
  end

  always_ff @(posedge clk_b) begin
    prod_cycle <= a_cycle;
    prod_last  <= a_last;
    prod_meta  <= a_meta;
  end

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  // Lane i takes layer (c * LANES + i) mod 4 in cycle c, which is layer i
  // in every cycle at four lanes. Otherwise the layer of the next cycle is
  // selected a cycle early, and of cycle 0 whenever the lanes stop.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [31:0]  x;

    if (LANES == 4) begin : g_fixed
      assign x = in_data[32*i +: 32];
    end else begin : g_select
      logic [3:0]  next_cycle;
      logic [3:0]  layer_q;

      assign next_cycle = lane_run && !lane_last ? lane_cycle + 4'd1 : 4'd0;

      // A lane without a pair in the next cycle keeps its layer
      always_ff @(posedge clk)
        if (next_cycle * LANES + i < 32)
          layer_q <= 4'b0001 << ((next_cycle * LANES + i) % 4);

      always_comb begin
        x = '0;
        for (int l = 0; l < 4; l++)
          x = x | (in_data[32*l +: 32] & {32{layer_q[l]}});
      end
    end

    fhtx_cmul u_cmul (
      .clk_a    (clk_a),
      .clk_b    (clk_b),
      .x_i      (x[15:0]),
      .x_q      (x[31:16]),
      .w_i      (lane_w[i][11:0]),
      .w_q      (lane_w[i][23:12]),
      .prod_re  (prod_re[i]),
      .prod_im  (prod_im[i])
    );
  end

endmodule
