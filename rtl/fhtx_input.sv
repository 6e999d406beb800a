// ------------------------------------------------------------------
// fhtx_input.sv : input register, RE counters, configuration decode
// ------------------------------------------------------------------

module fhtx_input #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          lm_valid,
  output logic          lm_ready,
  input  logic [127:0]  lm_data,
  input  logic          lm_cfg,
  input  logic          lm_sym,
  input  logic          lm_slot,

  input  logic          list_taken,
  input  logic          grid_released,

  output logic [127:0]  in_data,
  output logic          re_start,
  output logic          re_reread,
  output logic          re_process,
  output logic          bank,
  output logic [7:0]    pred_base,
  output logic [5:0]    re_meta,

  output logic          wr_en,
  output logic [1:0]    wr_macro,
  output logic [7:0]    wr_addr,
  output logic [95:0]   wr_data
);

  // ------------------------------------------------------------------
  // Rates
  // ------------------------------------------------------------------

  // An RE follows the previous one after PERIOD cycles, or two more after
  // a re-read. The gap count is loaded in the cycle after acceptance and
  // lm_ready rises one cycle after it runs out, hence the offsets.
  localparam int CYCLES     = (32 + LANES - 1) / LANES;
  localparam int PERIOD     = CYCLES > 8 ? CYCLES : 8;
  localparam int GAP        = PERIOD - 3;
  localparam int GAP_REREAD = PERIOD - 1;

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  logic  accept;
  logic  in_clk;
  logic  in_re;
  logic  in_write;
  logic  in_reread;
  logic  in_sym;
  logic  in_slot;
  logic  pred_zero;

  assign accept = lm_valid && lm_ready;

  fhtx_clock_gate u_in_gate (
    .clk          (clk),
    .enable       (accept),
    .test_enable  (scan_en),
    .gated_clk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= lm_data;
    in_sym  <= lm_sym;
    in_slot <= lm_slot;
  end

  // The beat's kind and the bank flip are decided at the pins, so that the
  // weight reads of the next cycle start from flops.
  always_ff @(posedge clk)
    if (rst) begin
      in_re     <= 1'b0;
      in_write  <= 1'b0;
      in_reread <= 1'b0;
      bank      <= 1'b0;
    end else begin
      in_re     <= accept && !lm_cfg;
      in_write  <= accept && lm_cfg;
      in_reread <= accept && !lm_cfg && (lm_slot || (lm_sym && !pred_zero));
      bank      <= bank ^ (accept && !lm_cfg && lm_slot);
    end

  // ------------------------------------------------------------------
  // RE position
  // ------------------------------------------------------------------

  logic        sym;
  logic [3:0]  next_re;
  logic [1:0]  next_prb;
  logic [7:0]  next_base;
  logic        next_beyond;
  logic        slot_symbol;
  logic [3:0]  cur_re;
  logic [1:0]  cur_prb;
  logic [7:0]  cur_base;
  logic        cur_beyond;
  logic        cur_slot_symbol;
  logic        end_prb;
  logic        end_group;
  logic        end_carrier;

  assign sym = in_sym || in_slot;

  assign cur_re          = sym ? 4'd0 : next_re;
  assign cur_prb         = sym ? 2'd0 : next_prb;
  assign cur_base        = sym ? 8'd0 : next_base;
  assign cur_beyond      = sym ? 1'b0 : next_beyond;
  assign cur_slot_symbol = sym ? in_slot : slot_symbol;

  // PRB 272 is PRB 0 of group 68
  assign end_prb     = cur_re == 4'd11;
  assign end_group   = end_prb && cur_prb == 2'd3;
  assign end_carrier = end_prb && cur_prb == 2'd0 && cur_base == 8'd204;

  always_ff @(posedge clk)
    if (rst) begin
      next_re     <= 4'd0;
      next_prb    <= 2'd0;
      next_base   <= 8'd0;
      next_beyond <= 1'b0;
      slot_symbol <= 1'b0;
    end else if (in_re) begin
      next_re     <= end_prb ? 4'd0 : cur_re + 4'd1;
      next_prb    <= end_prb ? cur_prb + 2'd1 : cur_prb;
      next_base   <= end_group ? cur_base + 8'd3 : cur_base;
      next_beyond <= cur_beyond || end_carrier;
      slot_symbol <= cur_slot_symbol;
    end

  // A symbol start is predicted for an RE past the carrier
  assign pred_base = next_beyond ? 8'd0 : next_base;
  assign pred_zero = next_beyond || next_base == 8'd0;

  // slot flag, symbol flag and index of the RE
  always_ff @(posedge clk)
    if (in_re)
      re_meta <= {cur_slot_symbol && cur_prb == 2'd0 && cur_base == 8'd0,
                  cur_prb == 2'd0 && cur_base == 8'd0,
                  cur_re};

  // ------------------------------------------------------------------
  // Slots and banks
  // ------------------------------------------------------------------

  logic [1:0]  slots_seen;

  always_ff @(posedge clk)
    if (rst)
      slots_seen <= 2'd0;
    else if (in_re && in_slot)
      slots_seen <= slots_seen == 2'd2 ? 2'd2 : slots_seen + 2'd1;

  // REs up to the second slot start after reset are dropped
  assign re_start   = in_re;
  assign re_reread  = in_reread;
  assign re_process = in_re && !cur_beyond
                      && (slots_seen == 2'd2 || (slots_seen == 2'd1 && in_slot));

  // ------------------------------------------------------------------
  // Configuration decode
  // ------------------------------------------------------------------

  logic [6:0]  cfg_group;
  logic [2:0]  cfg_antenna;
  logic [1:0]  cfg_row;

  assign cfg_group   = in_data[105:99];
  assign cfg_antenna = in_data[98:96];

  // antenna a mod 3 and a div 3
  always_comb
    case (cfg_antenna)
      3'd0, 3'd3, 3'd6 : wr_macro = 2'd0;
      3'd1, 3'd4, 3'd7 : wr_macro = 2'd1;
      default          : wr_macro = 2'd2;
    endcase

  assign cfg_row = cfg_antenna >= 3'd6 ? 2'd2 : cfg_antenna >= 3'd3 ? 2'd1 : 2'd0;

  // Groups 69 to 127 write nothing. A beat taken at the first reset edge
  // still loads in_write, so the write waits for the unit to leave reset.
  assign wr_en   = in_write && !rst && cfg_group < 7'd69;
  assign wr_addr = {cfg_group, 1'b0} + {1'b0, cfg_group} + {6'd0, cfg_row};
  assign wr_data = in_data[95:0];

  // ------------------------------------------------------------------
  // Interlocks
  // ------------------------------------------------------------------

  logic        complete;
  logic [1:0]  grids_held;
  logic        list_pending;

  assign complete = re_process && end_prb;

  always_ff @(posedge clk)
    if (rst) begin
      grids_held   <= 2'd0;
      list_pending <= 1'b0;
    end else begin
      if (complete && !grid_released)
        grids_held <= grids_held + 2'd1;
      else if (!complete && grid_released && grids_held != 2'd0)
        grids_held <= grids_held - 2'd1;

      if (complete)
        list_pending <= 1'b1;
      else if (list_taken)
        list_pending <= 1'b0;
    end

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------

  logic [3:0]  gap;
  logic [2:0]  startup;
  logic        can_rise;

  always_ff @(posedge clk)
    if (rst)
      gap <= 4'd0;
    else if (in_re)
      gap <= re_reread ? 4'(GAP_REREAD) : 4'(GAP);
    else if (gap != 4'd0)
      gap <= gap - 4'd1;

  always_ff @(posedge clk)
    if (rst)
      startup <= 3'd0;
    else if (startup != 3'd4)
      startup <= startup + 3'd1;

  assign can_rise = !in_re && gap == 4'd0 && startup == 3'd4 && grids_held != 2'd2
                    && !(list_pending && next_re == 4'd11 && !next_beyond);

  // Only an RE drops lm_ready, because a configuration beat leaves the lanes free.
  // The pin's reset clears it at the first edge that samples rst_n low, a
  // cycle before the registered reset, so no beat is taken while the input
  // is in reset.
  always_ff @(posedge clk)
    if (rst || !rst_n)
      lm_ready <= 1'b0;
    else if (lm_ready)
      lm_ready <= !lm_valid || lm_cfg;
    else
      lm_ready <= can_rise;

endmodule
