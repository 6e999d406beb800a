// ------------------------------------------------------------------
// fhtx_stats.sv : beam power, extremes and exponent per PRB
// ------------------------------------------------------------------

module fhtx_stats (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          in_valid,
  input  logic [2:0]    in_beam,
  input  logic [3:0]    in_index,
  input  logic          in_sym,
  input  logic          in_slot,
  input  logic [15:0]   in_b_i,
  input  logic [15:0]   in_b_q,

  output logic          cand_valid,
  output logic [2:0]    cand_beam,
  output logic [35:0]   cand_power,
  output logic [3:0]    cand_exp,
  output logic          cand_sym,
  output logic          cand_slot
);

  // ------------------------------------------------------------------
  // Square arithmetic
  // ------------------------------------------------------------------

  typedef logic [31:0] word_t;

  function automatic logic [63:0] csa (input word_t a, input word_t b, input word_t c);
    word_t s;
    word_t k;
    s = a ^ b ^ c;
    k = ((a & b) | (a & c) | (b & c)) << 1;
    return {k, s};
  endfunction

  // |b| = m + s with m = b ^ sign, so b^2 = m^2 + s * (2m + 1), and m^2
  // uses the symmetric form with one row per bit of m.
  function automatic logic [15:0][31:0] square_rows (input logic [15:0] b);
    logic [14:0]        m;
    logic [15:0][31:0]  row;
    m = b[14:0] ^ {15{b[15]}};
    for (int i = 0; i < 15; i++)
      row[i] = m[i] ? (((word_t'(m) >> (i + 1)) << (2 * i + 2)) | (word_t'(1) << (2 * i))) : '0;
    row[15] = b[15] ? {16'd0, m, 1'b1} : '0;
    return row;
  endfunction

  function automatic logic [63:0] reduce16 (input logic [15:0][31:0] r);
    logic [10:0][31:0]  a;
    logic [7:0][31:0]   b;
    logic [5:0][31:0]   c;
    logic [3:0][31:0]   d;
    logic [2:0][31:0]   e;
    for (int j = 0; j < 5; j++)
      {a[2*j+1], a[2*j]} = csa(r[3*j], r[3*j+1], r[3*j+2]);
    a[10] = r[15];
    for (int j = 0; j < 3; j++)
      {b[2*j+1], b[2*j]} = csa(a[3*j], a[3*j+1], a[3*j+2]);
    b[6] = a[9];
    b[7] = a[10];
    for (int j = 0; j < 2; j++)
      {c[2*j+1], c[2*j]} = csa(b[3*j], b[3*j+1], b[3*j+2]);
    c[4] = b[6];
    c[5] = b[7];
    for (int j = 0; j < 2; j++)
      {d[2*j+1], d[2*j]} = csa(c[3*j], c[3*j+1], c[3*j+2]);
    {e[1], e[0]} = csa(d[0], d[1], d[2]);
    e[2] = d[3];
    return csa(e[0], e[1], e[2]);
  endfunction

  // ------------------------------------------------------------------
  // Stage 1: squares in carry-save form, sample extremes
  // ------------------------------------------------------------------

  logic [63:0]  cs_i;
  logic [63:0]  cs_q;
  logic [63:0]  cs_x;
  logic [63:0]  cs_all;

  always_comb begin
    cs_i   = reduce16(square_rows(in_b_i));
    cs_q   = reduce16(square_rows(in_b_q));
    cs_x   = csa(cs_i[31:0], cs_i[63:32], cs_q[31:0]);
    cs_all = csa(cs_x[31:0], cs_x[63:32], cs_q[63:32]);
  end

  logic                clk_s1;
  logic                s1_valid;
  logic [2:0]          s1_beam;
  logic                s1_restart;
  logic                s1_final;
  logic                s1_sym;
  logic                s1_slot;
  word_t               s1_sum;
  word_t               s1_carry;
  logic signed [15:0]  s1_max;
  logic signed [15:0]  s1_min;

  fhtx_clock_gate u_gate_s1 (
    .clk          (clk),
    .enable       (in_valid),
    .test_enable  (scan_en),
    .gated_clk    (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    s1_beam    <= in_beam;
    s1_restart <= (in_index == 4'd0);
    s1_final   <= (in_index == 4'd11);
    s1_sym     <= in_sym;
    s1_slot    <= in_slot;
    s1_sum     <= cs_all[31:0];
    s1_carry   <= cs_all[63:32];
    if ($signed(in_b_i) > $signed(in_b_q)) begin
      s1_max <= in_b_i;
      s1_min <= in_b_q;
    end else begin
      s1_max <= in_b_q;
      s1_min <= in_b_i;
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: accumulate per beam
  // ------------------------------------------------------------------

  logic [35:0]         acc [8];
  logic signed [15:0]  hi  [8];
  logic signed [15:0]  lo  [8];
  logic [35:0]         power_new;
  logic signed [15:0]  hi_new;
  logic signed [15:0]  lo_new;

  always_comb begin
    power_new = (s1_restart ? 36'd0 : acc[s1_beam]) + {4'd0, s1_sum} + {4'd0, s1_carry};
    hi_new    = s1_max;
    lo_new    = s1_min;
    if (!s1_restart && hi[s1_beam] > s1_max)
      hi_new = hi[s1_beam];
    if (!s1_restart && lo[s1_beam] < s1_min)
      lo_new = lo[s1_beam];
  end

  for (genvar k = 0; k < 8; k++) begin : g_beam
    logic clk_beam;

    fhtx_clock_gate u_gate (
      .clk          (clk),
      .enable       (s1_valid && s1_beam == 3'(k)),
      .test_enable  (scan_en),
      .gated_clk    (clk_beam)
    );

    logic [35:0]         acc_k;
    logic signed [15:0]  hi_k;
    logic signed [15:0]  lo_k;

    always_ff @(posedge clk_beam) begin
      acc_k <= power_new;
      hi_k  <= hi_new;
      lo_k  <= lo_new;
    end

    assign acc[k] = acc_k;
    assign hi[k]  = hi_k;
    assign lo[k]  = lo_k;
  end

  // ------------------------------------------------------------------
  // Candidate after RE 11
  // ------------------------------------------------------------------

  logic                clk_cand;
  logic signed [15:0]  cand_hi;
  logic signed [15:0]  cand_lo;

  fhtx_clock_gate u_gate_cand (
    .clk          (clk),
    .enable       (s1_valid && s1_final),
    .test_enable  (scan_en),
    .gated_clk    (clk_cand)
  );

  always_ff @(posedge clk_cand) begin
    cand_beam  <= s1_beam;
    cand_power <= power_new;
    cand_hi    <= hi_new;
    cand_lo    <= lo_new;
    cand_sym   <= s1_sym;
    cand_slot  <= s1_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid   <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      s1_valid   <= in_valid;
      cand_valid <= s1_valid && s1_final;
    end
  end

  // ------------------------------------------------------------------
  // Exponent
  // ------------------------------------------------------------------

  // Largest hi and smallest lo that still round into the mantissa at
  // each e. Ties round to even, so hi = 255.5 * 2^e fails and
  // lo = -256.5 * 2^e passes.
  localparam logic signed [16:0] HI_LIMIT [8] = '{
    17'sd255,   17'sd510,   17'sd1021,  17'sd2043,
    17'sd4087,  17'sd8175,  17'sd16351, 17'sd32703
  };
  localparam logic signed [16:0] LO_LIMIT [8] = '{
    -17'sd256,   -17'sd513,   -17'sd1026,  -17'sd2052,
    -17'sd4104,  -17'sd8208,  -17'sd16416, -17'sd32832
  };

  always_comb begin
    cand_exp = 4'd0;
    for (int e = 0; e < 8; e++)
      if (17'(cand_hi) > HI_LIMIT[e] || 17'(cand_lo) < LO_LIMIT[e])
        cand_exp = 4'(e + 1);
  end

endmodule
