// Arrival CRC residue of a received flit, in four 64-bit slices and a combine stage.
// Each slice maps its bytes to their share of the beat's CRC step and registers it, and the
// combine stage folds the four shares into the running register. Beat 7 enters whole with its
// check bytes masked, so the CRC field is carried through the register as well: the residue is
// zero exactly when the CRC over bytes 0 to 231 matches the field.
module misti_rx_crc
  import misti_crc_pkg::*;
  import misti_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  output logic         residue_valid,
  output logic [63:0]  residue
);

  localparam logic [63:0][63:0] BEAT_STEP = crc_advance_rows(256);
  localparam logic [63:0] INIT_STEP = crc_advance(CRC_INIT, 256);
  localparam logic [63:0] GOOD_RESIDUE = crc_advance(CRC_XOROUT, 192);

  logic             share_valid_q;
  logic             share_first_q;
  logic             share_last_q;
  logic [3:0][63:0] share_q;
  logic [63:0]      share_sum;
  logic [63:0]      state_next;
  logic [63:0]      state_q;
  logic             residue_valid_q;
  logic [63:0]      residue_q;

  // slice shares, check bytes of beat 7 masked
  for (genvar s = 0; s < 4; s++) begin : g_slice
    localparam logic [63:0][63:0] SLICE_STEP = crc_advance_rows(256 - 64 * s);

    logic [63:0] slice_data;

    if (s < 2) begin : g_message
      assign slice_data = beat_data[64 * s +: 64];
    end else begin : g_check
      assign slice_data = beat_last ? 64'h0 : beat_data[64 * s +: 64];
    end

    // The share is linear in the slice, so a zero slice over a zero share needs no load.
    logic load;

    assign load = beat_valid && (|slice_data || |share_q[s]);

    always_ff @(posedge clk) begin
      if (load) share_q[s] <= crc_multiply(SLICE_STEP, slice_value(slice_data));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_valid_q <= 1'b0;
      share_first_q <= 1'b0;
      share_last_q <= 1'b0;
    end else begin
      share_valid_q <= beat_valid;
      share_first_q <= beat_first;
      share_last_q <= beat_last;
    end
  end

  // combine stage
  assign share_sum = share_q[0] ^ share_q[1] ^ share_q[2] ^ share_q[3];
  assign state_next = (share_first_q ? INIT_STEP : crc_multiply(BEAT_STEP, state_q)) ^ share_sum;

  always_ff @(posedge clk) begin
    if (share_valid_q) state_q <= state_next;
  end

  always_ff @(posedge clk) begin
    if (share_valid_q && share_last_q) residue_q <= state_next ^ GOOD_RESIDUE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) residue_valid_q <= 1'b0;
    else residue_valid_q <= share_valid_q & share_last_q;
  end

  assign residue_valid = residue_valid_q;
  assign residue = residue_q;

endmodule
