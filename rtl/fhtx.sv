// ------------------------------------------------------------------
// fhtx.sv : transmit precoding and beamspace compression engine
// ------------------------------------------------------------------

module fhtx #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          lm_valid,
  output logic          lm_ready,
  input  logic [127:0]  lm_data,
  input  logic          lm_cfg,
  input  logic          lm_sym,
  input  logic          lm_slot,

  output logic          fh_valid,
  input  logic          fh_ready,
  output logic [63:0]   fh_data,
  output logic          fh_last,
  output logic          fh_sym,
  output logic          fh_slot,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  logic  rst_input;
  logic  rst_fetch;
  logic  rst_lanes;
  logic  rst_sum;
  logic  rst_beam;

  fhtx_reset_tree u_reset_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_input  (rst_input),
    .rst_fetch  (rst_fetch),
    .rst_lanes  (rst_lanes),
    .rst_sum    (rst_sum),
    .rst_beam   (rst_beam)
  );

  // ------------------------------------------------------------------
  // Input
  // ------------------------------------------------------------------

  logic [127:0]  in_data;
  logic          re_start;
  logic          re_reread;
  logic          re_process;
  logic          bank;
  logic [7:0]    pred_base;
  logic [5:0]    re_meta;
  logic          wr_en;
  logic [1:0]    wr_macro;
  logic [7:0]    wr_addr;
  logic [95:0]   wr_data;
  logic          list_taken;
  logic          grid_released;

  fhtx_input #(
    .LANES  (LANES)
  ) u_input (
    .clk            (clk),
    .rst            (rst_input),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lm_valid       (lm_valid),
    .lm_ready       (lm_ready),
    .lm_data        (lm_data),
    .lm_cfg         (lm_cfg),
    .lm_sym         (lm_sym),
    .lm_slot        (lm_slot),
    .list_taken     (list_taken),
    .grid_released  (grid_released),
    .in_data        (in_data),
    .re_start       (re_start),
    .re_reread      (re_reread),
    .re_process     (re_process),
    .bank           (bank),
    .pred_base      (pred_base),
    .re_meta        (re_meta),
    .wr_en          (wr_en),
    .wr_macro       (wr_macro),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  // ------------------------------------------------------------------
  // Weight fetch and banks
  // ------------------------------------------------------------------

  logic [1:0]               mem_clk_en;
  logic [1:0][2:0]          mem_ce;
  logic [1:0][2:0]          mem_we;
  logic [1:0][2:0][7:0]     mem_addr;
  logic [127:0]             mem_wd;
  logic [1:0][2:0][127:0]   mem_rd;
  logic [LANES-1:0][23:0]   lane_w;
  logic                     lane_run;
  logic [3:0]               lane_cycle;
  logic                     lane_last;

  fhtx_weight_fetch #(
    .LANES  (LANES)
  ) u_weight_fetch (
    .clk         (clk),
    .rst         (rst_fetch),
    .scan_en     (scan_en),
    .re_start    (re_start),
    .re_reread   (re_reread),
    .re_process  (re_process),
    .bank        (bank),
    .pred_base   (pred_base),
    .wr_en       (wr_en),
    .wr_macro    (wr_macro),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .mem_clk_en  (mem_clk_en),
    .mem_ce      (mem_ce),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_wd      (mem_wd),
    .mem_rd      (mem_rd),
    .lane_w      (lane_w),
    .lane_run    (lane_run),
    .lane_cycle  (lane_cycle),
    .lane_last   (lane_last)
  );

  fhtx_weight_bank u_bank_a (
    .clk      (clk),
    .scan_en  (scan_en),
    .clk_en   (mem_clk_en[0]),
    .ce       (mem_ce[0]),
    .we       (mem_we[0]),
    .addr     (mem_addr[0]),
    .wdata    (mem_wd),
    .rdata    (mem_rd[0])
  );

  fhtx_weight_bank u_bank_b (
    .clk      (clk),
    .scan_en  (scan_en),
    .clk_en   (mem_clk_en[1]),
    .ce       (mem_ce[1]),
    .we       (mem_we[1]),
    .addr     (mem_addr[1]),
    .wdata    (mem_wd),
    .rdata    (mem_rd[1])
  );

  // ------------------------------------------------------------------
  // Lanes and lane sum
  // ------------------------------------------------------------------

  logic                     prod_valid;
  logic [3:0]               prod_cycle;
  logic                     prod_last;
  logic [5:0]               prod_meta;
  logic [LANES-1:0][28:0]   prod_re;
  logic [LANES-1:0][28:0]   prod_im;

  fhtx_lanes #(
    .LANES  (LANES)
  ) u_lanes (
    .clk         (clk),
    .rst         (rst_lanes),
    .scan_en     (scan_en),
    .in_data     (in_data),
    .lane_w      (lane_w),
    .lane_run    (lane_run),
    .lane_cycle  (lane_cycle),
    .lane_last   (lane_last),
    .re_meta     (re_meta),
    .prod_valid  (prod_valid),
    .prod_cycle  (prod_cycle),
    .prod_last   (prod_last),
    .prod_meta   (prod_meta),
    .prod_re     (prod_re),
    .prod_im     (prod_im)
  );

  logic           re_valid;
  logic [3:0]     re_index;
  logic           re_sym;
  logic           re_slot;
  logic [103:0]   re_y_i;
  logic [103:0]   re_y_q;

  fhtx_lane_sum #(
    .LANES  (LANES)
  ) u_lane_sum (
    .clk         (clk),
    .rst         (rst_sum),
    .scan_en     (scan_en),
    .prod_valid  (prod_valid),
    .prod_cycle  (prod_cycle),
    .prod_last   (prod_last),
    .prod_meta   (prod_meta),
    .prod_re     (prod_re),
    .prod_im     (prod_im),
    .re_valid    (re_valid),
    .re_index    (re_index),
    .re_sym      (re_sym),
    .re_slot     (re_slot),
    .re_y_i      (re_y_i),
    .re_y_q      (re_y_q)
  );

  // ------------------------------------------------------------------
  // Beam path
  // ------------------------------------------------------------------

  fhtx_beam_path u_beam_path (
    .clk            (clk),
    .rst            (rst_beam),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .re_valid       (re_valid),
    .re_index       (re_index),
    .re_sym         (re_sym),
    .re_slot        (re_slot),
    .re_y_i         (re_y_i),
    .re_y_q         (re_y_q),
    .list_taken     (list_taken),
    .grid_released  (grid_released),
    .fh_valid       (fh_valid),
    .fh_ready       (fh_ready),
    .fh_data        (fh_data),
    .fh_last        (fh_last),
    .fh_sym         (fh_sym),
    .fh_slot        (fh_slot)
  );

endmodule
