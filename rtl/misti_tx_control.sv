// Transmit control: flit slots, sequence window, acknowledges and replay
//
// A slot is decided on a registered PHY grant at least 8 cycles after the previous one and is a
// replay, an offer to the fabric, a null flit or an init flit. Small sequencers then run the
// slot's stages at fixed offsets from the start cycle D: replay reads from D, the fabric grant in
// D+1, payload beats at the multiplexer from D+2, buffer writes from D+3, the header in D+9 and
// the PHY output beats from D+6 to D+13. Acknowledges, replay requests and the replay timer
// update the window and the replay state.
module misti_tx_control
  import misti_tx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  link_state,
  input  logic [1:0]  link_state_next,
  input  logic        numbering_drop,
  input  logic        link_restart,
  input  logic [7:0]  link_tag,
  input  logic [7:0]  partner_tag,
  input  logic [15:0] replay_timeout,

  input  logic        phy_tx_ready,
  input  logic        fab_tx_valid,
  output logic        fab_tx_ready,

  input  logic [7:0]  rx_ack,
  input  logic        rx_request_pending,
  output logic        tx_request_sent,
  input  logic        peer_valid,
  input  logic [1:0]  peer_type,
  input  logic [7:0]  peer_ack,
  input  logic        peer_request,

  output logic [6:0]  tx_outstanding,
  output logic        replay_active,
  output logic        event_tx_flit,
  output logic        event_replay,
  output logic        event_timeout,

  // datapath
  output logic        fabric_capture,
  output logic        beat_valid,
  output logic        beat_first,
  output logic [7:0]  beat_replay,
  output logic [3:0]  encoder_valid,
  output logic [3:0]  encoder_first,
  output logic        crc_beat_valid,
  output logic        crc_state_load,
  output logic        crc_state_spare,
  output logic        header_valid,
  output logic        header_payload,
  output logic [63:0] header,
  output logic        check_valid,
  output logic        output_valid,
  output logic        output_first,
  output logic        output_last,
  output logic        output_payload,

  // replay buffer
  output logic        write_valid,
  output logic [2:0]  write_beat,
  output logic [5:0]  write_slot,
  output logic        read_valid,
  output logic [2:0]  read_beat,
  output logic [5:0]  read_slot
);

  // sequence window
  logic [7:0]  next_seq_q;
  logic [7:0]  acked_q;
  logic [6:0]  outstanding_q;
  logic        replay_active_q;
  logic [7:0]  replay_seq_q;
  logic [15:0] timer_q;
  logic        event_tx_flit_q;
  logic        event_replay_q;
  logic        event_timeout_q;

  // slot decision
  logic        phy_ready_q;
  logic [3:0]  slot_age_q;
  logic        last_new_q;
  slot_kind_e  kind_d;
  logic        start_d;
  logic        slot_start_q;
  slot_kind_e  slot_kind_q;
  logic [7:0]  slot_seq_q;
  logic        slot_frozen_q;
  logic        replay_cancel;

  // fabric grant
  logic        grant_d;
  logic        fab_tx_ready_q;
  logic        fab_valid_q;
  logic        grant_stage_q;

  // payload stage, beats 0 to 6 and the header in beat slot 7
  logic        stage_active_d;
  logic [2:0]  stage_beat_d;
  slot_kind_e  stage_kind_d;
  logic        stage_active_q;
  logic [2:0]  stage_beat_q;
  slot_kind_e  stage_kind_q;
  logic [7:0]  stage_seq_q;
  logic        stage_frozen_q;
  logic        flit_new;
  logic        flit_replay;
  logic        flit_ordinary;
  logic        flit_first;
  logic        flit_header;

  // payload select and encoder controls, copied per lane and codeword
  logic [7:0]  select_replay_q;
  logic [3:0]  encoder_offer_q;
  logic [3:0]  encoder_replay_q;
  logic [3:0]  encoder_first_q;

  // header and beat 7
  logic [1:0]  header_type;
  logic        header_flag;
  logic [34:0] header_q;
  logic        frozen_waiting;
  logic [23:0] held_q;
  logic [7:0]  header_ack;
  logic [7:0]  header_link_tag;
  logic [7:0]  header_partner_tag;
  logic        header_valid_q;
  logic        header_payload_q;
  logic        check_valid_q;
  logic        request_sent_q;

  // buffer and output sequencers
  logic        write_active_q;
  logic [2:0]  write_beat_q;
  logic [5:0]  write_slot_q;
  logic        read_active_q;
  logic [2:0]  read_beat_q;
  logic [5:0]  read_slot_q;
  logic        output_active_q;
  logic [2:0]  output_beat_q;
  logic        output_payload_q;

  // acknowledge and replay events
  logic        clear_window;
  logic        ack_accept;
  logic        ack_advance;
  logic        request_trigger;
  logic        timer_expire;
  logic        replay_trigger;
  logic [7:0]  ack_distance;
  logic [7:0]  replay_distance;
  logic [7:0]  next_seq_d;
  logic [7:0]  acked_d;
  logic [7:0]  replay_seq_step;
  logic [7:0]  replay_seq_d;
  logic        replay_active_d;

  // PHY grant sample

  always_ff @(posedge clk) begin
    if (!rst_n) phy_ready_q <= 1'b0;
    else phy_ready_q <= phy_tx_ready;
  end

  // slot decision

  always_comb begin
    case (link_state)
      LINK_INIT_REQUEST: kind_d = KIND_INIT_REQUEST;
      LINK_INIT_RESPONSE: kind_d = KIND_INIT_RESPONSE;
      LINK_RUN: begin
        if (replay_active_q && !link_restart) kind_d = KIND_REPLAY;
        else if (outstanding_q != 7'd64) kind_d = KIND_OFFER;
        else kind_d = KIND_NULL;
      end
      default: kind_d = KIND_NULL;
    endcase
  end

  // A replay that would start 9 cycles after a new flit reads beat 0 from bank 0 while the new
  // beat 6 is written there, so it waits one more cycle. The PHY sample of that cycle is left
  // unused, which the grant rule allows.
  assign start_d = link_state != LINK_DOWN
                && link_state_next != LINK_DOWN
                && phy_ready_q
                && slot_age_q >= 4'd7
                && !(kind_d == KIND_REPLAY && last_new_q && slot_age_q == 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_age_q <= 4'd15;
      slot_start_q <= 1'b0;
    end else begin
      if (start_d) slot_age_q <= 4'd0;
      else if (slot_age_q != 4'd15) slot_age_q <= slot_age_q + 4'd1;
      slot_start_q <= start_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_kind_q <= KIND_NULL;
      slot_seq_q <= 8'd0;
    end else if (start_d) begin
      slot_kind_q <= kind_d;
      slot_seq_q <= replay_seq_q;
    end else if (replay_cancel) begin
      slot_kind_q <= KIND_NULL;
    end
  end

  // A replay decided in the cycle in which an acknowledge freed its number is sent as a null
  // flit instead. Its first beat read has already started and is left to finish.
  assign replay_cancel = slot_start_q
                      && slot_kind_q == KIND_REPLAY
                      && slot_seq_q - acked_q >= {1'b0, outstanding_q};

  // Slots decided before a restart or DOWN belong to the old numbering. They get no fabric
  // grant and are sent with the acknowledge and tags held from the cycle of the decision to drop.
  always_ff @(posedge clk) begin
    if (!rst_n) slot_frozen_q <= 1'b0;
    else if (start_d) slot_frozen_q <= numbering_drop;
    else if (numbering_drop) slot_frozen_q <= 1'b1;
  end

  // Fabric grant, withdrawn if a replay became due since the decision. It looks at the next link
  // state so that no grant is seen in the first cycle after leaving RUN.

  assign grant_d = slot_start_q
                && slot_kind_q == KIND_OFFER
                && link_state_next == LINK_RUN
                && !numbering_drop
                && !slot_frozen_q
                && !replay_active_q
                && !replay_trigger;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_tx_ready_q <= 1'b0;
      grant_stage_q <= 1'b0;
      fab_valid_q <= 1'b0;
    end else begin
      fab_tx_ready_q <= grant_d;
      grant_stage_q <= slot_start_q;
      if (fab_tx_ready_q) fab_valid_q <= fab_tx_valid;
    end
  end

  assign fab_tx_ready = fab_tx_ready_q;

  // payload stage

  always_comb begin
    stage_active_d = stage_active_q;
    stage_beat_d = stage_beat_q;
    stage_kind_d = stage_kind_q;
    if (grant_stage_q) begin
      stage_active_d = 1'b1;
      stage_beat_d = 3'd0;
      if (slot_kind_q == KIND_OFFER && !fab_tx_ready_q) stage_kind_d = KIND_NULL;
      else stage_kind_d = slot_kind_q;
    end else if (stage_active_q) begin
      stage_beat_d = stage_beat_q + 3'd1;
      if (stage_beat_q == 3'd7) stage_active_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_active_q <= 1'b0;
      stage_beat_q <= 3'd0;
      stage_kind_q <= KIND_NULL;
      stage_seq_q <= 8'd0;
    end else begin
      stage_active_q <= stage_active_d;
      stage_beat_q <= stage_beat_d;
      stage_kind_q <= stage_kind_d;
      if (grant_stage_q) stage_seq_q <= slot_seq_q;
      else if (flit_new && stage_beat_q == 3'd0) stage_seq_q <= next_seq_q;
    end
  end

  // Datapath copies of the stage decode, one flop per lane or codeword. The keep attribute stops
  // synthesis from merging them back into one.
  for (genvar l = 0; l < 8; l++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) select_replay_q[l] <= 1'b0;
      else select_replay_q[l] <= stage_kind_d == KIND_REPLAY;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_encoder
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        encoder_offer_q[c] <= 1'b0;
        encoder_replay_q[c] <= 1'b0;
        encoder_first_q[c] <= 1'b1;
      end else begin
        encoder_offer_q[c] <= stage_active_d && stage_beat_d != 3'd7 && stage_kind_d == KIND_OFFER;
        encoder_replay_q[c] <= stage_active_d && stage_beat_d != 3'd7 && stage_kind_d == KIND_REPLAY;
        encoder_first_q[c] <= stage_beat_d == 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) stage_frozen_q <= 1'b0;
    else if (grant_stage_q) stage_frozen_q <= slot_frozen_q || numbering_drop;
    else if (stage_active_q && numbering_drop) stage_frozen_q <= 1'b1;
  end

  assign flit_new = stage_active_q && stage_kind_q == KIND_OFFER && fab_valid_q;
  assign flit_replay = stage_active_q && stage_kind_q == KIND_REPLAY;
  assign flit_ordinary = stage_kind_q == KIND_OFFER || stage_kind_q == KIND_NULL || stage_kind_q == KIND_REPLAY;
  assign flit_first = stage_active_q && stage_beat_q == 3'd0;
  assign flit_header = stage_active_q && stage_beat_q == 3'd7;

  assign fabric_capture = fab_tx_ready_q || (flit_new && stage_beat_q <= 3'd5);
  assign beat_valid = (flit_new || flit_replay) && stage_beat_q != 3'd7;
  assign beat_first = stage_beat_q == 3'd0;
  assign beat_replay = select_replay_q;
  assign encoder_valid = encoder_replay_q | (encoder_offer_q & {4{fab_valid_q}});
  assign encoder_first = encoder_first_q;
  assign crc_beat_valid = flit_new && stage_beat_q != 3'd7;
  assign crc_state_load = flit_header && !flit_new;
  assign crc_state_spare = flit_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) last_new_q <= 1'b0;
    else if (flit_first) last_new_q <= flit_new;
  end

  // header, assembled in beat slot 7 with the current acknowledge

  always_comb begin
    if (flit_new || flit_replay) header_type = TYPE_PAYLOAD;
    else if (stage_kind_q == KIND_INIT_REQUEST) header_type = TYPE_INIT_REQUEST;
    else if (stage_kind_q == KIND_INIT_RESPONSE) header_type = TYPE_INIT_RESPONSE;
    else header_type = TYPE_NULL;
  end

  // Held header fields of the old numbering. A second drop while a frozen slot still waits for
  // its header keeps the older values, and the acknowledge reads 0 while the receive side
  // restarts.
  assign frozen_waiting = ((slot_start_q || grant_stage_q) && slot_frozen_q)
                       || (stage_active_q && stage_frozen_q);

  always_ff @(posedge clk) begin
    if (numbering_drop && !frozen_waiting) held_q <= {partner_tag, link_tag, link_restart ? 8'd0 : rx_ack};
  end

  assign header_ack = stage_frozen_q ? held_q[7:0] : rx_ack;
  assign header_link_tag = stage_frozen_q ? held_q[15:8] : link_tag;
  assign header_partner_tag = stage_frozen_q ? held_q[23:16] : partner_tag;
  assign header_flag = flit_ordinary && rx_request_pending && !stage_frozen_q;

  always_ff @(posedge clk) begin
    if (flit_header) begin
      header_q[1:0] <= header_type;
      header_q[2] <= header_flag;
      header_q[10:3] <= (flit_new || flit_replay) ? stage_seq_q : 8'd0;
      header_q[18:11] <= flit_ordinary ? header_ack : 8'd0;
      header_q[26:19] <= header_link_tag;
      header_q[34:27] <= header_partner_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid_q <= 1'b0;
      header_payload_q <= 1'b0;
      check_valid_q <= 1'b0;
      request_sent_q <= 1'b0;
    end else begin
      header_valid_q <= flit_header;
      if (flit_header) header_payload_q <= flit_new || flit_replay;
      check_valid_q <= header_valid_q;
      request_sent_q <= flit_header && header_flag;
    end
  end

  assign header = {24'h0, header_q[34:11], header_q[10:3], 5'h0, header_q[2:0]};
  assign header_valid = header_valid_q;
  assign header_payload = header_payload_q;
  assign check_valid = check_valid_q;
  assign tx_request_sent = request_sent_q;

  // buffer writes of a new flit, beats 0 to 6 and the CRC state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active_q <= 1'b0;
      write_beat_q <= 3'd0;
      write_slot_q <= 6'd0;
    end else if (flit_new && flit_first) begin
      write_active_q <= 1'b1;
      write_beat_q <= 3'd0;
      write_slot_q <= next_seq_q[5:0];
    end else if (write_active_q) begin
      write_beat_q <= write_beat_q + 3'd1;
      if (write_beat_q == 3'd7) write_active_q <= 1'b0;
    end
  end

  assign write_valid = write_active_q;
  assign write_beat = write_beat_q;
  assign write_slot = write_slot_q;

  // buffer reads of a replay, from the decision on

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_beat_q <= 3'd0;
      read_slot_q <= 6'd0;
    end else if (start_d && kind_d == KIND_REPLAY) begin
      read_active_q <= 1'b1;
      read_beat_q <= 3'd0;
      read_slot_q <= replay_seq_q[5:0];
    end else if (replay_cancel) begin
      read_active_q <= 1'b0;
    end else if (read_active_q) begin
      read_beat_q <= read_beat_q + 3'd1;
      if (read_beat_q == 3'd7) read_active_q <= 1'b0;
    end
  end

  assign read_valid = read_active_q;
  assign read_beat = read_beat_q;
  assign read_slot = read_slot_q;

  // PHY output beats, loaded into the output register from D+5 to D+12

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_active_q <= 1'b0;
      output_beat_q <= 3'd0;
      output_payload_q <= 1'b0;
    end else if (stage_active_q && stage_beat_q == 3'd2) begin
      output_active_q <= 1'b1;
      output_beat_q <= 3'd0;
      output_payload_q <= flit_new || flit_replay;
    end else if (output_active_q) begin
      output_beat_q <= output_beat_q + 3'd1;
      if (output_beat_q == 3'd7) output_active_q <= 1'b0;
    end
  end

  assign output_valid = output_active_q;
  assign output_first = output_beat_q == 3'd0;
  assign output_last = output_beat_q == 3'd7;
  assign output_payload = output_payload_q;

  // acknowledges and replay triggers

  assign clear_window = link_restart || link_state == LINK_DOWN;
  assign ack_distance = peer_ack - acked_q;
  assign ack_accept = peer_valid
                   && (peer_type == TYPE_NULL || peer_type == TYPE_PAYLOAD)
                   && (link_state == LINK_RUN || link_state == LINK_INIT_RESPONSE)
                   && ack_distance <= {1'b0, outstanding_q};
  assign ack_advance = ack_accept && ack_distance != 8'd0;
  assign request_trigger = ack_accept && peer_request && peer_ack != next_seq_q;
  assign timer_expire = outstanding_q != 7'd0 && timer_q == 16'd1 && !ack_advance && !request_trigger;
  assign replay_trigger = !clear_window && (request_trigger || timer_expire);

  assign next_seq_d = next_seq_q + {7'd0, flit_new && flit_first};
  assign acked_d = ack_accept ? peer_ack : acked_q;

  // An acknowledge beyond the replay point moves the replay on, so acknowledged flits are not
  // sent again.
  assign replay_seq_step = replay_seq_q + {7'd0, start_d && kind_d == KIND_REPLAY};
  assign replay_distance = replay_seq_step - acked_q;

  always_comb begin
    if (replay_trigger) replay_seq_d = request_trigger ? peer_ack : acked_q;
    else if (ack_accept && ack_distance > replay_distance) replay_seq_d = peer_ack;
    else replay_seq_d = replay_seq_step;
  end

  assign replay_active_d = (replay_trigger || replay_active_q) && replay_seq_d != next_seq_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq_q <= 8'd0;
      acked_q <= 8'd0;
      outstanding_q <= 7'd0;
      replay_active_q <= 1'b0;
      replay_seq_q <= 8'd0;
    end else if (clear_window) begin
      next_seq_q <= 8'd0;
      acked_q <= 8'd0;
      outstanding_q <= 7'd0;
      replay_active_q <= 1'b0;
      replay_seq_q <= 8'd0;
    end else begin
      if (flit_new && flit_first) next_seq_q <= next_seq_d;
      if (ack_accept) acked_q <= acked_d;
      if ((flit_new && flit_first) || ack_accept) outstanding_q <= 7'(next_seq_d - acked_d);
      if (replay_active_q || replay_trigger) begin
        replay_active_q <= replay_active_d;
        replay_seq_q <= replay_seq_d;
      end
    end
  end

  // replay timer, counting down while flits are outstanding

  always_ff @(posedge clk) begin
    if (!rst_n) timer_q <= 16'd0;
    else if (clear_window || replay_trigger || ack_advance) timer_q <= replay_timeout;
    else if (outstanding_q != 7'd0 && timer_q != 16'd0) timer_q <= timer_q - 16'd1;
  end

  // events

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_tx_flit_q <= 1'b0;
      event_replay_q <= 1'b0;
      event_timeout_q <= 1'b0;
    end else begin
      event_tx_flit_q <= flit_new && flit_first;
      event_replay_q <= replay_trigger && request_trigger;
      event_timeout_q <= replay_trigger && !request_trigger;
    end
  end

  assign tx_outstanding = outstanding_q;
  assign replay_active = replay_active_q;
  assign event_tx_flit = event_tx_flit_q;
  assign event_replay = event_replay_q;
  assign event_timeout = event_timeout_q;

endmodule
