// Syndromes S1 to S4 of the four codewords, eight symbols of each per beat.
// Each accumulator is advanced by Horner's rule, S <- S * alpha^(8j) plus the beat's eight
// symbols weighted by alpha^(j(7-m)). The last beat loads the result register instead, so the
// syndromes hold while the next flit accumulates.
module misti_rx_syndrome
  import misti_gf_pkg::*;
  import misti_rs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic [255:0]          beat_data,
  output logic                  syndrome_valid,
  output logic [3:0][3:0][7:0]  syndrome
);

  logic [3:0][3:0][7:0] accumulator_q;
  logic [3:0][3:0][7:0] accumulator_next;

  // Horner step, byte 4m+c of the beat is symbol 8k+m of codeword c
  for (genvar c = 0; c < 4; c++) begin : g_codeword
    for (genvar j = 1; j <= 4; j++) begin : g_syndrome
      localparam logic [7:0] BEAT_POWER = alpha_power(8 * j);

      logic [8:0][7:0] term;
      logic [7:0]      sum;

      assign term[8] = beat_first ? 8'h00 : gf_mul(accumulator_q[c][j-1], BEAT_POWER);

      for (genvar m = 0; m < 8; m++) begin : g_symbol
        localparam logic [7:0] SYMBOL_POWER = alpha_power(j * (7 - m));

        assign term[m] = gf_mul(beat_data[8 * (4 * m + c) +: 8], SYMBOL_POWER);
      end

      always_comb begin
        sum = 8'h00;
        for (int n = 0; n < 9; n++) sum = sum ^ term[n];
      end

      assign accumulator_next[c][j-1] = sum;
    end
  end

  // Accumulator loads, a clock gate per codeword. The step is linear, so a codeword with zero
  // symbols and a zero accumulator keeps zero and is not loaded.
  for (genvar c = 0; c < 4; c++) begin : g_load
    logic [7:0][7:0] symbols;
    logic            load;

    for (genvar m = 0; m < 8; m++) begin : g_symbol
      assign symbols[m] = beat_data[8 * (4 * m + c) +: 8];
    end

    assign load = beat_valid && !beat_last && (|symbols || |accumulator_q[c]);

    always_ff @(posedge clk) begin
      if (load) accumulator_q[c] <= accumulator_next[c];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) syndrome <= accumulator_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) syndrome_valid <= 1'b0;
    else syndrome_valid <= beat_valid & beat_last;
  end

endmodule
