// ------------------------------------------------------------------
// fhtx_dft.sv : 8-point beam transform in three register stages
// ------------------------------------------------------------------

module fhtx_dft (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          in_valid,
  input  logic [3:0]    in_index,
  input  logic          in_sym,
  input  logic          in_slot,
  input  logic [103:0]  in_y_i,
  input  logic [103:0]  in_y_q,

  output logic          out_valid,
  output logic [3:0]    out_index,
  output logic          out_sym,
  output logic          out_slot,
  output logic [127:0]  out_b_i,
  output logic [127:0]  out_b_q
);

  // ------------------------------------------------------------------
  // Twiddle arithmetic
  // ------------------------------------------------------------------

  typedef logic [31:0] word_t;

  typedef struct packed {
    logic   ncorr;
    word_t  sum;
    word_t  carry;
  } cs_t;

  function automatic logic [63:0] csa (input word_t a, input word_t b, input word_t c);
    word_t s;
    word_t k;
    s = a ^ b ^ c;
    k = ((a & b) | (a & c) | (b & c)) << 1;
    return {k, s};
  endfunction

  // (a + b) * C or (a - b) * C plus a rounding bias of 2^14 - 1. The
  // final add brings the last 1 of the bias, except on a tie that has to
  // round down to even.
  function automatic cs_t twiddle (input logic [14:0] a, input logic [14:0] b, input logic negate);
    word_t        row [13];
    word_t        ax;
    word_t        bx;
    logic [14:0]  u;
    logic         tie;
    logic [63:0]  t0, t1, t2, t3;
    logic [63:0]  u0, u1, u2;
    logic [63:0]  v0, v1;
    logic [63:0]  w0;
    logic [63:0]  z;
    cs_t          r;

    ax = {{17{a[14]}}, a};
    bx = {{17{b[14]}}, b};
    if (negate)
      bx = ~bx;

    row[0]  = ax << 14;
    row[1]  = ax << 12;
    row[2]  = ax << 11;
    row[3]  = ax << 9;
    row[4]  = ax << 7;
    row[5]  = ax << 1;
    row[6]  = bx << 14;
    row[7]  = bx << 12;
    row[8]  = bx << 11;
    row[9]  = bx << 9;
    row[10] = bx << 7;
    row[11] = bx << 1;
    row[12] = negate ? 32'd39553 : 32'd16383;

    t0 = csa(row[0],  row[1],  row[2]);
    t1 = csa(row[3],  row[4],  row[5]);
    t2 = csa(row[6],  row[7],  row[8]);
    t3 = csa(row[9],  row[10], row[11]);
    u0 = csa(t0[31:0],  t0[63:32], t1[31:0]);
    u1 = csa(t1[63:32], t2[31:0],  t2[63:32]);
    u2 = csa(t3[31:0],  t3[63:32], row[12]);
    v0 = csa(u0[31:0],  u0[63:32], u1[31:0]);
    v1 = csa(u1[63:32], u2[31:0],  u2[63:32]);
    w0 = csa(v0[31:0],  v0[63:32], v1[31:0]);
    z  = csa(w0[31:0],  w0[63:32], v1[63:32]);

    // The product is 2 * 11585 * u, so the dropped half is exactly 2^14
    // only when u ends in 0x2000, and then u[14] is the kept lsb.
    u   = negate ? (a - b) : (a + b);
    tie = (u[13:0] == 14'h2000);

    r.ncorr = !(tie && !u[14]);
    r.sum   = z[31:0];
    r.carry = z[63:32];
    return r;
  endfunction

  function automatic logic [15:0] sat16 (input logic [16:0] v);
    if (v[16] != v[15])
      return v[16] ? 16'h8000 : 16'h7fff;
    return v[15:0];
  endfunction

  // f + rne(x / 2^15) and f - rne(x / 2^15)
  function automatic logic [15:0] plus_h (input logic [14:0] f, input cs_t h);
    word_t fx;
    word_t t;
    fx = {{2{f[14]}}, f, 15'd0};
    t  = fx + h.sum + h.carry + {31'd0, h.ncorr};
    return sat16(17'(t >> 15));
  endfunction

  function automatic logic [15:0] minus_h (input logic [14:0] f, input cs_t h);
    word_t fx;
    word_t t;
    fx = {{2{f[14]}}, f, 15'h7fff};
    t  = fx - h.sum - h.carry - {31'd0, h.ncorr};
    return sat16(17'(t >> 15));
  endfunction

  // ------------------------------------------------------------------
  // Stage 1: butterflies 1 and 2
  // ------------------------------------------------------------------

  logic signed [12:0]  yi [8];
  logic signed [12:0]  yq [8];
  logic signed [13:0]  si [4];
  logic signed [13:0]  sq [4];
  logic signed [13:0]  di [4];
  logic signed [13:0]  dq [4];

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      yi[a] = in_y_i[13*a +: 13];
      yq[a] = in_y_q[13*a +: 13];
    end
    for (int a = 0; a < 4; a++) begin
      si[a] = 14'(yi[a]) + 14'(yi[a+4]);
      sq[a] = 14'(yq[a]) + 14'(yq[a+4]);
      di[a] = 14'(yi[a]) - 14'(yi[a+4]);
      dq[a] = 14'(yq[a]) - 14'(yq[a+4]);
    end
  end

  logic                clk_s1;
  logic                s1_valid;
  logic [3:0]          s1_index;
  logic                s1_sym;
  logic                s1_slot;
  logic signed [14:0]  e_i [4];
  logic signed [14:0]  e_q [4];
  logic signed [14:0]  f_i [2];
  logic signed [14:0]  f_q [2];
  logic signed [14:0]  g_i [2];
  logic signed [14:0]  g_q [2];

  fhtx_clock_gate u_gate_s1 (
    .clk          (clk),
    .enable       (in_valid),
    .test_enable  (scan_en),
    .gated_clk    (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    s1_index <= in_index;
    s1_sym   <= in_sym;
    s1_slot  <= in_slot;

    e_i[0] <= 15'(si[0]) + 15'(si[2]);
    e_q[0] <= 15'(sq[0]) + 15'(sq[2]);
    e_i[1] <= 15'(si[1]) + 15'(si[3]);
    e_q[1] <= 15'(sq[1]) + 15'(sq[3]);
    e_i[2] <= 15'(si[0]) - 15'(si[2]);
    e_q[2] <= 15'(sq[0]) - 15'(sq[2]);
    e_i[3] <= 15'(si[1]) - 15'(si[3]);
    e_q[3] <= 15'(sq[1]) - 15'(sq[3]);

    f_i[0] <= 15'(di[0]) + 15'(dq[2]);
    f_q[0] <= 15'(dq[0]) - 15'(di[2]);
    f_i[1] <= 15'(di[0]) - 15'(dq[2]);
    f_q[1] <= 15'(dq[0]) + 15'(di[2]);

    g_i[0] <= 15'(di[1]) + 15'(dq[3]);
    g_q[0] <= 15'(dq[1]) - 15'(di[3]);
    g_i[1] <= 15'(di[1]) - 15'(dq[3]);
    g_q[1] <= 15'(dq[1]) + 15'(di[3]);
  end

  // ------------------------------------------------------------------
  // Stage 2: twiddle products in carry-save form
  // ------------------------------------------------------------------

  logic                clk_s2;
  logic                s2_valid;
  logic [3:0]          s2_index;
  logic                s2_sym;
  logic                s2_slot;
  logic signed [14:0]  e2_i [4];
  logic signed [14:0]  e2_q [4];
  logic signed [14:0]  f2_i [2];
  logic signed [14:0]  f2_q [2];
  cs_t                 h_i  [2];
  cs_t                 h_q  [2];

  fhtx_clock_gate u_gate_s2 (
    .clk          (clk),
    .enable       (s1_valid),
    .test_enable  (scan_en),
    .gated_clk    (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    s2_index <= s1_index;
    s2_sym   <= s1_sym;
    s2_slot  <= s1_slot;
    e2_i     <= e_i;
    e2_q     <= e_q;
    f2_i     <= f_i;
    f2_q     <= f_q;
    for (int n = 0; n < 2; n++) begin
      h_i[n] <= twiddle(g_i[n], g_q[n], 1'b0);
      h_q[n] <= twiddle(g_q[n], g_i[n], 1'b1);
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: final add, butterfly 3 and saturation
  // ------------------------------------------------------------------

  logic         clk_s3;
  logic [15:0]  b_i [8];
  logic [15:0]  b_q [8];

  fhtx_clock_gate u_gate_s3 (
    .clk          (clk),
    .enable       (s2_valid),
    .test_enable  (scan_en),
    .gated_clk    (clk_s3)
  );

  // Beams 0, 2, 4 and 6 stay within -32768 to 32764 and need no clamp.
  always_ff @(posedge clk_s3) begin
    out_index <= s2_index;
    out_sym   <= s2_sym;
    out_slot  <= s2_slot;

    b_i[0] <= 16'(e2_i[0]) + 16'(e2_i[1]);
    b_q[0] <= 16'(e2_q[0]) + 16'(e2_q[1]);
    b_i[4] <= 16'(e2_i[0]) - 16'(e2_i[1]);
    b_q[4] <= 16'(e2_q[0]) - 16'(e2_q[1]);
    b_i[2] <= 16'(e2_i[2]) + 16'(e2_q[3]);
    b_q[2] <= 16'(e2_q[2]) - 16'(e2_i[3]);
    b_i[6] <= 16'(e2_i[2]) - 16'(e2_q[3]);
    b_q[6] <= 16'(e2_q[2]) + 16'(e2_i[3]);

    b_i[1] <= plus_h (f2_i[0], h_i[0]);
    b_q[1] <= plus_h (f2_q[0], h_q[0]);
    b_i[5] <= minus_h(f2_i[0], h_i[0]);
    b_q[5] <= minus_h(f2_q[0], h_q[0]);
    b_i[3] <= plus_h (f2_i[1], h_q[1]);
    b_q[3] <= minus_h(f2_q[1], h_i[1]);
    b_i[7] <= minus_h(f2_i[1], h_q[1]);
    b_q[7] <= plus_h (f2_q[1], h_i[1]);
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      out_b_i[16*k +: 16] = b_i[k];
      out_b_q[16*k +: 16] = b_q[k];
    end
  end

  // ------------------------------------------------------------------
  // Stage valids
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid  <= in_valid;
      s2_valid  <= s1_valid;
      out_valid <= s2_valid;
    end
  end

endmodule
