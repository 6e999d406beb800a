// ------------------------------------------------------------------
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic         clk      = 1'b0;
  logic         rst_n    = 1'b0;
  logic         lm_valid = 1'b0;
  logic         lm_ready;
  logic [127:0] lm_data  = '0;
  logic         lm_cfg   = 1'b0;
  logic         lm_sym   = 1'b0;
  logic         lm_slot  = 1'b0;
  logic         fh_valid;
  logic         fh_ready = 1'b1;
  logic [63:0]  fh_data;
  logic         fh_last;
  logic         fh_sym;
  logic         fh_slot;
  logic         scan_en  = 1'b1;
  logic [15:0]  scan_in  = '0;
  logic [15:0]  scan_out;

  fhtx dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .lm_valid (lm_valid),
    .lm_ready (lm_ready),
    .lm_data  (lm_data),
    .lm_cfg   (lm_cfg),
    .lm_sym   (lm_sym),
    .lm_slot  (lm_slot),
    .fh_valid (fh_valid),
    .fh_ready (fh_ready),
    .fh_data  (fh_data),
    .fh_last  (fh_last),
    .fh_sym   (fh_sym),
    .fh_slot  (fh_slot),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // chain lengths and flop_qn, the QN of every flop in report order
  `include "scan_chains.svh"

  // ----------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------

  // Each phase shifts twice the longest chain, so every chain shows at
  // least one full chain length of the pattern at its output.
  localparam int SHIFT_CYCLES = 2 * LONGEST + 16;
  localparam int PHASES       = 2;

  logic [SHIFT_CYCLES-1:0] pattern [CHAINS];

  // PRBS-15, one seed for each chain and phase, so a stuck bit, a
  // shifted bit or two crossed chains all give wrong bits
  task automatic make_pattern(int phase);
    logic [14:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 15'h1 + 15'(chain * 1237 + phase * 4099);
      for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = state[14];
        state = {state[13:0], state[14] ^ state[13]};
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  int     out_checked [CHAINS][PHASES];
  int     out_wrong   [CHAINS][PHASES];
  int     flop_wrong  [CHAINS][PHASES];
  string  first_error [CHAINS];
  int     start_known;
  int     captured;

  function automatic void note(int chain, string text);
    if (first_error[chain] == "") first_error[chain] = text;
  endfunction

  // ----------------------------------------------------------------
  // Shift phase
  // ----------------------------------------------------------------

  // Inputs change and outputs are sampled at the falling edge. After
  // rising edge t the last flop of a chain of length L holds bit t-L+1,
  // inverted L times because every flop drives its successor from QN.
  task automatic shift_phase(int phase);
    logic seen;
    logic want;
    int   length;

    make_pattern(phase);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = LENGTH[chain];
        if (cycle >= length - 1) begin
          seen = scan_out[chain];
          want = pattern[chain][cycle - length + 1] ^ length[0];
          out_checked[chain][phase]++;
          if (seen !== want) begin
            out_wrong[chain][phase]++;
            note(chain, $sformatf("phase %0d cycle %0d: scan_out %b, expected %b", phase, cycle, seen, want));
          end
        end
      end
    end

    // flop k of the chain took bit SHIFT_CYCLES-1-k and inverted it k+1 times
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        seen = flop_qn[chain][position];
        want = pattern[chain][SHIFT_CYCLES - 1 - position] ^ ~position[0];
        if (seen !== want) begin
          flop_wrong[chain][phase]++;
          note(chain, $sformatf("phase %0d: flop %0d of the chain holds %b, expected %b", phase, position, seen, want));
        end
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial forever #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    int passed;
    int failed;

    // every flop must start unknown, or the flush proves nothing
    #1;
    start_known = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++)
        if (!$isunknown(flop_qn[chain][position])) start_known++;
    failed = 0;
    passed = 0;
    if (start_known == 0) begin
      $display("PASS x_start every chain flop unknown before the first edge");
      passed++;
    end else begin
      $display("FAIL x_start %0d chain flops known before the first edge", start_known);
      failed++;
    end

    shift_phase(0);

    // One capture edge with scan_en low, then shift again. The capture
    // must change some flops, or scan_en never reached them.
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    captured = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++)
        if (flop_qn[chain][position] !== (pattern[chain][SHIFT_CYCLES - 1 - position] ^ ~position[0])) captured++;
    if (captured > 0) begin
      $display("PASS capture %0d chain flops took functional data in the capture cycle", captured);
      passed++;
    end else begin
      $display("FAIL capture no chain flop changed in the capture cycle");
      failed++;
    end
    shift_phase(1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (out_wrong[chain][0] + out_wrong[chain][1] + flop_wrong[chain][0] + flop_wrong[chain][1] == 0
          && out_checked[chain][0] > 0 && out_checked[chain][1] > 0) begin
        $display("PASS shift_chain_%0d length %0d, %0d and %0d bits out before and after capture, %0d flops in order",
                 chain, LENGTH[chain], out_checked[chain][0], out_checked[chain][1], LENGTH[chain]);
        passed++;
      end else begin
        $display("FAIL shift_chain_%0d length %0d, wrong bits out %0d and %0d, wrong flops %0d and %0d before and after capture, first: %s",
                 chain, LENGTH[chain], out_wrong[chain][0], out_wrong[chain][1],
                 flop_wrong[chain][0], flop_wrong[chain][1], first_error[chain]);
        failed++;
      end
    end

    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan shift failed");
    $finish;
  end

endmodule
