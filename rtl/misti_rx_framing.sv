// PHY receive input register and flit framing.
// We register the PHY inputs, then count beats from phy_rx_start. A new start while a flit is
// incomplete, or a gap inside a flit, abandons that flit; a valid beat outside a started flit
// is ignored. Beat 7 is kept after the flit ends for the early root bank and the header.
module misti_rx_framing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] phy_rx_data,
  input  logic         phy_rx_valid,
  input  logic         phy_rx_start,
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [2:0]   beat_index,
  output logic [255:0] beat_data,
  output logic         flit_abandon,
  output logic [255:0] beat7_data
);

  logic [255:0] data_q;
  logic         valid_q;
  logic         start_q;
  logic         in_flit_q;
  logic [2:0]   count_q;
  logic [255:0] beat7_q;

  // Input register, a clock gate per 32-bit lane. A lane that is zero and stays zero is not
  // loaded, so the zero beats of null flits leave its clock still.
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic load;

    assign load = phy_rx_valid && (|phy_rx_data[32 * l +: 32] || |data_q[32 * l +: 32]);

    always_ff @(posedge clk) begin
      if (load) data_q[32 * l +: 32] <= phy_rx_data[32 * l +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= phy_rx_valid;
      start_q <= phy_rx_valid & phy_rx_start;
    end
  end

  // beat count
  assign beat_first = valid_q & start_q;
  assign beat_valid = beat_first | (valid_q & in_flit_q);
  assign beat_index = beat_first ? 3'd0 : count_q + 3'd1;
  assign beat_last = beat_valid & (beat_index == 3'd7);
  assign beat_data = data_q;
  assign flit_abandon = in_flit_q & (~valid_q | start_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flit_q <= 1'b0;
      count_q <= 3'd0;
    end else if (valid_q | in_flit_q) begin
      in_flit_q <= beat_valid & ~beat_last;
      count_q <= beat_index;
    end
  end

  // beat 7 hold
  always_ff @(posedge clk) begin
    if (beat_last) beat7_q <= data_q;
  end

  assign beat7_data = beat7_q;

endmodule
