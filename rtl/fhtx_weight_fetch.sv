// ------------------------------------------------------------------
// fhtx_weight_fetch.sv : weight reads ahead of the lanes, lane sequence
// ------------------------------------------------------------------

module fhtx_weight_fetch #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          re_start,
  input  logic                          re_reread,
  input  logic                          re_process,
  input  logic                          bank,
  input  logic [7:0]                    pred_base,

  input  logic                          wr_en,
  input  logic [1:0]                    wr_macro,
  input  logic [7:0]                    wr_addr,
  input  logic [95:0]                   wr_data,

  output logic [1:0]                    mem_clk_en,
  output logic [1:0][2:0]               mem_ce,
  output logic [1:0][2:0]               mem_we,
  output logic [1:0][2:0][7:0]          mem_addr,
  output logic [127:0]                  mem_wd,
  input  logic [1:0][2:0][127:0]        mem_rd,

  output logic [LANES-1:0][23:0]        lane_w,
  output logic                          lane_run,
  output logic [3:0]                    lane_cycle,
  output logic                          lane_last
);

  // ------------------------------------------------------------------
  // Pair schedule
  // ------------------------------------------------------------------

  localparam int          CYCLES = (32 + LANES - 1) / LANES;
  localparam logic [3:0]  IDLE   = 4'd15;

  // Lane i takes pair c * LANES + i in cycle c, antenna-major
  function automatic int first_antenna (input int c);
    return (c * LANES) / 4;
  endfunction

  function automatic int last_antenna (input int c);
    int p;
    p = c * LANES + LANES - 1;
    if (p > 31)
      p = 31;
    return p / 4;
  endfunction

  // ------------------------------------------------------------------
  // Read phase
  // ------------------------------------------------------------------

  // Antenna a of a group lies in macro a mod 3 at row a div 3. Between
  // REs the macros of lane cycles 0 and 1 are read, all at row 0.
  function automatic logic [15:0][2:0] read_table ();
    logic [15:0][2:0]  t;
    t = '0;
    for (int c = 0; c < CYCLES; c++) begin
      t[c][first_antenna(c) % 3] = 1'b1;
      t[c][last_antenna(c) % 3]  = 1'b1;
    end
    t[IDLE] = t[0] | t[1];
    return t;
  endfunction

  function automatic logic [15:0][2:0][1:0] row_table ();
    logic [15:0][2:0][1:0]  t;
    t = '0;
    for (int c = 0; c < CYCLES; c++) begin
      t[c][first_antenna(c) % 3] = 2'(first_antenna(c) / 3);
      t[c][last_antenna(c) % 3]  = 2'(last_antenna(c) / 3);
    end
    return t;
  endfunction

  localparam logic [15:0][2:0]       READ = read_table();
  localparam logic [15:0][2:0][1:0]  ROW  = row_table();

  // Reads run two cycles ahead of the lanes. Between REs the words of
  // lane cycles 0 and 1 of the predicted group are read every cycle, so
  // an RE accepted in any cycle finds them, and the RE goes on with lane
  // cycle 2 in the cycle after acceptance. An RE that needs a re-read
  // reads its lane cycle 0 in that cycle instead.
  logic [3:0]       rd_phase;
  logic [3:0]       rd_next;
  logic [3:0]       rd_phase_q;
  logic             rd_idle_q;
  logic [7:0]       rd_base;
  logic [7:0]       rd_base_q;
  logic [2:0]       rd_en;
  logic [2:0]       rd_en_q;
  logic [2:0][7:0]  rd_addr;
  logic [2:0][7:0]  rd_addr_q;
  logic [2:0][7:0]  start_addr_q;

  assign rd_phase = re_start ? (re_reread ? 4'd0 : 4'd2) : rd_phase_q;
  assign rd_next  = rd_phase != IDLE && rd_phase < 4'(CYCLES - 1) ? rd_phase + 4'd1 : IDLE;
  assign rd_base  = re_start ? (re_reread ? 8'd0 : pred_base) : rd_base_q;

  always_ff @(posedge clk)
    if (rst) begin
      rd_phase_q <= IDLE;
      rd_idle_q  <= 1'b1;
      rd_en_q    <= READ[IDLE];
      rd_base_q  <= 8'd0;
    end else begin
      rd_phase_q <= rd_next;
      rd_idle_q  <= rd_next == IDLE;
      rd_en_q    <= READ[rd_next];
      rd_base_q  <= rd_base;
    end

  // Addresses are prepared a cycle early to keep the macro pins short
  for (genvar m = 0; m < 3; m++) begin : g_addr
    always_ff @(posedge clk) begin
      rd_addr_q[m]    <= rd_base + {6'd0, ROW[rd_next][m]};
      start_addr_q[m] <= pred_base + {6'd0, ROW[2][m]};
    end

    always_comb
      if (re_start)
        rd_addr[m] = re_reread ? 8'd0 : start_addr_q[m];
      else if (rd_idle_q)
        rd_addr[m] = pred_base;
      else
        rd_addr[m] = rd_addr_q[m];
  end

  assign rd_en = re_start ? (re_reread ? READ[0] : READ[2]) : rd_en_q;

  // ------------------------------------------------------------------
  // Macro pins
  // ------------------------------------------------------------------

  // The active bank only reads and the other bank only takes writes
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic  active;

    assign active = bank == 1'(b);

    for (genvar m = 0; m < 3; m++) begin : g_macro
      logic  write;

      assign write          = !active && wr_en && wr_macro == 2'(m);
      assign mem_ce[b][m]   = active ? rd_en[m] : write;
      assign mem_we[b][m]   = write;
      assign mem_addr[b][m] = active ? rd_addr[m] : wr_addr;
    end

    // The bank's clock runs while it is active, for every read ahead of
    // an RE, and in the cycle of a write to it.
    assign mem_clk_en[b] = active || wr_en;

    always_ff @(posedge clk)
      if (!rst)
        assert (!(|mem_ce[b]) || mem_clk_en[b]);
  end

  assign mem_wd = {32'd0, wr_data};

  // ------------------------------------------------------------------
  // Capture
  // ------------------------------------------------------------------

  logic [3:0]         cap_phase_q;
  logic               cap_bank_q;
  logic [3:0]         cap_cycle;
  logic [2:0][127:0]  word;

  always_ff @(posedge clk)
    if (rst)
      cap_phase_q <= IDLE;
    else
      cap_phase_q <= rd_phase;

  always_ff @(posedge clk)
    cap_bank_q <= bank;

  // Both lane cycles 0 and 1 come from the reads between REs
  always_comb
    if (cap_phase_q != IDLE)
      cap_cycle = cap_phase_q;
    else if (re_start && !re_reread)
      cap_cycle = 4'd1;
    else
      cap_cycle = 4'd0;

  assign word = cap_bank_q ? mem_rd[1] : mem_rd[0];

  // Lane i in cycle c takes layer p mod 4 of antenna p div 4, p = c * LANES + i
  function automatic logic [15:0][1:0] macro_table (input int i);
    logic [15:0][1:0]  t;
    t = '0;
    for (int c = 0; c < CYCLES; c++)
      if (c * LANES + i < 32)
        t[c] = 2'(((c * LANES + i) / 4) % 3);
    return t;
  endfunction

  function automatic logic [15:0][1:0] layer_table (input int i);
    logic [15:0][1:0]  t;
    t = '0;
    for (int c = 0; c < CYCLES; c++)
      t[c] = 2'((c * LANES + i) % 4);
    return t;
  endfunction

  // Lane i has no pair in cycle c when c * LANES + i is past the last
  function automatic logic [15:0] used_table (input int i);
    logic [15:0]  t;
    t = '1;
    for (int c = 0; c < CYCLES; c++)
      t[c] = c * LANES + i < 32;
    return t;
  endfunction

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam logic [15:0][1:0]  MACRO = macro_table(i);
    localparam logic [15:0][1:0]  LAYER = layer_table(i);
    localparam logic [15:0]       USED  = used_table(i);

    logic [1:0]    macro;
    logic [127:0]  source;

    assign macro  = MACRO[cap_cycle];
    assign source = macro == 2'd2 ? word[2] : macro == 2'd1 ? word[1] : word[0];

    // A lane without a pair keeps the weight of the cycle before, so that
    // its multiplier does not switch on a product that the lane sum drops.
    if (USED == 16'hffff) begin : g_every_cycle
      always_ff @(posedge clk)
        lane_w[i] <= source[24*LAYER[cap_cycle] +: 24];
    end else begin : g_used_cycles
      logic  clk_w;

      fhtx_clock_gate u_gate_w (
        .clk          (clk),
        .enable       (USED[cap_cycle]),
        .test_enable  (scan_en),
        .gated_clk    (clk_w)
      );

      always_ff @(posedge clk_w)
        lane_w[i] <= source[24*LAYER[cap_cycle] +: 24];
    end
  end

  // ------------------------------------------------------------------
  // Lane sequence
  // ------------------------------------------------------------------

  logic [3:0]  lane_phase;
  logic [3:0]  lane_phase_q;
  logic [1:0]  delayed;

  assign lane_phase = (re_process && !re_reread) || delayed[1] ? 4'd0 : lane_phase_q;

  always_ff @(posedge clk)
    if (rst) begin
      lane_phase_q <= IDLE;
      delayed      <= 2'b00;
    end else begin
      lane_phase_q <= lane_run && lane_phase < 4'(CYCLES - 1) ? lane_phase + 4'd1 : IDLE;
      delayed      <= {delayed[0], re_process && re_reread};
    end

  assign lane_run   = lane_phase != IDLE;
  assign lane_cycle = lane_phase;
  assign lane_last  = lane_phase == 4'(CYCLES - 1);

endmodule
