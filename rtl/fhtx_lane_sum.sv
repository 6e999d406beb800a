// ------------------------------------------------------------------
// fhtx_lane_sum.sv : antenna sums, rounding and saturation to 13 bits
// ------------------------------------------------------------------

module fhtx_lane_sum #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          prod_valid,
  input  logic [3:0]                    prod_cycle,
  input  logic                          prod_last,
  input  logic [5:0]                    prod_meta,
  input  logic [LANES-1:0][28:0]        prod_re,
  input  logic [LANES-1:0][28:0]        prod_im,

  output logic                          re_valid,
  output logic [3:0]                    re_index,
  output logic                          re_sym,
  output logic                          re_slot,
  output logic [103:0]                  re_y_i,
  output logic [103:0]                  re_y_q
);

  // ------------------------------------------------------------------
  // Pair schedule
  // ------------------------------------------------------------------

  // A cycle holds pairs c * LANES to c * LANES + LANES - 1 and touches at
  // most two antennas. The first is finished in this cycle unless it is
  // the only one, and the second is finished only when its last pair is
  // in this cycle. An unfinished sum waits in the carry register.
  localparam int CYCLES = (32 + LANES - 1) / LANES;

  function automatic int first_pair (input int c);
    return (c < CYCLES ? c : 0) * LANES;
  endfunction

  function automatic int last_pair (input int c);
    int  p;
    p = first_pair(c) + LANES - 1;
    return p > 31 ? 31 : p;
  endfunction

  function automatic logic [15:0] two_table ();
    logic [15:0]  t;
    for (int c = 0; c < 16; c++)
      t[c] = first_pair(c) / 4 != last_pair(c) / 4;
    return t;
  endfunction

  function automatic logic [15:0] fresh_table ();
    logic [15:0]  t;
    for (int c = 0; c < 16; c++)
      t[c] = first_pair(c) % 4 == 0;
    return t;
  endfunction

  function automatic logic [15:0] ends_table ();
    logic [15:0]  t;
    for (int c = 0; c < 16; c++)
      t[c] = last_pair(c) % 4 == 3;
    return t;
  endfunction

  function automatic logic [15:0][2:0] antenna_table (input logic last);
    logic [15:0][2:0]  t;
    for (int c = 0; c < 16; c++)
      t[c] = 3'((last ? last_pair(c) : first_pair(c)) / 4);
    return t;
  endfunction

  function automatic logic [LANES-1:0][15:0] lane_table (input logic second);
    logic [LANES-1:0][15:0]  t;
    for (int i = 0; i < LANES; i++)
      for (int c = 0; c < 16; c++)
        t[i][c] = first_pair(c) + i < 32
                  && ((first_pair(c) + i) / 4 != first_pair(c) / 4) == second;
    return t;
  endfunction

  localparam logic [15:0]       TWO       = two_table();
  localparam logic [15:0]       FRESH     = fresh_table();
  localparam logic [15:0]       ENDS      = ends_table();
  localparam logic [15:0][2:0]  ANT_FIRST = antenna_table(1'b0);
  localparam logic [15:0][2:0]  ANT_LAST  = antenna_table(1'b1);

  localparam logic [LANES-1:0][15:0]  IN_FIRST  = lane_table(1'b0);
  localparam logic [LANES-1:0][15:0]  IN_SECOND = lane_table(1'b1);

  // ------------------------------------------------------------------
  // Sum stage
  // ------------------------------------------------------------------

  typedef logic signed [30:0]  sum_t;

  logic         two;
  logic         fresh;
  logic         ends;
  sum_t         first_re;
  sum_t         first_im;
  sum_t         second_re;
  sum_t         second_im;
  sum_t         carry_re;
  sum_t         carry_im;

  assign two   = TWO[prod_cycle];
  assign fresh = FRESH[prod_cycle];
  assign ends  = ENDS[prod_cycle];

  always_comb begin
    first_re  = carry_re & {31{!fresh}};
    first_im  = carry_im & {31{!fresh}};
    second_re = '0;
    second_im = '0;
    for (int i = 0; i < LANES; i++) begin
      first_re  = first_re  + (sum_t'(signed'(prod_re[i])) & {31{IN_FIRST[i][prod_cycle]}});
      first_im  = first_im  + (sum_t'(signed'(prod_im[i])) & {31{IN_FIRST[i][prod_cycle]}});
      second_re = second_re + (sum_t'(signed'(prod_re[i])) & {31{IN_SECOND[i][prod_cycle]}});
      second_im = second_im + (sum_t'(signed'(prod_im[i])) & {31{IN_SECOND[i][prod_cycle]}});
    end
  end

  // Every antenna fits in one cycle at four lanes
  if (LANES % 4 != 0) begin : g_carry
    // Only fewer than four lanes leave a lone antenna unfinished
    localparam bit LONE_WAITS = |(~TWO & ~ENDS);

    logic  keep;
    logic  clk_carry;

    assign keep = prod_valid && !ends;

    fhtx_clock_gate u_gate_carry (
      .clk          (clk),
      .enable       (keep),
      .test_enable  (scan_en),
      .gated_clk    (clk_carry)
    );

    // The gate opens only in a cycle that leaves a sum to keep, so the carry
    // loads at every edge of its clock and has no hold arm.
    if (LONE_WAITS) begin : g_lone
      always_ff @(posedge clk_carry) begin
        carry_re <= two ? second_re : first_re;
        carry_im <= two ? second_im : first_im;
      end
    end else begin : g_pair
      always_ff @(posedge clk_carry) begin
        carry_re <= second_re;
        carry_im <= second_im;
      end
    end
  end else begin : g_no_carry
    assign carry_re = '0;
    assign carry_im = '0;
  end

  // ------------------------------------------------------------------
  // Sum registers
  // ------------------------------------------------------------------

  logic         clk_s;
  logic         s_valid;
  logic         s_first;
  logic [2:0]   s_ant_first;
  logic         s_last;
  logic [5:0]   s_meta;
  sum_t         s_first_re;
  sum_t         s_first_im;

  fhtx_clock_gate u_gate_s (
    .clk          (clk),
    .enable       (prod_valid),
    .test_enable  (scan_en),
    .gated_clk    (clk_s)
  );

  always_ff @(posedge clk)
    if (rst)
      s_valid <= 1'b0;
    else
      s_valid <= prod_valid;

  always_ff @(posedge clk_s) begin
    s_first     <= two || ends;
    s_ant_first <= ANT_FIRST[prod_cycle];
    s_last      <= prod_last;
    s_meta      <= prod_meta;
    s_first_re  <= first_re;
    s_first_im  <= first_im;
  end

  // ------------------------------------------------------------------
  // Rounding
  // ------------------------------------------------------------------

  // rne(v / 2^14), then clamp to -4096 .. 4095
  function automatic logic [12:0] round_sat (input sum_t v);
    logic signed [17:0]  q;
    logic                up;
    up = v[13] && (v[12:0] != 13'd0 || v[14]);
    q  = 18'(signed'(v[30:14])) + 18'(up);
    if (q > 18'sd4095)
      return 13'h0fff;
    else if (q < -18'sd4096)
      return 13'h1000;
    else
      return q[12:0];
  endfunction

  logic [12:0]  first_y_i;
  logic [12:0]  first_y_q;

  assign first_y_i = round_sat(s_first_re);
  assign first_y_q = round_sat(s_first_im);

  // ------------------------------------------------------------------
  // Antenna registers
  // ------------------------------------------------------------------

  // Only five lanes finish two antennas in one cycle
  localparam bit TWO_DONE = |(TWO & ENDS);

  logic [7:0]  take_first;

  for (genvar a = 0; a < 8; a++) begin : g_take
    assign take_first[a] = s_first && s_ant_first == 3'(a);
  end

  if (TWO_DONE) begin : g_second
    logic         s_second;
    logic [2:0]   s_ant_second;
    sum_t         s_second_re;
    sum_t         s_second_im;
    logic [12:0]  second_y_i;
    logic [12:0]  second_y_q;

    always_ff @(posedge clk_s) begin
      s_second     <= two && ends;
      s_ant_second <= ANT_LAST[prod_cycle];
      s_second_re  <= second_re;
      s_second_im  <= second_im;
    end

    assign second_y_i = round_sat(s_second_re);
    assign second_y_q = round_sat(s_second_im);

    for (genvar a = 0; a < 8; a++) begin : g_antenna
      logic         take_second;
      logic         clk_y;
      logic [12:0]  y_i;
      logic [12:0]  y_q;

      assign take_second = s_second && s_ant_second == 3'(a);

      fhtx_clock_gate u_gate_y (
        .clk          (clk),
        .enable       (s_valid && (take_first[a] || take_second)),
        .test_enable  (scan_en),
        .gated_clk    (clk_y)
      );

      always_ff @(posedge clk_y) begin
        y_i <= take_first[a] ? first_y_i : second_y_i;
        y_q <= take_first[a] ? first_y_q : second_y_q;
      end

      assign re_y_i[13*a +: 13] = y_i;
      assign re_y_q[13*a +: 13] = y_q;
    end
  end else begin : g_single
    for (genvar a = 0; a < 8; a++) begin : g_antenna
      logic         clk_y;
      logic [12:0]  y_i;
      logic [12:0]  y_q;

      fhtx_clock_gate u_gate_y (
        .clk          (clk),
        .enable       (s_valid && take_first[a]),
        .test_enable  (scan_en),
        .gated_clk    (clk_y)
      );

      always_ff @(posedge clk_y) begin
        y_i <= first_y_i;
        y_q <= first_y_q;
      end

      assign re_y_i[13*a +: 13] = y_i;
      assign re_y_q[13*a +: 13] = y_q;
    end
  end

  // ------------------------------------------------------------------
  // RE vector
  // ------------------------------------------------------------------

  always_ff @(posedge clk)
    if (rst)
      re_valid <= 1'b0;
    else
      re_valid <= s_valid && s_last;

  always_ff @(posedge clk)
    if (s_valid && s_last)
      {re_slot, re_sym, re_index} <= s_meta;

endmodule
