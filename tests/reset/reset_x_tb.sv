// ------------------------------------------------------------------
// reset_x_tb.sv : reset of fhtx from an all-unknown start
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  // ----------------------------------------------------------------
  // Limits and codes
  // ----------------------------------------------------------------

  localparam real        PERIOD_NS       = 0.904;
  localparam int         STIMULUS_DEPTH  = 40960;
  localparam int         EXPECTED_DEPTH  = 65536;
  localparam int         QUIET_AFTER     = 4;
  localparam int         RISE_LIMIT      = 16;
  localparam int         DRAIN_LIMIT     = 2000;
  localparam int         TAIL_CYCLES     = 100;
  localparam logic [3:0] IN_BEAT         = 4'd0;
  localparam logic [3:0] OUT_BEAT        = 4'd0;
  localparam logic [3:0] NOT_LOADED      = 4'd14;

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
  logic         scan_en  = 1'b0;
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

  // ----------------------------------------------------------------
  // Run options and vectors
  // ----------------------------------------------------------------

  string        label          = "reset";
  string        vectors        = "tests/cases/workload";
  int           reset_cycles   = 2;
  int           prbs           = 4;
  bit           scan_out_free  = 1'b0;

  logic [135:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [71:0]  expected [0:EXPECTED_DEPTH-1];

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  int           passed         = 0;
  int           failed         = 0;
  int           edge_count     = 0;

  bit           start_unknown  = 1'b0;
  string        start_text     = "";
  int           words_known    = 0;
  int           low_checked    = 0;
  string        low_error      = "";
  int           known_checked  = 0;
  string        known_error    = "";
  int           scan_checked   = 0;
  string        scan_error     = "";
  int           rise_edge      = -1;
  int           beats_seen     = 0;
  int           beats_wrong    = 0;
  int           beats_unknown  = 0;
  int           idle_unknown   = 0;
  string        beat_error     = "";

  task automatic item(bit ok, string name, string text);
    if (ok) begin
      $display("PASS %s.%s %s", label, name, text);
      passed++;
    end else begin
      $display("FAIL %s.%s %s", label, name, text);
      failed++;
    end
  endtask

  function automatic string outputs_text();
    return $sformatf("edge %0d: lm_ready %b fh_valid %b fh_last %b fh_sym %b fh_slot %b",
                     edge_count, lm_ready, fh_valid, fh_last, fh_sym, fh_slot);
  endfunction

  // ----------------------------------------------------------------
  // SRAM words
  // ----------------------------------------------------------------

  // A netlist keeps the macros under their RTL paths as escaped names
  function automatic int known_words();
    int known = 0;
    for (int address = 0; address < 256; address++) begin
`ifdef NETLIST
      known += !$isunknown(dut.\u_bank_a.g_macro[0].u_ram .mem[address]);
      known += !$isunknown(dut.\u_bank_a.g_macro[1].u_ram .mem[address]);
      known += !$isunknown(dut.\u_bank_a.g_macro[2].u_ram .mem[address]);
      known += !$isunknown(dut.\u_bank_b.g_macro[0].u_ram .mem[address]);
      known += !$isunknown(dut.\u_bank_b.g_macro[1].u_ram .mem[address]);
      known += !$isunknown(dut.\u_bank_b.g_macro[2].u_ram .mem[address]);
      known += !$isunknown(dut.\u_beam_path.g_grid[0].u_grid.u_ram .mem[address]);
      known += !$isunknown(dut.\u_beam_path.g_grid[1].u_grid.u_ram .mem[address]);
`else
      known += !$isunknown(dut.u_bank_a.g_macro[0].u_ram.mem[address]);
      known += !$isunknown(dut.u_bank_a.g_macro[1].u_ram.mem[address]);
      known += !$isunknown(dut.u_bank_a.g_macro[2].u_ram.mem[address]);
      known += !$isunknown(dut.u_bank_b.g_macro[0].u_ram.mem[address]);
      known += !$isunknown(dut.u_bank_b.g_macro[1].u_ram.mem[address]);
      known += !$isunknown(dut.u_bank_b.g_macro[2].u_ram.mem[address]);
      known += !$isunknown(dut.u_beam_path.g_grid[0].u_grid.u_ram.mem[address]);
      known += !$isunknown(dut.u_beam_path.g_grid[1].u_grid.u_ram.mem[address]);
`endif
    end
    return known;
  endfunction

  // ----------------------------------------------------------------
  // Output checks, at the falling edge after rising edge edge_count
  // ----------------------------------------------------------------

  // lm_ready and fh_valid are low from the first edge that samples rst_n
  // low to four edges after the first that samples it high, and known from
  // then on. fh_last, fh_sym and fh_slot are known from the second edge.
  // fh_data comes from the output register, which reset does not clear, so
  // it is judged only on valid beats.
  task automatic check_outputs();
    logic [66:0] beat;
    logic [71:0] want;

    if (edge_count >= 1 && edge_count <= reset_cycles + QUIET_AFTER) begin
      low_checked++;
      if ((lm_ready !== 1'b0 || fh_valid !== 1'b0) && low_error == "") low_error = outputs_text();
    end

    if (edge_count >= 1) begin
      known_checked++;
      if ($isunknown({lm_ready, fh_valid}) && known_error == "") known_error = outputs_text();
    end

    if (edge_count >= 2) begin
      if ($isunknown({fh_last, fh_sym, fh_slot}) && known_error == "") known_error = outputs_text();
      scan_checked++;
      if (!scan_out_free && scan_out !== 16'h0 && scan_error == "")
        scan_error = $sformatf("edge %0d: scan_out %b", edge_count, scan_out);
    end

    if (rise_edge < 0 && edge_count > reset_cycles && lm_ready === 1'b1) rise_edge = edge_count;

    if (edge_count >= 2 && fh_valid === 1'b0 && $isunknown({fh_last, fh_sym, fh_slot, fh_data})) idle_unknown++;

    if (edge_count >= 2 && fh_valid === 1'b1) begin
      beat = {fh_last, fh_sym, fh_slot, fh_data};
      want = expected[beats_seen];
      if ($isunknown(beat)) begin
        beats_unknown++;
        if (beat_error == "") beat_error = $sformatf("edge %0d: valid beat %0d with unknown bits %h", edge_count, beats_seen, beat);
      end else if (beats_seen >= 16 * prbs || want[71:68] != OUT_BEAT || beat !== want[66:0]) begin
        beats_wrong++;
        if (beat_error == "")
          beat_error = $sformatf("edge %0d: beat %0d is %h, expected %h", edge_count, beats_seen, beat,
                                 (beats_seen < 16 * prbs) ? want[66:0] : 67'bx);
      end
      beats_seen++;
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial forever #(PERIOD_NS / 2) clk = ~clk;

  always @(posedge clk) edge_count++;

  initial begin
    int           event_index;
    int           marks;
    int           drain;
    bit           ready_before;
    logic [135:0] word;

    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("prbs=%d", prbs));
    scan_out_free = $test$plusargs("scan_out_free");

    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = {NOT_LOADED, 132'd0};
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected[i] = {NOT_LOADED, 68'd0};
    $readmemh({vectors, ".in.hex"}, stimulus);
    $readmemh({vectors, ".out.hex"}, expected);

    // beats up to the last RE of the PRBs fed
    marks = 0;
    event_index = 0;
    while (marks < prbs && event_index < STIMULUS_DEPTH && stimulus[event_index][135:132] == IN_BEAT) begin
      marks += stimulus[event_index][128];
      event_index++;
    end
    item(marks == prbs && reset_cycles >= 2 && expected[16 * prbs - 1][71:68] == OUT_BEAT, "vectors",
         $sformatf("%s: %0d events up to the last RE of PRB %0d, %0d expected beats, reset %0d cycles",
                   vectors, event_index, prbs - 1, 16 * prbs, reset_cycles));
    if (failed != 0) begin
      $display("reset check %s: %0d passed, %0d failed", label, passed, failed);
      $error("reset check could not start");
      $finish;
    end

    // all-unknown start, seen at the output flops and in the SRAMs
    #(PERIOD_NS / 4);
    words_known   = known_words();
    start_unknown = $isunknown(lm_ready) && $isunknown(fh_valid) && words_known == 0;
    start_text    = $sformatf("lm_ready %b fh_valid %b and %0d of 2048 SRAM words known before the first edge",
                              lm_ready, fh_valid, words_known);

    // reset, with every input known
    @(negedge clk);
    check_outputs();
    while (edge_count < reset_cycles) begin
      @(negedge clk);
      check_outputs();
    end
    rst_n = 1'b1;

    // traffic from the release on, one beat offered until it is taken
    event_index  = 0;
    marks        = 0;
    ready_before = 1'b0;
    while (marks < prbs && edge_count < reset_cycles + 5000) begin
      word     = stimulus[event_index];
      lm_valid = 1'b1;
      lm_data  = word[127:0];
      lm_cfg   = word[131];
      lm_sym   = word[130];
      lm_slot  = word[129];
      ready_before = lm_ready === 1'b1;
      @(negedge clk);
      check_outputs();
      if (ready_before) begin
        marks += word[128];
        event_index++;
      end
    end
    lm_valid = 1'b0;
    lm_data  = '0;
    lm_cfg   = 1'b0;
    lm_sym   = 1'b0;
    lm_slot  = 1'b0;

    // drain the PRBs fed, then watch for beats that should not come
    drain = 0;
    while (beats_seen < 16 * prbs && drain < DRAIN_LIMIT) begin
      @(negedge clk);
      check_outputs();
      drain++;
    end
    repeat (TAIL_CYCLES) begin
      @(negedge clk);
      check_outputs();
    end

    // ----------------------------------------------------------------
    // Items
    // ----------------------------------------------------------------

    item(start_unknown, "x_start", start_text);
    item(low_error == "" && low_checked == reset_cycles + QUIET_AFTER, "reset_low",
         low_error == "" ? $sformatf("lm_ready and fh_valid low after edges 1 to %0d", reset_cycles + QUIET_AFTER)
                         : $sformatf("not low at %s", low_error));
    item(rise_edge > 0 && rise_edge <= reset_cycles + QUIET_AFTER + RISE_LIMIT, "ready_rise",
         rise_edge > 0 ? $sformatf("lm_ready rose after edge %0d, %0d edges after release", rise_edge, rise_edge - reset_cycles - 1)
                       : "lm_ready never rose after reset");
    item(known_error == "", "control_known",
         known_error == "" ? $sformatf("lm_ready and fh_valid known on %0d edges from edge 1, fh_last, fh_sym and fh_slot from edge 2", known_checked)
                           : $sformatf("unknown at %s", known_error));
    if (scan_out_free) begin
      $display("NOTE %s.scan_out not checked: the chains are stitched, so scan_out shows chain-end flops that reset does not clear",
               label);
    end else begin
      item(scan_error == "", "scan_out_known",
           scan_error == "" ? $sformatf("scan_out low on %0d edges from edge 2", scan_checked)
                            : $sformatf("not low at %s", scan_error));
    end
    item(beats_unknown == 0 && beats_seen > 0, "data_known",
         beats_seen == 0    ? "no valid beat seen"
       : beats_unknown == 0 ? $sformatf("fh_data and flags known on all %0d valid beats, unknown on %0d edges with fh_valid low",
                                        beats_seen, idle_unknown)
                            : $sformatf("%0d valid beats with unknown bits, first %s", beats_unknown, beat_error));
    item(beats_wrong == 0 && beats_unknown == 0 && beats_seen == 16 * prbs, "beats",
         $sformatf("%0d of %0d beats seen, %0d wrong%s%s", beats_seen, 16 * prbs, beats_wrong,
                   beat_error == "" ? "" : ", first ", beat_error));

    $display("reset check %s: %0d passed, %0d failed", label, passed, failed);
    if (failed != 0) $error("reset check failed");
    $finish;
  end

endmodule
