// Four systematic RS(64,60) encoders, eight symbols of each codeword a cycle
//
// Byte b of a beat is a symbol of codeword b mod 4, so every beat gives each encoder eight
// symbols. Beat 7 is finished in two stages behind the payload: the header symbols (56, 57) are
// folded into the remainder in the first, the CRC field symbols (58, 59) in the second, which
// gives the check bytes. The next flit's beats can enter while those two stages run.
module misti_rs_encoder
  import misti_tx_pkg::*;
(
  input  logic         clk,

  input  logic [3:0]   beat_valid,
  input  logic [3:0]   beat_first,
  input  logic [255:0] beat_data,

  // beat 7, first stage
  input  logic         header_valid,
  input  logic         header_payload,
  input  logic [63:0]  header,

  // beat 7, second stage
  input  logic         check_valid,
  input  logic [63:0]  crc_field,

  output logic [127:0] check_bytes
);

  localparam logic [32*96-1:0] BEAT_ROWS = rs_rows(8, 0);
  localparam logic [32*96-1:0] HEADER_ROWS = rs_rows(2, 2);
  localparam logic [32*96-1:0] FIELD_ROWS = rs_rows(2, 0);

  logic [3:0][63:0] beat_symbols;
  logic [3:0][31:0] symbol_share;
  logic [3:0][31:0] remainder_share;
  logic [3:0][31:0] remainder_next;
  logic [3:0][31:0] remainder_q;
  logic [3:0][15:0] header_symbols;
  logic [3:0][31:0] header_remainder;
  logic [3:0][31:0] partial_q;
  logic [3:0][15:0] field_symbols;
  logic [3:0][31:0] final_remainder;
  logic [127:0]     check_value;
  logic [127:0]     check_q;

  // regroup bytes by codeword
  for (genvar c = 0; c < 4; c++) begin : g_codeword
    for (genvar s = 0; s < 8; s++) begin : g_symbol
      assign beat_symbols[c][8*s +: 8] = beat_data[8*(4*s+c) +: 8];
    end
    assign header_symbols[c] = {header[8*(c+4) +: 8], header[8*c +: 8]};
    assign field_symbols[c] = {crc_field[8*(c+4) +: 8], crc_field[8*c +: 8]};
  end

  // Payload beats. Beat 0 drops the old remainder at the last XOR, so that the fanout of
  // beat_first runs in parallel with the trees. Each codeword has its own copy of the valid and
  // first-beat controls, to keep their fanout small.
  for (genvar c = 0; c < 4; c++) begin : g_beat
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign symbol_share[c][i] = ^(beat_symbols[c] & BEAT_ROWS[96*i + 32 +: 64]);
      assign remainder_share[c][i] = ^(remainder_q[c] & BEAT_ROWS[96*i +: 32]);
      assign remainder_next[c][i] = symbol_share[c][i] ^ (remainder_share[c][i] & !beat_first[c]);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_remainder
    always_ff @(posedge clk) begin
      if (beat_valid[c]) remainder_q[c] <= remainder_next[c];
    end
  end

  // header symbols, with the CRC symbols still to come
  for (genvar c = 0; c < 4; c++) begin : g_header
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign header_remainder[c][i] = ^({header_symbols[c], (header_payload ? remainder_q[c] : 32'h0)} & HEADER_ROWS[96*i +: 48]);
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) partial_q <= header_remainder;
  end

  // CRC field symbols, then check symbol 60+k of codeword c to byte 4k+c
  for (genvar c = 0; c < 4; c++) begin : g_field
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign final_remainder[c][i] = partial_q[c][i] ^ ^(field_symbols[c] & FIELD_ROWS[96*i + 32 +: 16]);
    end
    for (genvar k = 0; k < 4; k++) begin : g_check
      assign check_value[8*(4*k+c) +: 8] = final_remainder[c][8*(3-k) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) check_q <= check_value;
  end

  assign check_bytes = check_q;

endmodule
