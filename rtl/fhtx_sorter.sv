// ------------------------------------------------------------------
// fhtx_sorter.sv : top-4 insertion sorter of beam powers
// ------------------------------------------------------------------

module fhtx_sorter (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          cand_valid,
  input  logic [2:0]    cand_beam,
  input  logic [35:0]   cand_power,
  input  logic [3:0]    cand_exp,
  input  logic          cand_sym,
  input  logic          cand_slot,

  input  logic          take,
  output logic          list_ready,
  output logic [11:0]   list_beam,
  output logic [15:0]   list_exp,
  output logic          list_sym,
  output logic          list_slot
);

  logic [3:0]   valid;
  logic [35:0]  power [4];
  logic [2:0]   beam  [4];
  logic [3:0]   expo  [4];
  logic         sym;
  logic         slot;
  logic         full;

  // ------------------------------------------------------------------
  // Compare and shift
  // ------------------------------------------------------------------

  // Beam 0 is the first candidate of a PRB, so it sees an empty list.
  logic         first;
  logic         last;
  logic [3:0]   live;
  logic [3:0]   wins;
  logic [3:0]   valid_new;
  logic [35:0]  power_new [4];
  logic [2:0]   beam_new  [4];
  logic [3:0]   expo_new  [4];
  logic [3:0]   moves;
  logic [3:0]   takes;

  assign first = (cand_beam == 3'd0);
  assign last  = cand_valid && cand_beam == 3'd7;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      live[i] = valid[i] && !first;
      wins[i] = !live[i] || cand_power > power[i];
    end

    moves[0] = 1'b0;
    takes[0] = wins[0];
    for (int i = 1; i < 4; i++) begin
      moves[i] = wins[i - 1];
      takes[i] = wins[i] && !wins[i - 1];
    end

    for (int i = 0; i < 4; i++) begin
      valid_new[i] = valid[i];
      power_new[i] = power[i];
      beam_new[i]  = beam[i];
      expo_new[i]  = expo[i];
      if (cand_valid) begin
        valid_new[i] = live[i] || takes[i];
        if (takes[i]) begin
          power_new[i] = cand_power;
          beam_new[i]  = cand_beam;
          expo_new[i]  = cand_exp;
        end
      end
    end

    for (int i = 1; i < 4; i++) begin
      if (cand_valid && moves[i]) begin
        valid_new[i] = live[i - 1];
        power_new[i] = power[i - 1];
        beam_new[i]  = beam[i - 1];
        expo_new[i]  = expo[i - 1];
      end
    end
  end

  // ------------------------------------------------------------------
  // List registers
  // ------------------------------------------------------------------

  logic clk_list;

  fhtx_clock_gate u_gate_list (
    .clk          (clk),
    .enable       (cand_valid),
    .test_enable  (scan_en),
    .gated_clk    (clk_list)
  );

  always_ff @(posedge clk_list) begin
    power <= power_new;
    beam  <= beam_new;
    expo  <= expo_new;
    if (first) begin
      sym  <= cand_sym;
      slot <= cand_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 4'd0;
      full  <= 1'b0;
    end else begin
      valid <= valid_new;
      if (take)
        full <= 1'b0;
      else if (last)
        full <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // List to the scaler
  // ------------------------------------------------------------------

  // The scaler copies the list as it is written, so a list finished in
  // this cycle can be taken at once.
  always_comb begin
    list_ready = full || last;
    list_sym   = sym;
    list_slot  = slot;
    for (int i = 0; i < 4; i++) begin
      list_beam[3*i +: 3] = beam_new[i];
      list_exp[4*i +: 4]  = expo_new[i];
    end
  end

  always_ff @(posedge clk)
    if (!rst)
      assert (!(cand_valid && full));

endmodule
