// ------------------------------------------------------------------
// fhtx_beam_path.sv : beam transform, selection and framer output
// ------------------------------------------------------------------

module fhtx_beam_path (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          re_valid,
  input  logic [3:0]    re_index,
  input  logic          re_sym,
  input  logic          re_slot,
  input  logic [103:0]  re_y_i,
  input  logic [103:0]  re_y_q,

  output logic          list_taken,
  output logic          grid_released,

  output logic          fh_valid,
  input  logic          fh_ready,
  output logic [63:0]   fh_data,
  output logic          fh_last,
  output logic          fh_sym,
  output logic          fh_slot
);

  // ------------------------------------------------------------------
  // Beam transform and serializer
  // ------------------------------------------------------------------

  logic          dft_valid;
  logic [3:0]    dft_index;
  logic          dft_sym;
  logic          dft_slot;
  logic [127:0]  dft_b_i;
  logic [127:0]  dft_b_q;

  fhtx_dft u_dft (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (re_valid),
    .in_index   (re_index),
    .in_sym     (re_sym),
    .in_slot    (re_slot),
    .in_y_i     (re_y_i),
    .in_y_q     (re_y_q),
    .out_valid  (dft_valid),
    .out_index  (dft_index),
    .out_sym    (dft_sym),
    .out_slot   (dft_slot),
    .out_b_i    (dft_b_i),
    .out_b_q    (dft_b_q)
  );

  logic          ser_valid;
  logic [2:0]    ser_beam;
  logic [3:0]    ser_index;
  logic          ser_sym;
  logic          ser_slot;
  logic [15:0]   ser_b_i;
  logic [15:0]   ser_b_q;
  logic          ser_buffer;

  fhtx_serializer u_serializer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (dft_valid),
    .in_index    (dft_index),
    .in_sym      (dft_sym),
    .in_slot     (dft_slot),
    .in_b_i      (dft_b_i),
    .in_b_q      (dft_b_q),
    .out_valid   (ser_valid),
    .out_beam    (ser_beam),
    .out_index   (ser_index),
    .out_sym     (ser_sym),
    .out_slot    (ser_slot),
    .out_b_i     (ser_b_i),
    .out_b_q     (ser_b_q),
    .out_buffer  (ser_buffer)
  );

  // ------------------------------------------------------------------
  // Statistics and sorter
  // ------------------------------------------------------------------

  logic          cand_valid;
  logic [2:0]    cand_beam;
  logic [35:0]   cand_power;
  logic [3:0]    cand_exp;
  logic          cand_sym;
  logic          cand_slot;

  fhtx_stats u_stats (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (ser_valid),
    .in_beam     (ser_beam),
    .in_index    (ser_index),
    .in_sym      (ser_sym),
    .in_slot     (ser_slot),
    .in_b_i      (ser_b_i),
    .in_b_q      (ser_b_q),
    .cand_valid  (cand_valid),
    .cand_beam   (cand_beam),
    .cand_power  (cand_power),
    .cand_exp    (cand_exp),
    .cand_sym    (cand_sym),
    .cand_slot   (cand_slot)
  );

  logic          take;
  logic          list_ready;
  logic [11:0]   list_beam;
  logic [15:0]   list_exp;
  logic          list_sym;
  logic          list_slot;

  fhtx_sorter u_sorter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cand_valid  (cand_valid),
    .cand_beam   (cand_beam),
    .cand_power  (cand_power),
    .cand_exp    (cand_exp),
    .cand_sym    (cand_sym),
    .cand_slot   (cand_slot),
    .take        (take),
    .list_ready  (list_ready),
    .list_beam   (list_beam),
    .list_exp    (list_exp),
    .list_sym    (list_sym),
    .list_slot   (list_slot)
  );

  // ------------------------------------------------------------------
  // Scaler and output
  // ------------------------------------------------------------------

  logic          rd_en;
  logic          rd_buffer;
  logic [7:0]    rd_addr;
  logic [31:0]   rd_data [2];
  logic          sent;
  logic          beat_valid;
  logic [63:0]   beat_data;
  logic          beat_last;
  logic          beat_sym;
  logic          beat_slot;

  fhtx_scaler u_scaler (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .list_ready     (list_ready),
    .list_beam      (list_beam),
    .list_exp       (list_exp),
    .list_sym       (list_sym),
    .list_slot      (list_slot),
    .take           (take),
    .list_taken     (list_taken),
    .rd_en          (rd_en),
    .rd_buffer      (rd_buffer),
    .rd_addr        (rd_addr),
    .rd_data0       (rd_data[0]),
    .rd_data1       (rd_data[1]),
    .grid_released  (grid_released),
    .sent           (sent),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_sym       (beat_sym),
    .beat_slot      (beat_slot)
  );

  fhtx_output u_output (
    .clk       (clk),
    .rst       (rst),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_data   (beat_data),
    .in_last   (beat_last),
    .in_sym    (beat_sym),
    .in_slot   (beat_slot),
    .sent      (sent),
    .fh_valid  (fh_valid),
    .fh_ready  (fh_ready),
    .fh_data   (fh_data),
    .fh_last   (fh_last),
    .fh_sym    (fh_sym),
    .fh_slot   (fh_slot)
  );

  // ------------------------------------------------------------------
  // Beam grid
  // ------------------------------------------------------------------

  // The serializer writes one buffer while the scaler reads the other.
  for (genvar m = 0; m < 2; m++) begin : g_grid
    logic  write;
    logic  read;

    assign write = ser_valid && ser_buffer == 1'(m);
    assign read  = rd_en && rd_buffer == 1'(m);

    fhtx_grid_ram u_grid (
      .clk      (clk),
      .scan_en  (scan_en),
      .ce       (write || read),
      .we       (write),
      .addr     (write ? {1'b0, ser_index, ser_beam} : rd_addr),
      .wdata    ({ser_b_q, ser_b_i}),
      .rdata    (rd_data[m])
    );

    always_ff @(posedge clk)
      if (!rst)
        assert (!(write && read));
  end

endmodule
