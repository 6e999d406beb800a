// ------------------------------------------------------------------
// fhtx_scaler.sv : list copy, grid reads, rounding and packing
// ------------------------------------------------------------------

module fhtx_scaler (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          list_ready,
  input  logic [11:0]   list_beam,
  input  logic [15:0]   list_exp,
  input  logic          list_sym,
  input  logic          list_slot,
  output logic          take,
  output logic          list_taken,

  output logic          rd_en,
  output logic          rd_buffer,
  output logic [7:0]    rd_addr,
  input  logic [31:0]   rd_data0,
  input  logic [31:0]   rd_data1,
  output logic          grid_released,

  input  logic          sent,
  output logic          beat_valid,
  output logic [63:0]   beat_data,
  output logic          beat_last,
  output logic          beat_sym,
  output logic          beat_slot
);

  // rne(v / 2^e) of a grid sample, which fits 9 bits at its exponent
  function automatic logic [8:0] mantissa (input logic [15:0] v, input logic [3:0] e);
    logic [8:0]   t;
    logic         guard;
    logic         sticky;
    if (e == 4'd0)
      return v[8:0];
    t      = 9'($signed(v) >>> e);
    guard  = v[e - 4'd1];
    sticky = |(v & ((16'd1 << (e - 4'd1)) - 16'd1));
    return t + {8'd0, guard && (sticky || t[0])};
  endfunction

  // ------------------------------------------------------------------
  // List copy
  // ------------------------------------------------------------------

  logic         busy;
  logic         clk_copy;
  logic [2:0]   copy_beam [4];
  logic [3:0]   copy_exp  [4];
  logic         copy_sym;
  logic         copy_slot;

  assign take = !busy && list_ready;

  fhtx_clock_gate u_gate_copy (
    .clk          (clk),
    .enable       (take),
    .test_enable  (scan_en),
    .gated_clk    (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    for (int i = 0; i < 4; i++) begin
      copy_beam[i] <= list_beam[3*i +: 3];
      copy_exp[i]  <= list_exp[4*i +: 4];
    end
    copy_sym  <= list_sym;
    copy_slot <= list_slot;
  end

  // ------------------------------------------------------------------
  // Read sequencer
  // ------------------------------------------------------------------

  // A beat starts only with an output credit in hand, so every read
  // that is issued reaches the output without a stall.
  logic [1:0]   rank;
  logic [3:0]   re;
  logic [1:0]   pos;
  logic [1:0]   credits;
  logic         next_buffer;
  logic         issue;
  logic         final_read;

  assign issue      = busy && (pos != 2'd0 || credits != 2'd0);
  assign final_read = rank == 2'd3 && re == 4'd11;
  assign rd_en      = issue;
  assign rd_addr    = {1'b0, re, copy_beam[rank]};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy          <= 1'b0;
      rank          <= 2'd0;
      re            <= 4'd0;
      pos           <= 2'd0;
      credits       <= 2'd3;
      next_buffer   <= 1'b0;
      rd_buffer     <= 1'b0;
      list_taken    <= 1'b0;
      grid_released <= 1'b0;
    end else begin
      if (take) begin
        busy        <= 1'b1;
        rank        <= 2'd0;
        re          <= 4'd0;
        pos         <= 2'd0;
        rd_buffer   <= next_buffer;
        next_buffer <= !next_buffer;
      end
      if (issue) begin
        pos <= (pos == 2'd2) ? 2'd0 : pos + 2'd1;
        re  <= (re == 4'd11) ? 4'd0 : re + 4'd1;
        if (re == 4'd11)
          rank <= rank + 2'd1;
        if (final_read)
          busy <= 1'b0;
      end
      credits       <= credits - 2'(issue && pos == 2'd0) + 2'(sent);
      list_taken    <= take;
      grid_released <= issue && final_read;
    end
  end

  // ------------------------------------------------------------------
  // Read tags
  // ------------------------------------------------------------------

  logic         clk_read;
  logic         r_valid;
  logic         r_buffer;
  logic [1:0]   r_pos;
  logic [3:0]   r_exp;
  logic [6:0]   r_head;
  logic         r_last;
  logic         r_sym;
  logic         r_slot;

  fhtx_clock_gate u_gate_read (
    .clk          (clk),
    .enable       (issue),
    .test_enable  (scan_en),
    .gated_clk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    r_buffer <= rd_buffer;
    r_pos    <= pos;
    r_exp    <= copy_exp[rank];
    r_head   <= (re < 4'd3) ? {copy_beam[rank], copy_exp[rank]} : 7'd0;
    r_last   <= final_read;
    r_sym    <= copy_sym  && rank == 2'd0 && re < 4'd3;
    r_slot   <= copy_slot && rank == 2'd0 && re < 4'd3;
  end

  // ------------------------------------------------------------------
  // Read capture
  // ------------------------------------------------------------------

  // Every read is captured in the cycle after it, because the macro
  // drives X once its chip enable has been low.
  logic         clk_capture;
  logic         c_valid;
  logic [31:0]  c_data;
  logic [1:0]   c_pos;
  logic [3:0]   c_exp;
  logic [6:0]   c_head;
  logic         c_last;
  logic         c_sym;
  logic         c_slot;

  fhtx_clock_gate u_gate_capture (
    .clk          (clk),
    .enable       (r_valid),
    .test_enable  (scan_en),
    .gated_clk    (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    c_data <= r_buffer ? rd_data1 : rd_data0;
    c_pos  <= r_pos;
    c_exp  <= r_exp;
    c_head <= r_head;
    c_last <= r_last;
    c_sym  <= r_sym;
    c_slot <= r_slot;
  end

  // ------------------------------------------------------------------
  // Rounding and packing
  // ------------------------------------------------------------------

  logic [17:0]  sample;
  logic         clk_slot0;
  logic         clk_slot1;
  logic         clk_beat;
  logic [17:0]  slot0;
  logic [17:0]  slot1;

  assign sample = {mantissa(c_data[31:16], c_exp), mantissa(c_data[15:0], c_exp)};

  fhtx_clock_gate u_gate_slot0 (
    .clk          (clk),
    .enable       (c_valid && c_pos == 2'd0),
    .test_enable  (scan_en),
    .gated_clk    (clk_slot0)
  );

  fhtx_clock_gate u_gate_slot1 (
    .clk          (clk),
    .enable       (c_valid && c_pos == 2'd1),
    .test_enable  (scan_en),
    .gated_clk    (clk_slot1)
  );

  fhtx_clock_gate u_gate_beat (
    .clk          (clk),
    .enable       (c_valid && c_pos == 2'd2),
    .test_enable  (scan_en),
    .gated_clk    (clk_beat)
  );

  always_ff @(posedge clk_slot0)
    slot0 <= sample;

  always_ff @(posedge clk_slot1)
    slot1 <= sample;

  always_ff @(posedge clk_beat) begin
    beat_data <= {3'd0, c_head, sample, slot1, slot0};
    beat_last <= c_last;
    beat_sym  <= c_sym;
    beat_slot <= c_slot;
  end

  // ------------------------------------------------------------------
  // Pipeline valids
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid    <= 1'b0;
      c_valid    <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      r_valid    <= issue;
      c_valid    <= r_valid;
      beat_valid <= c_valid && c_pos == 2'd2;
    end
  end

endmodule
