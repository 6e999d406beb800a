// ------------------------------------------------------------------
// fhtx_output.sv : framer output register and skid buffer
// ------------------------------------------------------------------

module fhtx_output (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          in_valid,
  input  logic [63:0]   in_data,
  input  logic          in_last,
  input  logic          in_sym,
  input  logic          in_slot,
  output logic          sent,

  output logic          fh_valid,
  input  logic          fh_ready,
  output logic [63:0]   fh_data,
  output logic          fh_last,
  output logic          fh_sym,
  output logic          fh_slot
);

  typedef struct packed {
    logic         last;
    logic         sym;
    logic         slot;
    logic [63:0]  data;
  } beat_t;

  beat_t  incoming;
  beat_t  head;
  beat_t  skid_first;
  beat_t  skid_second;
  logic   skid_valid [2];
  logic   pop;

  assign incoming = '{last: in_last, sym: in_sym, slot: in_slot, data: in_data};
  assign pop      = fh_valid && fh_ready;

  // ------------------------------------------------------------------
  // Output register and two skid entries
  // ------------------------------------------------------------------

  // The scaler holds a credit for every beat it has started, so a beat
  // never arrives while all three places are full.
  beat_t  stay       [2];
  logic   stay_valid [3];

  always_comb begin
    if (pop) begin
      stay[0]       = skid_first;
      stay_valid[0] = skid_valid[0];
      stay[1]       = skid_second;
      stay_valid[1] = skid_valid[1];
      stay_valid[2] = 1'b0;
    end else begin
      stay[0]       = head;
      stay_valid[0] = fh_valid;
      stay[1]       = skid_first;
      stay_valid[1] = skid_valid[0];
      stay_valid[2] = skid_valid[1];
    end
  end

  // Each place is clocked only when it may take a new beat. A place that
  // only keeps its own beat needs no edge, and the skid entries sit idle
  // while the framer keeps fh_ready high.
  logic  clk_head;
  logic  clk_skid_first;
  logic  clk_skid_second;

  fhtx_clock_gate u_gate_head (
    .clk          (clk),
    .enable       (rst || skid_valid[0] || in_valid),
    .test_enable  (scan_en),
    .gated_clk    (clk_head)
  );

  fhtx_clock_gate u_gate_skid_first (
    .clk          (clk),
    .enable       (skid_valid[1] || (in_valid && (skid_valid[0] || fh_valid))),
    .test_enable  (scan_en),
    .gated_clk    (clk_skid_first)
  );

  fhtx_clock_gate u_gate_skid_second (
    .clk          (clk),
    .enable       (in_valid && (skid_valid[0] || skid_valid[1])),
    .test_enable  (scan_en),
    .gated_clk    (clk_skid_second)
  );

  always_ff @(posedge clk_head) begin
    if (stay_valid[0])
      head <= stay[0];
    else if (in_valid)
      head <= incoming;
    if (rst) begin
      head.last <= 1'b0;
      head.sym  <= 1'b0;
      head.slot <= 1'b0;
    end
  end

  always_ff @(posedge clk_skid_first)
    if (stay_valid[1])
      skid_first <= stay[1];
    else if (stay_valid[0] && in_valid)
      skid_first <= incoming;

  // The second entry's clock runs only when a beat arrives, which never
  // happens while that entry must keep its own beat, so it has no keep arm.
  always_ff @(posedge clk_skid_second)
    if (stay_valid[1] && in_valid)
      skid_second <= incoming;

  // fh_valid also falls at the first edge that samples the pin's reset low.
  always_ff @(posedge clk)
    if (rst || !rst_n)
      fh_valid <= 1'b0;
    else
      fh_valid <= stay_valid[0] || in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid[0] <= 1'b0;
      skid_valid[1] <= 1'b0;
      sent          <= 1'b0;
    end else begin
      skid_valid[0] <= stay_valid[1] || (stay_valid[0] && in_valid);
      skid_valid[1] <= stay_valid[2] || (stay_valid[1] && in_valid);
      sent          <= pop;
    end
  end

  assign fh_data = head.data;
  assign fh_last = head.last;
  assign fh_sym  = head.sym;
  assign fh_slot = head.slot;

  always_ff @(posedge clk)
    if (!rst)
      assert (!(in_valid && stay_valid[2]));

endmodule
