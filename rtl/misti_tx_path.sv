// Transmit path: framing, CRC, RS check bytes and the replay buffer
//
// Fabric beats are registered at the port and pass the payload multiplexer together with replayed
// beats from the buffer. New beats are written to the buffer from the register behind the
// multiplexer and run through the CRC slices, and every payload beat runs through the RS encoder.
// Beat 7 is built two cycles after beat 6 has passed (CRC field, then check bytes), so the payload
// waits in a short delay line to leave back to back with it.
module misti_tx_path
  import misti_tx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tag_clear,

  // PHY transmit
  output logic [255:0] phy_tx_data,
  output logic         phy_tx_valid,
  output logic         phy_tx_start,
  input  logic         phy_tx_ready,

  // fabric transmit
  input  logic [255:0] fab_tx_data,
  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,

  // registers
  input  logic         link_enable,
  input  logic [15:0]  replay_timeout,

  // receive side
  input  logic [7:0]   rx_ack,
  input  logic         rx_request_pending,
  output logic         tx_request_sent,
  input  logic         peer_valid,
  input  logic [1:0]   peer_type,
  input  logic [7:0]   peer_ack,
  input  logic         peer_request,
  input  logic [7:0]   peer_sender_tag,
  input  logic [7:0]   peer_partner_tag,
  output logic [1:0]   link_state,
  output logic         link_restart,
  output logic [7:0]   link_tag,
  output logic [7:0]   partner_tag,
  output logic [6:0]   tx_outstanding,

  // status and events
  output logic         replay_active,
  output logic         event_tx_flit,
  output logic         event_replay,
  output logic         event_timeout,
  output logic         event_link_restart,

  // replay buffer BIST
  input  logic         bist_mode,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic         bist_check,
  input  logic         bist_data,
  input  logic [7:0]   bist_addr,
  output logic [7:0]   bist_fail
);

  localparam logic [63:0] ZERO_PAYLOAD_STATE = crc_zero_payload_state();

  logic [1:0]   link_state_next;
  logic         numbering_drop;
  logic         fabric_capture;
  logic         beat_valid;
  logic         beat_first;
  logic [7:0]   beat_replay;
  logic [3:0]   encoder_valid;
  logic [3:0]   encoder_first;
  logic         crc_beat_valid;
  logic         crc_state_load;
  logic         crc_state_spare;
  logic         header_valid;
  logic         header_payload;
  logic [63:0]  header;
  logic         check_valid;
  logic         output_valid;
  logic         output_first;
  logic         output_last;
  logic         output_payload;
  logic         write_valid;
  logic [2:0]   write_beat;
  logic [5:0]   write_slot;
  logic         read_valid;
  logic [2:0]   read_beat;
  logic [5:0]   read_slot;
  logic [255:0] read_data;

  logic [255:0] fabric_q;
  logic [255:0] payload;
  logic [255:0] beat_q;
  logic [255:0] delay_q [2];
  logic [1:0]   delay_valid_q;
  logic [63:0]  crc_state;
  logic [63:0]  crc_field;
  logic [127:0] check_bytes;
  logic [255:0] output_beat7;
  logic [255:0] phy_data_q;
  logic         phy_valid_q;
  logic         phy_start_q;

  // link state

  misti_link_state u_link_state (
    .clk                (clk),
    .rst_n              (rst_n),
    .tag_clear          (tag_clear),
    .link_enable        (link_enable),
    .peer_valid         (peer_valid),
    .peer_type          (peer_type),
    .peer_sender_tag    (peer_sender_tag),
    .peer_partner_tag   (peer_partner_tag),
    .link_state         (link_state),
    .link_state_next    (link_state_next),
    .numbering_drop     (numbering_drop),
    .link_restart       (link_restart),
    .event_link_restart (event_link_restart),
    .link_tag           (link_tag),
    .partner_tag        (partner_tag)
  );

  // control

  misti_tx_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_state         (link_state),
    .link_state_next    (link_state_next),
    .numbering_drop     (numbering_drop),
    .link_restart       (link_restart),
    .link_tag           (link_tag),
    .partner_tag        (partner_tag),
    .replay_timeout     (replay_timeout),
    .phy_tx_ready       (phy_tx_ready),
    .fab_tx_valid       (fab_tx_valid),
    .fab_tx_ready       (fab_tx_ready),
    .rx_ack             (rx_ack),
    .rx_request_pending (rx_request_pending),
    .tx_request_sent    (tx_request_sent),
    .peer_valid         (peer_valid),
    .peer_type          (peer_type),
    .peer_ack           (peer_ack),
    .peer_request       (peer_request),
    .tx_outstanding     (tx_outstanding),
    .replay_active      (replay_active),
    .event_tx_flit      (event_tx_flit),
    .event_replay       (event_replay),
    .event_timeout      (event_timeout),
    .fabric_capture     (fabric_capture),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_replay        (beat_replay),
    .encoder_valid      (encoder_valid),
    .encoder_first      (encoder_first),
    .crc_beat_valid     (crc_beat_valid),
    .crc_state_load     (crc_state_load),
    .crc_state_spare    (crc_state_spare),
    .header_valid       (header_valid),
    .header_payload     (header_payload),
    .header             (header),
    .check_valid        (check_valid),
    .output_valid       (output_valid),
    .output_first       (output_first),
    .output_last        (output_last),
    .output_payload     (output_payload),
    .write_valid        (write_valid),
    .write_beat         (write_beat),
    .write_slot         (write_slot),
    .read_valid         (read_valid),
    .read_beat          (read_beat),
    .read_slot          (read_slot)
  );

  // fabric input register

  always_ff @(posedge clk) begin
    if (fabric_capture) fabric_q <= fab_tx_data;
  end

  // payload multiplexer and beat register

  for (genvar l = 0; l < 8; l++) begin : g_payload_lane
    assign payload[32 * l +: 32] = beat_replay[l] ? read_data[32 * l +: 32] : fabric_q[32 * l +: 32];
  end

  always_ff @(posedge clk) begin
    if (beat_valid) beat_q <= payload;
  end

  // replay buffer

  misti_replay_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (write_valid),
    .write_beat  (write_beat),
    .write_slot  (write_slot),
    .write_data  (beat_q),
    .write_state (crc_state),
    .read_valid  (read_valid),
    .read_beat   (read_beat),
    .read_slot   (read_slot),
    .read_data   (read_data),
    .bist_mode   (bist_mode),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_check  (bist_check),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail)
  );

  // CRC and check bytes

  misti_tx_crc u_crc (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (crc_beat_valid),
    .beat_first       (beat_first),
    .beat_data        (fabric_q),
    .state_load       (crc_state_load),
    .state_load_value (crc_state_spare ? read_data[63:0] : ZERO_PAYLOAD_STATE),
    .field_valid      (header_valid),
    .header           (header),
    .crc_state        (crc_state),
    .crc_field        (crc_field)
  );

  misti_rs_encoder u_encoder (
    .clk            (clk),
    .beat_valid     (encoder_valid),
    .beat_first     (encoder_first),
    .beat_data      (payload),
    .header_valid   (header_valid),
    .header_payload (header_payload),
    .header         (header),
    .check_valid    (check_valid),
    .crc_field      (crc_field),
    .check_bytes    (check_bytes)
  );

  // payload delay line, two registers behind the beat register

  always_ff @(posedge clk) begin
    if (!rst_n) delay_valid_q <= 2'b00;
    else if (beat_valid || delay_valid_q != 2'b00) delay_valid_q <= {delay_valid_q[0], beat_valid};
  end

  always_ff @(posedge clk) begin
    if (delay_valid_q[0]) delay_q[0] <= beat_q;
    if (delay_valid_q[1]) delay_q[1] <= delay_q[0];
  end

  // PHY output register

  assign output_beat7 = {check_bytes, crc_field, header};

  // A clock gate per 32-bit lane. A lane that is zero and stays zero is not loaded, so the zero
  // beats of null flits leave its clock still. The enable looks at the sources of the lane
  // rather than at the multiplexer behind them, to keep it short.
  for (genvar l = 0; l < 8; l++) begin : g_output_lane
    logic nonzero_next;
    logic load;

    assign nonzero_next = output_last ? |output_beat7[32 * l +: 32]
                                      : output_payload && |delay_q[1][32 * l +: 32];
    assign load = output_valid && (nonzero_next || |phy_data_q[32 * l +: 32]);

    always_ff @(posedge clk) begin
      if (load) begin
        if (output_last) phy_data_q[32 * l +: 32] <= output_beat7[32 * l +: 32];
        else if (output_payload) phy_data_q[32 * l +: 32] <= delay_q[1][32 * l +: 32];
        else phy_data_q[32 * l +: 32] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_valid_q <= 1'b0;
      phy_start_q <= 1'b0;
    end else begin
      phy_valid_q <= output_valid;
      phy_start_q <= output_valid && output_first;
    end
  end

  assign phy_tx_data = phy_data_q;
  assign phy_tx_valid = phy_valid_q;
  assign phy_tx_start = phy_start_q;

endmodule
