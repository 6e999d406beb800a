// ------------------------------------------------------------------
// fhtx_cmul.sv : two-stage complex multiplier, 16 x 12 bits
// ------------------------------------------------------------------

module fhtx_cmul #(
  parameter int ROWS = 2
) (
  input  logic         clk_a,
  input  logic         clk_b,

  input  logic [15:0]  x_i,
  input  logic [15:0]  x_q,
  input  logic [11:0]  w_i,
  input  logic [11:0]  w_q,

  output logic [28:0]  prod_re,
  output logic [28:0]  prod_im
);

  // ------------------------------------------------------------------
  // Partial products
  // ------------------------------------------------------------------

  // Radix-4 Booth digits of the weight select 0, x or 2x, inverted for a
  // negative digit. Each row is sign-extended by inverting its top bit,
  // and the constant that this leaves is added once for all rows.
  localparam int W          = 29;
  localparam int INPUT_ROWS = 14;

  typedef logic [W-1:0]  row_t;

  typedef struct packed {
    logic  neg;
    logic  two;
    logic  one;
  } digit_t;

  function automatic digit_t booth (input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010 : return '{neg: 1'b0, two: 1'b0, one: 1'b1};
      3'b011         : return '{neg: 1'b0, two: 1'b1, one: 1'b0};
      3'b100         : return '{neg: 1'b1, two: 1'b1, one: 1'b0};
      3'b101, 3'b110 : return '{neg: 1'b1, two: 1'b0, one: 1'b1};
      default        : return '{neg: 1'b0, two: 1'b0, one: 1'b0};
    endcase
  endfunction

  function automatic row_t select (input logic [15:0] x, input digit_t d, input logic negate, input int j);
    logic [16:0]  mag;
    logic [16:0]  r;
    mag = d.one ? {x[15], x} : d.two ? {x, 1'b0} : 17'd0;
    r   = mag ^ {17{d.neg ^ negate}};
    return row_t'({~r[16], r[15:0]}) << (2 * j);
  endfunction

  function automatic row_t constant_row ();
    row_t  k;
    k = '0;
    for (int j = 0; j < 6; j++)
      k = k - (row_t'(2) << (16 + 2 * j));
    return k;
  endfunction

  digit_t [5:0]                    d_i;
  digit_t [5:0]                    d_q;
  logic   [INPUT_ROWS-1:0][W-1:0]  re_rows;
  logic   [INPUT_ROWS-1:0][W-1:0]  im_rows;

  for (genvar j = 0; j < 6; j++) begin : g_digit
    if (j == 0) begin : g_low
      assign d_i[j] = booth({w_i[1:0], 1'b0});
      assign d_q[j] = booth({w_q[1:0], 1'b0});
    end else begin : g_high
      assign d_i[j] = booth(w_i[2*j+1:2*j-1]);
      assign d_q[j] = booth(w_q[2*j+1:2*j-1]);
    end
  end

  // re = xI wI - xQ wQ and im = xI wQ + xQ wI
  always_comb begin
    row_t  re_neg_i;
    row_t  re_neg_q;
    row_t  im_neg_i;
    row_t  im_neg_q;
    re_neg_i = '0;
    re_neg_q = '0;
    im_neg_i = '0;
    im_neg_q = '0;
    for (int j = 0; j < 6; j++) begin
      re_rows[j]     = select(x_i, d_i[j], 1'b0, j);
      re_rows[6 + j] = select(x_q, d_q[j], 1'b1, j);
      im_rows[j]     = select(x_i, d_q[j], 1'b0, j);
      im_rows[6 + j] = select(x_q, d_i[j], 1'b0, j);
      re_neg_i[2 * j] = d_i[j].neg;
      re_neg_q[2 * j] = !d_q[j].neg;
      im_neg_i[2 * j] = d_q[j].neg;
      im_neg_q[2 * j] = d_i[j].neg;
    end
    re_rows[12] = re_neg_i | constant_row();
    re_rows[13] = re_neg_q;
    im_rows[12] = im_neg_i | constant_row();
    im_rows[13] = im_neg_q;
  end

  // ------------------------------------------------------------------
  // Carry-save reduction
  // ------------------------------------------------------------------

  function automatic int reduced (input int n);
    return (n / 3) * 2 + n % 3;
  endfunction

  function automatic int rows_at (input int level);
    int  n;
    n = INPUT_ROWS;
    for (int k = 0; k < level; k++)
      n = reduced(n);
    return n;
  endfunction

  function automatic int depth ();
    int  n;
    int  k;
    n = INPUT_ROWS;
    k = 0;
    while (n > ROWS) begin
      n = reduced(n);
      k++;
    end
    return k;
  endfunction

  localparam int LEVELS = depth();

  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    localparam int N = rows_at(k);

    logic [N-1:0][W-1:0]  re_csa;
    logic [N-1:0][W-1:0]  im_csa;

    if (k == 0) begin : g_first
      assign re_csa = re_rows;
      assign im_csa = im_rows;
    end else begin : g_next
      localparam int M = rows_at(k - 1);

      for (genvar g = 0; g < M / 3; g++) begin : g_adder
        row_t  ra;
        row_t  rb;
        row_t  rc;
        row_t  ia;
        row_t  ib;
        row_t  ic;

        assign ra = g_level[k-1].re_csa[3*g];
        assign rb = g_level[k-1].re_csa[3*g+1];
        assign rc = g_level[k-1].re_csa[3*g+2];
        assign ia = g_level[k-1].im_csa[3*g];
        assign ib = g_level[k-1].im_csa[3*g+1];
        assign ic = g_level[k-1].im_csa[3*g+2];

        assign re_csa[2*g]   = ra ^ rb ^ rc;
        assign re_csa[2*g+1] = ((ra & rb) | (ra & rc) | (rb & rc)) << 1;
        assign im_csa[2*g]   = ia ^ ib ^ ic;
        assign im_csa[2*g+1] = ((ia & ib) | (ia & ic) | (ib & ic)) << 1;
      end

      for (genvar r = 0; r < M % 3; r++) begin : g_pass
        assign re_csa[2*(M/3)+r] = g_level[k-1].re_csa[3*(M/3)+r];
        assign im_csa[2*(M/3)+r] = g_level[k-1].im_csa[3*(M/3)+r];
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage registers
  // ------------------------------------------------------------------

  logic [ROWS-1:0][W-1:0]  re_a;
  logic [ROWS-1:0][W-1:0]  im_a;

  always_ff @(posedge clk_a) begin
    re_a <= g_level[LEVELS].re_csa;
    im_a <= g_level[LEVELS].im_csa;
  end

  always_ff @(posedge clk_b) begin
    row_t  re_sum;
    row_t  im_sum;
    re_sum = '0;
    im_sum = '0;
    for (int r = 0; r < ROWS; r++) begin
      re_sum = re_sum + re_a[r];
      im_sum = im_sum + im_a[r];
    end
    prod_re <= re_sum;
    prod_im <= im_sum;
  end

endmodule
