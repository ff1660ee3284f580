// Top-level testbench of misti_fec against a behavioural partner port
//
// Runs (+test=NAME) and the findings they cover:
//   workload      full load, FIGURE rx_latency_cycles and flit_cycles (R1, R2)
//   idle          null flits both ways on a clean channel
//   partial       one payload flit in four on a clean channel
//   errors        phy_rx framing rules, beyond-correction codewords, miscorrection, CRC-only damage, lost and cut flits
//   rollback      bad flit followed by good ones (R1, R2), root-count-only error then a clean flit (second review 2)
//   replay        lost and damaged acknowledges, requests, duplicates, both replay timers (R4),
//                 replay right after a new flit (P1), carried-over request (P2), late acknowledge (M1),
//                 acknowledges that pass a running replay
//   backpressure  fab_rx_ready stalls and a draining burst (R3), long stall with drops (R5),
//                 old acknowledge queued across sequence wrap (second review 1),
//                 phy_tx_ready pauses and the PHY grant (second review 5)
//   link_reset    link reset alone in mid-traffic, APB during and right after it (R6),
//                 init exchange from both ends (second review 3), fab_rx_start framing (second review 4),
//                 reset inside a waiting access, counters cleared by the reset,
//                 short resets inside an access with the APB clock at 20 MHz
//   apb_reset     APB reset alone in mid-traffic, access right after it
//   bist          pass, refused start, BIST then traffic, macro faults, replayed beat fault (R7)
//   registers     reset values, access rules, counters
//   protocol      link tags: new partner tag in RUN (M5), stale init response (M2), stale payload (M3)
`timescale 1ns / 1ps

module misti_fec_tb;

  import misti_tb_code_pkg::*;
  import misti_tb_env_pkg::*;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] REPLAY_TIMEOUT = 12'h008;
  localparam logic [11:0] LINK_STATUS = 12'h00c;
  localparam logic [11:0] BIST_CTRL = 12'h010;
  localparam logic [11:0] BIST_STATUS = 12'h014;
  localparam logic [11:0] CNT_TX_FLITS = 12'h020;
  localparam logic [11:0] CNT_RX_FLITS = 12'h024;
  localparam logic [11:0] CNT_CORRECTED = 12'h028;
  localparam logic [11:0] CNT_UNCORRECTABLE = 12'h02c;
  localparam logic [11:0] CNT_CRC_FAIL = 12'h030;
  localparam logic [11:0] CNT_REPLAYS = 12'h034;
  localparam logic [11:0] CNT_TIMEOUTS = 12'h038;
  localparam logic [11:0] CNT_DROPPED = 12'h03c;
  localparam logic [11:0] CNT_LINK_RESTARTS = 12'h040;
  localparam logic [11:0] CNT_DUPLICATES = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h4d46_0100;
  localparam int STATE_DOWN = 0;
  localparam int STATE_INIT_REQ = 1;
  localparam int STATE_INIT_RESP = 2;
  localparam int STATE_RUN = 3;
  localparam real WATCHDOG_NS = 150000.0;

  // Clocks and resets
  real link_period = 1.0;
  logic link_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic link_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) link_period = value;
  end

  // The APB clock is slowed in one part of the link reset run
  real apb_half = 5.0;

  always #(link_period / 2.0) link_clk = ~link_clk;
  always #(apb_half) apb_clk = ~apb_clk;

  always @(posedge link_clk) cycle <= cycle + 1;

  // Port signals
  logic [255:0] phy_tx_data;
  logic phy_tx_valid;
  logic phy_tx_start;
  logic phy_tx_ready;
  logic [255:0] phy_rx_data;
  logic phy_rx_valid;
  logic phy_rx_start;
  logic [255:0] fab_tx_data;
  logic fab_tx_valid;
  logic fab_tx_ready;
  logic [255:0] fab_rx_data;
  logic fab_rx_valid;
  logic fab_rx_start;
  logic fab_rx_last;
  logic fab_rx_bad;
  logic fab_rx_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [8:0] scan_out;
  logic partner_grant;

  misti_fec dut (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .phy_tx_data(phy_tx_data),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_start(phy_tx_start),
    .phy_tx_ready(phy_tx_ready),
    .phy_rx_data(phy_rx_data),
    .phy_rx_valid(phy_rx_valid),
    .phy_rx_start(phy_rx_start),
    .fab_tx_data(fab_tx_data),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_ready(fab_tx_ready),
    .fab_rx_data(fab_rx_data),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_start(fab_rx_start),
    .fab_rx_last(fab_rx_last),
    .fab_rx_bad(fab_rx_bad),
    .fab_rx_ready(fab_rx_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // The partner has no ready on the port's receive side
  assign partner_grant = 1'b1;

  misti_tb_partner #(.DIRECTION(TO_FABRIC)) partner (
    .clk(link_clk),
    .tx_data(phy_rx_data),
    .tx_valid(phy_rx_valid),
    .tx_start(phy_rx_start),
    .tx_ready(partner_grant),
    .rx_data(phy_tx_data),
    .rx_valid(phy_tx_valid),
    .rx_start(phy_tx_start),
    .rx_ready(phy_tx_ready)
  );

  misti_tb_fabric_source source (
    .clk(link_clk),
    .data(fab_tx_data),
    .valid(fab_tx_valid),
    .ready(fab_tx_ready)
  );

  misti_tb_fabric_sink sink (
    .clk(link_clk),
    .data(fab_rx_data),
    .valid(fab_rx_valid),
    .start(fab_rx_start),
    .last(fab_rx_last),
    .bad(fab_rx_bad),
    .ready(fab_rx_ready)
  );

  misti_tb_apb_master apb (
    .clk(apb_clk),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  misti_tb_port_checks checks (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_start(phy_tx_start),
    .phy_tx_ready(phy_tx_ready),
    .fab_tx_ready(fab_tx_ready),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_start(fab_rx_start),
    .fab_rx_last(fab_rx_last),
    .fab_rx_bad(fab_rx_bad),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Vectors from the reference model
  logic [255:0] vector_beats [96];
  logic [15:0] pattern_words [24 * 16];

  task automatic check_vectors();
    flit_t flit;
    flit_t damaged;
    logic [7:0] text [];
    int pattern;
    int entries;

    text = new[9];
    foreach (text[i]) text[i] = 8'h31 + 8'(i);
    if (byte_crc(text, 9) != 64'h62ec_59e3_f1a4_f00a) fail("CRC-64 check value of \"123456789\" is wrong");

    $readmemh("tests/cases/flits.hex", vector_beats);
    $readmemh("tests/cases/error_patterns.hex", pattern_words);
    for (int f = 0; f < 12; f++) begin
      for (int k = 0; k < 8; k++) flit[256*k +: 256] = vector_beats[8*f + k];
      if (encode(flit[1791:0], flit[1855:1792]) != flit) fail($sformatf("encoding of vector flit %0d differs from the model", f));
      if (!rs_clean(flit) || !crc_clean(flit)) fail($sformatf("vector flit %0d fails its own checks", f));
      for (int c = 0; c < 4; c++) if (syndromes(flit, c) != 0) fail($sformatf("syndromes of vector flit %0d are not zero", f));
    end

    for (int k = 0; k < 8; k++) flit[256*k +: 256] = vector_beats[8*4 + k];
    for (pattern = 0; pattern < 24; pattern++) begin
      damaged = flit;
      entries = int'(pattern_words[16*pattern][7:0]);
      if (entries == 0) fail($sformatf("error pattern %0d is empty", pattern));
      for (int i = 1; i <= entries; i++) damaged[8*pattern_words[16*pattern + i][15:8] +: 8] ^= pattern_words[16*pattern + i][7:0];
      if (rs_clean(damaged)) fail($sformatf("error pattern %0d leaves a codeword", pattern));
      if (pattern_words[16*pattern][15:8] == 8'd2 && (!crc_clean(damaged) || damaged[1919:0] != flit[1919:0])) begin
        fail($sformatf("root-count pattern %0d touches the CRC-covered bytes", pattern));
      end
      for (int j = 0; j < 16; j++) begin
        partner.send_channel.patterns[pattern][j] = pattern_words[16*pattern + j];
        partner.receive_channel.patterns[pattern][j] = pattern_words[16*pattern + j];
      end
    end
  endtask

  // Helpers
  task automatic link_cycles(int count);
    repeat (count) @(negedge link_clk);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    apb.read_ok(address, value);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb.read_ok(address, value);
    if ((value & mask) != expected) fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, address, value & mask, expected));
  endtask

  task automatic wait_run(input int limit, input string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      apb.read_ok(LINK_STATUS, status);
      if (status[1:0] == STATE_RUN && int'(partner.state) == 3) break;
      link_cycles(20);
      waited += 20;
      if (waited > limit) begin
        fail($sformatf("%s: link not in RUN after %0d cycles (state %0d, partner %s)", what, limit, status[1:0], partner.state.name()));
        break;
      end
    end
  endtask

  // Link-side registers answer with apb_pslverr until the APB side has seen the link reset end
  task automatic wait_link_registers(input string what);
    logic [31:0] value;
    bit error;
    int tries;
    tries = 0;
    do begin
      apb.read(CTRL, value, error);
      tries++;
    end while (error && tries < 40);
    if (error) fail($sformatf("%s: link-side registers still give apb_pslverr", what));
    else note($sformatf("%s: link-side registers answer after %0d reads", what, tries));
  endtask

  task automatic bring_up();
    partner.enable = 1'b1;
    apb.write_ok(CTRL, 32'h1);
    wait_run(3000, "bring-up");
  endtask

  task automatic traffic(input int fabric_every, input int partner_every);
    source.budget = -1;
    source.offer_every = fabric_every;
    partner.payload_every = partner_every;
  endtask

  // Stop both sources and wait until every flit sent has been delivered
  task automatic drain(input int limit);
    int waited;
    traffic(0, 0);
    waited = 0;
    while ((next_id[TO_PARTNER] != generated[TO_PARTNER] || next_id[TO_FABRIC] != generated[TO_FABRIC]) && waited < limit) begin
      link_cycles(50);
      waited += 50;
    end
    if (next_id[TO_PARTNER] != generated[TO_PARTNER]) begin
      fail($sformatf("partner got %0d of %0d flits from the fabric", next_id[TO_PARTNER], generated[TO_PARTNER]));
    end
    if (next_id[TO_FABRIC] != generated[TO_FABRIC]) begin
      fail($sformatf("fabric got %0d of %0d flits from the partner", next_id[TO_FABRIC], generated[TO_FABRIC]));
    end
    link_cycles(100);
  endtask

  // Measurement window: cycles per delivered flit in each direction
  longint window_first [2];
  longint window_last [2];
  int window_count [2];
  bit window_open = 1'b0;
  int seen_delivered [2];

  always @(posedge link_clk) begin
    for (int d = 0; d < 2; d++) begin
      if (window_open && delivered[d] != seen_delivered[d]) begin
        if (window_first[d] < 0) window_first[d] = cycle;
        else window_count[d] += int'(delivered[d] - seen_delivered[d]);
        window_last[d] = cycle;
      end
      seen_delivered[d] = delivered[d];
    end
  end

  task automatic open_window();
    window_first = '{-1, -1};
    window_last = '{0, 0};
    window_count = '{0, 0};
    window_open = 1'b1;
  endtask

  function automatic real window_rate(int direction);
    if (window_count[direction] == 0) return 1.0e9;
    return real'(window_last[direction] - window_first[direction]) / real'(window_count[direction]);
  endfunction

  // Counter deltas
  logic [31:0] base [16];

  task automatic snapshot();
    for (int i = 0; i < 10; i++) read_reg(CNT_TX_FLITS + 12'(4 * i), base[i]);
  endtask

  task automatic counter_delta(input logic [11:0] address, output int value);
    logic [31:0] now;
    read_reg(address, now);
    value = int'(now - base[(address - CNT_TX_FLITS) / 4]);
  endtask

  task automatic expect_delta(input logic [11:0] address, input int expected, input string what);
    int value;
    counter_delta(address, value);
    if (value != expected) fail($sformatf("%s: counter 0x%03x moved by %0d, expected %0d", what, address, value, expected));
    else note($sformatf("%s: %0d as expected", what, value));
  endtask

  // REPLAY_TIMEOUT as last written, for the checks at the end of a run
  logic [15:0] timeout_value = 16'd2048;

  task automatic set_timeout(input int value);
    apb.write_ok(REPLAY_TIMEOUT, 32'(value));
    timeout_value = 16'(value);
  endtask

  // Absolute counter values, -1 where the run does not fix one
  task automatic expect_counters(input int expected [10], input string what);
    logic [31:0] value;
    for (int i = 0; i < 10; i++) begin
      if (expected[i] < 0) continue;
      read_reg(CNT_TX_FLITS + 12'(4 * i), value);
      if (value != 32'(expected[i])) begin
        fail($sformatf("%s: counter 0x%03x reads %0d, expected %0d", what, CNT_TX_FLITS + 12'(4 * i), value, expected[i]));
      end
    end
  endtask

  // Registers that hold, and a drained link at rest
  task automatic final_checks(input string what);
    logic [31:0] status;
    expect_reg(ID, '1, ID_VALUE, what);
    expect_reg(CTRL, '1, 32'h1, what);
    expect_reg(REPLAY_TIMEOUT, '1, 32'(timeout_value), what);
    expect_reg(BIST_CTRL, '1, 0, what);
    expect_reg(BIST_STATUS, '1, 0, what);
    read_reg(LINK_STATUS, status);
    if ((status & 32'hfff0_ffff) != STATE_RUN || status[19:16] > 2) begin
      fail($sformatf("%s: LINK_STATUS 0x%08x with the link drained", what, status));
    end
  endtask

  function automatic int slot_type(input longint start);
    foreach (partner.port_log[i]) if (partner.port_log[i].start == start) return partner.port_log[i].flit_type;
    return -1;
  endfunction

  function automatic int find_port_flit(input int flit_type, input int seq, input longint after);
    foreach (partner.port_log[i]) begin
      if (partner.port_log[i].flit_type == flit_type && partner.port_log[i].seq == seq && partner.port_log[i].start > after) return i;
    end
    return -1;
  endfunction

  task automatic wait_partner_state(input int state, input int limit, input string what);
    int waited;
    waited = 0;
    while (int'(partner.state) != state && waited < limit) begin
      link_cycles(1);
      waited++;
    end
    if (int'(partner.state) != state) fail($sformatf("%s: partner in %s, not in state %0d", what, partner.state.name(), state));
  endtask

  task automatic send_one_flit(input int limit, output int unsigned id);
    int waited;
    int unsigned previous;
    previous = generated[TO_PARTNER];
    source.budget = 1;
    source.offer_every = 1;
    waited = 0;
    while (generated[TO_PARTNER] == previous && waited < limit) begin
      link_cycles(1);
      waited++;
    end
    source.offer_every = 0;
    if (generated[TO_PARTNER] == previous) fail("fabric flit never granted");
    id = previous;
  endtask

  // Link reset alone, released on an APB edge, with nothing in flight
  task automatic pulse_link_reset();
    @(negedge apb_clk);
    link_rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    link_rst_n = 1'b1;
    wait_link_registers("after the link reset");
  endtask

  // Both ends disabled, then checked DOWN
  task automatic take_down();
    traffic(0, 0);
    apb.write_ok(CTRL, 32'h0);
    partner.enable = 1'b0;
    link_cycles(3);
    checks.expect_down = 1'b1;
    link_cycles(100);
    expect_reg(LINK_STATUS, 32'h1f_7f03, STATE_DOWN, "link disabled");
    checks.expect_down = 1'b0;
  endtask

  // P1: a replay decided in the slot right after a new flit reads slots as they are written
  task automatic replay_after_new_flit();
    longint grant;
    longint held;
    longint first;
    int unsigned id;
    int index;
    int header_lag;
    int arrival;
    int start;
    int direct;
    int later;
    direct = 0;
    later = 0;

    // receive latency, so that the tests hold for either number of key solvers
    traffic(0, 1);
    sink.latency_min = 1000;
    sink.latency_max = -1;
    sink.measure = 1'b1;
    link_cycles(120);
    traffic(0, 0);
    link_cycles(60);
    sink.measure = 1'b0;
    if (sink.latency_max < 0 || sink.latency_min != sink.latency_max) begin
      fail($sformatf("receive latency not fixed before the P1 rounds (%0d to %0d)", sink.latency_min, sink.latency_max));
    end else if (sink.latency_max != 9 && sink.latency_max != 10) begin
      fail($sformatf("receive latency %0d cycles, neither 9 nor 10", sink.latency_max));
    end

    // A clean flit's header reaches the link control with its forwarding decision, in cycle 7
    // after its beat 7 at a latency of 9 and cycle 8 at 10, so latency - 2 in both cases. The
    // slot after the new flit is decided in cycle 6 of the new flit's slot and sees no header
    // that arrives in that same cycle, because a replay runs from its request's acknowledge and a
    // decision never sees an acknowledge of its own cycle. A header in cycles 0 to 5 must
    // therefore start the replay in cycle 13, and one in cycles 6 and 7 waits for the decision in
    // cycle 14 and starts in cycle 21 behind a null flit. Cycles -2 and -1 are not used, because
    // the replay would then be pending during the new flit's grant.
    header_lag = sink.latency_max - 2;
    link_cycles(100);
    for (int round = 0; round < 8; round++) begin
      // each round moves the partner's slots by one cycle against the port's, so that the
      // eight rounds put the request header in each of cycles 0 to 7 once
      partner.pause_cycles = 1;
      link_cycles(40);

      held = partner.expected;
      partner.ack_hold_value = held;
      partner.ack_hold = 1'b1;
      send_one_flit(100, id);
      while (partner.expected == held) link_cycles(1);
      link_cycles(20);

      // two grants with nothing offered, and the flit on the grant after them
      @(posedge link_clk iff fab_tx_ready);
      grant = cycle + 16;
      partner.request_cycle = -1;
      partner.request_low = grant - header_lag;
      partner.request_high = grant + 7 - header_lag;
      partner.port_log.delete();
      @(posedge link_clk iff fab_tx_ready);
      source.budget = 1;
      source.offer_every = 1;
      link_cycles(80);
      source.offer_every = 0;
      partner.request_low = -1;
      partner.request_high = -1;

      arrival = int'(partner.request_cycle + header_lag - grant);
      first = arrival <= 5 ? grant + 13 : grant + 21;
      index = find_port_flit(TYPE_PAYLOAD, int'((held + 1) % 256), 0);
      if (index < 0 || partner.port_log[index].start != grant + 5) begin
        fail($sformatf("new flit %0d not started 5 cycles after its grant", (held + 1) % 256));
      end else if (partner.request_cycle < 0 || arrival < 0 || arrival > 7) begin
        fail($sformatf("P1 round %0d: request not placed (beat 7 in cycle %0d of the new flit's slot)", round,
                       partner.request_cycle < 0 ? -999 : partner.request_cycle - grant));
      end else begin
        if (arrival <= 5) direct++;
        else later++;
        note($sformatf("P1 round %0d: request header at the link control in cycle %0d of the new flit's slot, replay expected in cycle %0d",
                       round, arrival, first - grant));
        if (arrival > 5 && slot_type(grant + 13) != TYPE_NULL) begin
          fail($sformatf("request header in cycle %0d, after the decision in cycle 6, but a type %0d flit starts in cycle 13, not a null flit",
                         arrival, slot_type(grant + 13)));
        end
        for (int k = 0; k < 2; k++) begin
          index = find_port_flit(TYPE_PAYLOAD, int'((held + k) % 256), grant + 5);
          if (index < 0) begin
            fail($sformatf("no replay of flit %0d after a request", (held + k) % 256));
            continue;
          end
          start = int'(partner.port_log[index].start - grant);
          if (start != first - grant + 8 * k) begin
            fail($sformatf("request header at the link control in cycle %0d of the new flit's slot (beat 7 in cycle %0d): replay of %0d starts in cycle %0d, not %0d (type %0d flit in cycle 13)",
                           arrival, partner.request_cycle - grant, (held + k) % 256, start, first - grant + 8 * k,
                           slot_type(grant + 13)));
          end
          if (!partner.port_log[index].clean || partner.port_log[index].id != id + k) begin
            fail($sformatf("replay of flit %0d with the request header in cycle %0d is not the flit written", (held + k) % 256, arrival));
          end
        end
      end
      partner.ack_hold = 1'b0;
      link_cycles(60);
    end
    note($sformatf("receive latency %0d, replays right after a new flit: %0d of 8 rounds, one slot later: %0d", sink.latency_max, direct, later));
    if (direct < 5) fail($sformatf("only %0d replays right after a new flit", direct));
    if (later < 1) fail("no request placed after the decision of the slot that follows the new flit");
  endtask

  // P2: request on a flit with errors, then a clean flit with the same acknowledge
  task automatic carried_request();
    longint held;
    longint clean;
    int unsigned id;
    int index;
    int corrected;
    traffic(0, 0);
    set_timeout(4000);
    link_cycles(100);
    snapshot();
    corrected = partner.send_channel.corrected_codewords;
    held = partner.expected;
    partner.ack_hold_value = held;
    partner.ack_hold = 1'b1;
    source.budget = 4;
    source.offer_every = 1;
    while (partner.expected != held + 4) link_cycles(1);
    source.offer_every = 0;
    link_cycles(30);
    begin
      logic [31:0] status;
      read_reg(LINK_STATUS, status);
      if ((status & 32'hfff0_ffff) != 32'h0000_0403) fail($sformatf("LINK_STATUS 0x%08x with 4 flits outstanding and no replay", status));
    end
    partner.port_log.delete();
    partner.spoil_request = 1'b1;
    partner.request_pending = 1'b1;
    link_cycles(150);

    // the request rides on the flit with errors, the next flit is clean with the same acknowledge
    clean = partner.request_cycle + 8;
    for (int k = 0; k < 4; k++) begin
      index = find_port_flit(TYPE_PAYLOAD, int'((held + k) % 256), partner.request_cycle);
      if (index < 0) begin
        fail($sformatf("no replay of flit %0d after a request carried over to a clean flit", (held + k) % 256));
      end else if (k == 0 && (partner.port_log[index].start < clean + 10 || partner.port_log[index].start > clean + 17)) begin
        fail($sformatf("replay from %0d starts %0d cycles after the clean flit, not at the next slot",
                       held % 256, partner.port_log[index].start - clean));
      end else if (k > 0 && find_port_flit(TYPE_PAYLOAD, int'((held + k - 1) % 256), partner.request_cycle) >= 0 &&
                   partner.port_log[index].start != partner.port_log[find_port_flit(TYPE_PAYLOAD, int'((held + k - 1) % 256), partner.request_cycle)].start + 8) begin
        fail($sformatf("replayed flit %0d does not follow the one before", (held + k) % 256));
      end
    end
    partner.ack_hold = 1'b0;
    link_cycles(100);
    expect_delta(CNT_REPLAYS, 1, "P2 replays on the carried-over request");
    expect_delta(CNT_TIMEOUTS, 0, "P2 timeouts");
    expect_delta(CNT_CORRECTED, partner.send_channel.corrected_codewords - corrected, "P2 codewords corrected");
    expect_delta(CNT_UNCORRECTABLE, 0, "P2 uncorrectable flits");
    expect_delta(CNT_TX_FLITS, 4, "P2 new flits");
    set_timeout(2048);
  endtask

  // M1: the acknowledge of the only outstanding flit arrives while its timer replay is pending
  task automatic late_acknowledge();
    longint held;
    longint start;
    longint taken;
    int unsigned id;
    int copies;
    int skipped;
    int index;
    logic [31:0] timeouts_before;
    logic [31:0] timeouts_after;
    skipped = 0;
    traffic(0, 0);
    link_cycles(100);
    for (int timeout = 64; timeout < 72; timeout++) begin
      set_timeout(timeout);
      for (int offset = -16; offset <= 8; offset += 4) begin
        read_reg(CNT_TIMEOUTS, timeouts_before);
        held = partner.expected;
        partner.ack_hold_value = held;
        partner.ack_hold = 1'b1;
        partner.port_log.delete();
        send_one_flit(100, id);
        while (partner.expected == held) link_cycles(1);
        index = find_port_flit(TYPE_PAYLOAD, int'(held % 256), 0);
        start = partner.port_log[index].start;
        while (cycle < start + timeout + offset) link_cycles(1);
        partner.ack_hold = 1'b0;
        link_cycles(timeout + 60);
        read_reg(CNT_TIMEOUTS, timeouts_after);

        // an acknowledge in cycle A reaches the control in cycle A+3, and a copy decided from then on must not start
        taken = partner.ack_cycle[held + 1] + 3;
        copies = 0;
        foreach (partner.port_log[i]) begin
          if (partner.port_log[i].flit_type != TYPE_PAYLOAD || partner.port_log[i].id != id || partner.port_log[i].start <= start) continue;
          copies++;
          if (partner.port_log[i].start - 7 >= taken) begin
            fail($sformatf("copy of flit %0d starts %0d cycles after its acknowledge was taken",
                           held % 256, partner.port_log[i].start - taken));
          end
        end
        if (copies > 1) fail($sformatf("%0d timer replays of flit %0d for one timeout", copies, held % 256));
        if (timeouts_after - timeouts_before > 1 || (timeouts_after == timeouts_before && copies != 0)) begin
          fail($sformatf("%0d timeouts counted for %0d copies of flit %0d", timeouts_after - timeouts_before, copies, held % 256));
        end
        if (timeouts_after - timeouts_before == 1 && copies == 0) skipped++;
      end
    end
    note($sformatf("timer replays dropped by a late acknowledge: %0d", skipped));
    if (skipped == 0) fail("no timer replay was pending when its acknowledge arrived");
  endtask

  // An acknowledge that passes the replay position: acknowledged flits are skipped, and a full one ends the replay
  task automatic acknowledge_during_replay();
    longint held;
    longint freed;
    longint taken;
    longint asked;
    int unsigned id;
    int number;
    int copies;
    int ended;
    logic [31:0] timeouts_before;
    // the new timeout applies from the next timer restart, which the acknowledge of one flit gives
    traffic(0, 0);
    set_timeout(4000);
    send_one_flit(100, id);
    link_cycles(100);
    read_reg(CNT_TIMEOUTS, timeouts_before);
    ended = 0;
    for (int round = 0; round < 16; round++) begin
      held = partner.expected;
      partner.ack_hold_value = held;
      partner.ack_hold = 1'b1;
      source.budget = 6;
      source.offer_every = 1;
      while (partner.expected != held + 6) link_cycles(1);
      source.offer_every = 0;
      id = next_id[TO_PARTNER] - 6;
      link_cycles(20);

      // request from the held acknowledge, then the acknowledge moves on 3 cycles later each round
      partner.port_log.delete();
      partner.request_cycle = -1;
      partner.request_pending = 1'b1;
      while (partner.request_cycle < 0) link_cycles(1);
      asked = partner.request_cycle;
      while (cycle < asked - 6 + 3 * round) link_cycles(1);
      freed = round % 4 == 3 ? held + 3 : held + 6;
      partner.ack_hold_value = freed;
      link_cycles(120);

      // an acknowledge with beat 7 in cycle A reaches the control in cycle A+3
      taken = partner.ack_cycle.exists(freed) ? partner.ack_cycle[freed] + 3 : cycle;
      for (int k = 0; k < 6; k++) begin
        copies = 0;
        foreach (partner.port_log[i]) begin
          if (partner.port_log[i].flit_type != TYPE_PAYLOAD || partner.port_log[i].id != id + k) continue;
          copies++;
          if (held + k < freed && partner.port_log[i].start - 7 >= taken) begin
            fail($sformatf("replay of flit %0d decided %0d cycles after its acknowledge was taken",
                           (held + k) % 256, partner.port_log[i].start - 7 - taken));
          end
        end
        if (held + k >= freed && copies != 1) fail($sformatf("flit %0d sent %0d times by a replay that the acknowledge passed", (held + k) % 256, copies));
        if (copies > 1) fail($sformatf("flit %0d replayed %0d times on one request", (held + k) % 256, copies));
      end
      if (freed == held + 6 && find_port_flit(TYPE_PAYLOAD, int'((held + 5) % 256), 0) < 0) ended++;
      partner.ack_hold = 1'b0;
      link_cycles(40);
      expect_reg(LINK_STATUS, 32'h10_7f00, 32'h0, "replay ended and nothing outstanding");
    end
    expect_reg(CNT_TIMEOUTS, '1, timeouts_before, "no timer replay while acknowledges pass replays");
    note($sformatf("replays ended early by an acknowledge: %0d", ended));
    if (ended == 0) fail("no replay was ended early by an acknowledge");
  endtask

  // M5: the port runs on a response from before the partner's restart and must take the new tag
  task automatic new_partner_tag();
    logic [7:0] first_tag;
    int mark;
    partner.port_log.delete();
    partner.send_channel.drop_percent = 100;
    partner.enable = 1'b1;
    apb.write_ok(CTRL, 32'h1);
    wait_partner_state(STATE_INIT_RESP, 1000, "M5 first exchange");
    partner.hold_type = TYPE_INIT_RESPONSE;
    partner.hold_skip = 0;
    link_cycles(20);
    if (partner.held.size() != 1) fail("M5: partner response not held");

    // tag 0 after power-up, 1 after the first enable
    first_tag = partner.port_log.size() > 0 ? partner.port_log[0].tag : 8'hff;
    if (first_tag != 8'd1 || partner.port_log[0].flit_type != TYPE_INIT_REQUEST) begin
      fail($sformatf("M5: first flit from the port has type %0d and tag %0d, expected an init request with tag 1",
                     partner.port_log.size() > 0 ? partner.port_log[0].flit_type : -1, first_tag));
    end

    // the partner restarts with a new tag and answers again, still unheard
    partner.restart_link();
    wait_partner_state(STATE_INIT_RESP, 1000, "M5 partner restart");
    mark = partner.port_log.size();
    partner.inject.push_back(partner.held.pop_front());
    link_cycles(60);
    expect_reg(LINK_STATUS, 32'h3, STATE_RUN, "M5 port runs on the old response");
    for (int i = mark; i < partner.port_log.size(); i++) begin
      if (partner.port_log[i].flit_type == TYPE_NULL && partner.port_log[i].echo != partner.own_tag - 8'd1) begin
        fail($sformatf("M5: null flit echoes tag %0d, expected the partner's old tag", partner.port_log[i].echo));
        break;
      end
    end
    if (int'(partner.state) != STATE_INIT_RESP) fail("M5: partner took a flit that echoes its old tag");

    // the new response renumbers the port without a new tag of its own
    mark = partner.port_log.size();
    partner.send_channel.drop_percent = 0;
    wait_run(2000, "M5 after the new partner tag");
    expect_reg(CNT_LINK_RESTARTS, '1, 1, "M5 restart on the new partner tag");
    for (int i = mark; i < partner.port_log.size(); i++) begin
      if (partner.port_log[i].tag != first_tag) begin
        fail($sformatf("M5: port tag moved to %0d on a renumbering", partner.port_log[i].tag));
        break;
      end
    end
    if (partner.port_log[partner.port_log.size() - 1].echo != partner.own_tag) fail("M5: port does not echo the new partner tag");
    traffic(1, 1);
    link_cycles(600);
    drain(2000);
    expect_reg(CNT_LINK_RESTARTS, '1, 1, "M5 restarts after traffic");
  endtask

  // M2: an init response held on the wire reaches the port's next life after its link reset
  task automatic stale_init_response();
    logic [7:0] old_tag;
    int unsigned id;
    int restarts;
    int mark;
    int waited;
    partner.port_log.delete();
    partner.hold_type = TYPE_INIT_RESPONSE;
    partner.hold_skip = 0;
    bring_up();
    if (partner.held.size() != 1) fail("M2: partner response not held");
    send_one_flit(100, id);
    drain(1000);
    if (find_port_flit(TYPE_PAYLOAD, 0, 0) < 0) fail("M2: port sent no payload 0");
    old_tag = partner.port_log[partner.port_log.size() - 1].tag;

    // the partner hears nothing while the port restarts
    partner.receive_channel.drop_percent = 100;
    restarts = partner.restarts_by_request;
    pulse_link_reset();
    partner.port_log.delete();
    waited = 0;
    while (partner.port_log.size() == 0 && waited < 1000) begin
      link_cycles(1);
      waited++;
    end
    if (partner.port_log.size() == 0 || partner.port_log[0].flit_type != TYPE_INIT_REQUEST || partner.port_log[0].tag != old_tag + 8'd1) begin
      fail("M2: port does not send init requests with its next tag after the link reset");
    end
    mark = partner.port_log.size();
    partner.inject.push_back(partner.held.pop_front());
    link_cycles(150);
    for (int i = mark; i < partner.port_log.size(); i++) begin
      if (partner.port_log[i].flit_type != TYPE_INIT_REQUEST) begin
        fail($sformatf("M2: port sends a flit of type %0d after an init response to its previous life", partner.port_log[i].flit_type));
        break;
      end
    end
    expect_reg(LINK_STATUS, 32'h3, STATE_INIT_REQ, "M2 port stays in INIT_REQ");

    // the partner restarts on the new request, and nothing is lost or repeated
    partner.receive_channel.drop_percent = 0;
    wait_run(2000, "M2 after the held response");
    if (partner.restarts_by_request != restarts + 1) fail("M2: partner did not restart on the port's new request");
    traffic(1, 1);
    link_cycles(800);
    drain(2000);
    expect_reg(CNT_LINK_RESTARTS, '1, 0, "M2 restarts");
  endtask

  // M3: a payload sent before the partner restarted reaches the port after its link reset
  task automatic stale_payload();
    flit_t request;
    int unsigned stale;
    int unsigned tx_base;
    int unsigned rx_base;
    int restarts;
    int mark;
    int waited;
    bit answered;
    int good;
    partner.port_log.delete();
    partner.replay_timeout = 0;
    partner.hold_type = TYPE_INIT_REQUEST;
    partner.hold_skip = 0;
    bring_up();
    if (partner.held.size() != 1) fail("M3: partner request not held");
    request = partner.held.pop_front();

    // payload 0 of the partner stays on the wire
    partner.hold_type = TYPE_PAYLOAD;
    partner.payload_every = 1;
    waited = 0;
    while (partner.held.size() == 0 && waited < 200) begin
      @(negedge link_clk);
      waited++;
    end
    partner.payload_every = 0;
    if (partner.held.size() != 1 || partner.held[0][1807:1800] != 8'd0) fail("M3: partner payload 0 not held");
    stale = generated[TO_FABRIC] - 1;
    excuse(TO_FABRIC, stale);

    // port reset; the partner hears the new request and restarts, but what it sends stays on the wire
    partner.send_channel.drop_percent = 100;
    restarts = partner.restarts_by_request;
    good = sink.good_flits;
    pulse_link_reset();
    tx_base = generated[TO_PARTNER];
    rx_base = delivered[TO_FABRIC];
    waited = 0;
    while (partner.restarts_by_request == restarts && waited < 1000) begin
      link_cycles(1);
      waited++;
    end
    if (int'(partner.state) != STATE_INIT_RESP) fail("M3: partner did not restart on the port's new request");

    // the old request takes the port to INIT_RESP, and the stale payload must be dropped there
    mark = partner.port_log.size();
    partner.inject.push_back(request);
    link_cycles(60);
    answered = 1'b0;
    for (int i = mark; i < partner.port_log.size(); i++) if (partner.port_log[i].flit_type == TYPE_INIT_RESPONSE) answered = 1'b1;
    if (!answered) fail("M3: port does not answer the partner's old init request");
    partner.inject.push_back(partner.held.pop_front());
    link_cycles(60);
    expect_reg(LINK_STATUS, 32'h3, STATE_INIT_RESP, "M3 port stays in INIT_RESP after the stale payload");
    if (sink.good_flits != good) fail("M3: stale payload delivered at fab_rx");

    // the partner's new payload 0 is the first delivered
    partner.send_channel.drop_percent = 0;
    wait_run(2000, "M3 after the partner's new response");
    traffic(1, 1);
    link_cycles(800);
    drain(2000);
    if (next_id[TO_FABRIC] <= stale + 1) fail("M3: partner's new payload 0 not delivered");
    expect_counters('{int'(generated[TO_PARTNER] - tx_base), int'(delivered[TO_FABRIC] - rx_base), 0, 0, 0, -1, 0, 0, 0, -1},
                    "M3 counters since the link reset");
    partner.replay_timeout = 1500;
  endtask

  task automatic run_protocol();
    new_partner_tag();
    take_down();
    stale_init_response();
    take_down();
    stale_payload();
    final_checks("protocol");
  endtask

  // Runs
  task automatic run_workload();
    real rate [2];
    real slower;
    bring_up();
    partner.send_channel.errors_per_codeword = 2;
    traffic(1, 1);
    link_cycles(400);

    // sustained window with no replay in either direction
    checks.expect_continuous = 1'b1;
    sink.stalled_recently = 1'b0;
    sink.measure = 1'b1;
    tx_measure = 1'b1;
    open_window();
    $display("FIGURE full_load_start_ns %0d", longint'($realtime));
    link_cycles(3000);
    window_open = 1'b0;
    sink.measure = 1'b0;
    tx_measure = 1'b0;
    rate[TO_PARTNER] = window_rate(TO_PARTNER);
    rate[TO_FABRIC] = window_rate(TO_FABRIC);
    note($sformatf("cycles per flit: %0.3f to the partner, %0.3f to the fabric", rate[TO_PARTNER], rate[TO_FABRIC]));
    if (sink.latency_max != sink.latency_min) fail($sformatf("receive latency varies from %0d to %0d cycles", sink.latency_min, sink.latency_max));
    note($sformatf("transmit latency from fab_tx beat 0 to phy_tx_start: %0d to %0d cycles", tx_latency_min, tx_latency_max));
    if (tx_latency_max != tx_latency_min || tx_latency_max < 0) fail("transmit latency is not fixed");

    // transmitter replaying as well: requests every 24 flits, acknowledges 12 behind
    partner.ack_lag = 12;
    partner.request_every = 24;
    checks.expect_continuous = 1'b1;
    link_cycles(3000);
    checks.expect_continuous = 1'b0;
    $display("FIGURE full_load_end_ns %0d", longint'($realtime));
    if (partner.replay_starts_seen < 5) fail($sformatf("only %0d replays seen under full load", partner.replay_starts_seen));
    partner.request_every = 0;
    partner.ack_lag = 0;
    partner.send_channel.errors_per_codeword = 0;
    drain(3000);

    expect_reg(CNT_TX_FLITS, '1, generated[TO_PARTNER], "new payload flits sent");
    expect_reg(CNT_RX_FLITS, '1, delivered[TO_FABRIC], "payload flits delivered");
    expect_reg(CNT_CORRECTED, '1, partner.send_channel.corrected_codewords, "codewords corrected");
    expect_reg(CNT_UNCORRECTABLE, '1, 0, "uncorrectable flits");
    expect_reg(CNT_CRC_FAIL, '1, 0, "CRC failures");
    expect_reg(CNT_DROPPED, '1, 0, "dropped flits");
    expect_counters('{-1, -1, -1, -1, -1, partner.requests_sent, 0, 0, 0, 0}, "workload");
    final_checks("workload");

    slower = rate[TO_PARTNER] > rate[TO_FABRIC] ? rate[TO_PARTNER] : rate[TO_FABRIC];
    $display("FIGURE rx_latency_cycles %0d", sink.latency_max);
    $display("FIGURE flit_cycles %0.2f", slower);
  endtask

  task automatic run_idle();
    bring_up();
    traffic(0, 0);
    link_cycles(100);
    partner.port_log.delete();
    checks.expect_continuous = 1'b1;
    link_cycles(5000);
    checks.expect_continuous = 1'b0;
    if (partner.received_payload != 0 || sink.good_flits + sink.bad_flits != 0) fail("payload seen while both sides are idle");
    if (partner.received_good < 600) fail($sformatf("only %0d null flits from the port in 5000 cycles", partner.received_good));
    if (partner.received_bad != 0) fail("bad flits from the port on a clean channel");

    // null flits with acknowledge 0 and the tags of the first exchange
    foreach (partner.port_log[i]) begin
      if (partner.port_log[i].flit_type != TYPE_NULL || partner.port_log[i].ack != 0 || partner.port_log[i].request ||
          partner.port_log[i].tag != 8'd1 || partner.port_log[i].echo != partner.own_tag || !partner.port_log[i].clean) begin
        fail($sformatf("idle flit of type %0d, acknowledge %0d, request %0d, tags %0d and %0d", partner.port_log[i].flit_type,
                       partner.port_log[i].ack, partner.port_log[i].request, partner.port_log[i].tag, partner.port_log[i].echo));
        break;
      end
    end
    expect_counters('{0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, "idle");
    final_checks("idle");
  endtask

  task automatic run_partial();
    bring_up();
    traffic(4, 4);
    checks.expect_continuous = 1'b1;
    link_cycles(5000);
    checks.expect_continuous = 1'b0;
    if (delivered[TO_PARTNER] < 120 || delivered[TO_FABRIC] < 120) begin
      fail($sformatf("partial load moved only %0d and %0d flits", delivered[TO_PARTNER], delivered[TO_FABRIC]));
    end
    drain(2000);
    expect_reg(CNT_REPLAYS, '1, 0, "replays on a clean channel");
    expect_reg(CNT_TIMEOUTS, '1, 0, "timeouts on a clean channel");
    expect_counters('{int'(generated[TO_PARTNER]), int'(delivered[TO_FABRIC]), 0, 0, 0, 0, 0, 0, 0, 0}, "partial");
    final_checks("partial");
  endtask

  task automatic wait_raw_beats();
    while (partner.raw_beats.size() > 0) link_cycles(1);
  endtask

  // Framing at phy_rx: stray valid beats, gaps and starts inside a flit leave no trace
  task automatic framing_rules();
    flit_t stray;
    int unsigned id;
    int requests;
    int unsigned delivered_base;
    id = 32'h00f0_0000;
    traffic(0, 0);
    link_cycles(100);
    snapshot();
    requests = partner.requests_received;
    delivered_base = delivered[TO_FABRIC];
    traffic(1, 1);

    // valid beats of a good flit without its start, then a gap of 0 to 2 cycles before the next slot
    for (int length = 1; length <= 9; length++) begin
      for (int gap = 0; gap <= 2; gap++) begin
        stray = partner.stray_flit(id++);
        for (int k = 0; k < length; k++) partner.push_beat(stray[256*(k%8) +: 256], 1'b1, 1'b0);
        for (int k = 0; k < gap; k++) partner.push_beat(stray[256*(k%8) +: 256], 1'b0, 1'b0);
        wait_raw_beats();
        link_cycles(2);
      end
    end

    for (int cut = 1; cut <= 7; cut++) begin
      // one cycle without valid after beat cut-1, then the rest of the flit
      stray = partner.stray_flit(id++);
      for (int k = 0; k < 8; k++) begin
        if (k == cut) partner.push_beat(stray[256*k +: 256], 1'b0, 1'b0);
        partner.push_beat(stray[256*k +: 256], 1'b1, k == 0);
      end

      // a flit cut after beat cut-1 by the start of a null flit, then a tail without a start
      stray = partner.stray_flit(id++);
      for (int k = 0; k < cut; k++) partner.push_beat(stray[256*k +: 256], 1'b1, k == 0);
      stray = partner.quiet_flit();
      for (int k = 0; k < 8; k++) partner.push_beat(stray[256*k +: 256], 1'b1, k == 0);
      stray = partner.stray_flit(id++);
      for (int k = cut; k < 8; k++) partner.push_beat(stray[256*k +: 256], 1'b1, 1'b0);
      wait_raw_beats();
      link_cycles(2);

      // cut by the start of the next slot
      stray = partner.stray_flit(id++);
      for (int k = 0; k < cut; k++) partner.push_beat(stray[256*k +: 256], 1'b1, k == 0);
      wait_raw_beats();
      link_cycles(2);
    end
    link_cycles(200);
    traffic(0, 0);
    link_cycles(300);

    expect_delta(CNT_UNCORRECTABLE, 0, "framing: uncorrectable flits");
    expect_delta(CNT_CRC_FAIL, 0, "framing: CRC failures");
    expect_delta(CNT_DROPPED, 0, "framing: dropped flits");
    expect_delta(CNT_RX_FLITS, int'(delivered[TO_FABRIC] - delivered_base), "framing: flits delivered");
    expect_delta(CNT_DUPLICATES, 0, "framing: duplicates");
    if (partner.requests_received != requests) fail("framing: port asked for a replay with no flit lost");
    note($sformatf("framing: %0d stray or abandoned flits, port asked for %0d replays", id - 32'h00f0_0000,
                   partner.requests_received - requests));
  endtask

  task automatic run_errors();
    int uncorrectable;
    int crc_fail;
    int expected_bad;
    bring_up();
    framing_rules();
    snapshot();
    traffic(1, 1);
    partner.send_channel.errors_per_codeword = 2;
    link_cycles(200);

    // every stored pattern, then random damage, each on one payload flit with room for its replay
    for (int p = 0; p < 24; p++) begin
      partner.send_channel.plan(misti_tb_channel::PATTERN, p);
      link_cycles(160);
    end
    for (int i = 0; i < 4; i++) begin
      partner.send_channel.plan(misti_tb_channel::CRC_ONLY);
      link_cycles(160);
      partner.send_channel.plan(misti_tb_channel::BEYOND);
      link_cycles(160);
    end
    for (int i = 0; i < 3; i++) begin
      partner.send_channel.plan(misti_tb_channel::LOSE);
      link_cycles(160);
      partner.send_channel.plan(misti_tb_channel::CUT_WITH_GAP);
      link_cycles(160);
      partner.send_channel.plan(misti_tb_channel::CUT_WITH_START);
      link_cycles(160);
    end
    partner.send_channel.errors_per_codeword = 0;
    drain(3000);

    counter_delta(CNT_UNCORRECTABLE, uncorrectable);
    counter_delta(CNT_CRC_FAIL, crc_fail);
    expected_bad = partner.send_channel.uncorrectable_flits + partner.send_channel.miscorrected_flits +
                   partner.send_channel.crc_only_flits + partner.send_channel.beyond_flits;
    note($sformatf("bad flits: %0d uncorrectable, %0d CRC failures, %0d injected", uncorrectable, crc_fail, expected_bad));
    if (uncorrectable + crc_fail != expected_bad) fail($sformatf("%0d bad flits counted, %0d injected", uncorrectable + crc_fail, expected_bad));
    if (uncorrectable < partner.send_channel.uncorrectable_flits) fail("uncorrectable patterns counted as CRC failures");
    if (crc_fail < partner.send_channel.miscorrected_flits + partner.send_channel.crc_only_flits) fail("CRC failures counted as uncorrectable");
    if (sink.bad_flits == 0) fail("no flit marked fab_rx_bad");
    expect_counters('{int'(generated[TO_PARTNER]), int'(delivered[TO_FABRIC]), -1, -1, -1, partner.requests_sent, 0, 0, 0, -1}, "errors");
    final_checks("errors");
  endtask

  // Root-count-only errors, followed by good flits with two errors each, then by clean flits
  task automatic run_rollback();
    int requests;
    bring_up();
    snapshot();
    traffic(1, 1);
    partner.send_channel.errors_per_codeword = 2;
    link_cycles(200);
    for (int round = 0; round < 2; round++) begin
      for (int p = 8; p < 16; p++) begin
        partner.send_channel.plan(misti_tb_channel::PATTERN, p);
        link_cycles(200);
      end
      for (int p = 0; p < 2; p++) begin
        partner.send_channel.plan(misti_tb_channel::PATTERN, p);
        link_cycles(200);
      end
      partner.send_channel.errors_per_codeword = 0;
    end
    expect_delta(CNT_UNCORRECTABLE, 20, "root-count and uncorrectable flits");
    expect_delta(CNT_CRC_FAIL, 0, "CRC failures");

    // forwarding at full load with two errors per codeword must not cost replays
    partner.send_channel.errors_per_codeword = 2;
    link_cycles(100);
    requests = partner.requests_received;
    open_window();
    link_cycles(1500);
    window_open = 1'b0;
    if (partner.requests_received != requests) fail("port asks for replays with no bad flit");
    if (window_rate(TO_FABRIC) > 8.05) fail($sformatf("%0.2f cycles per flit to the fabric after rollbacks", window_rate(TO_FABRIC)));
    partner.send_channel.errors_per_codeword = 0;
    drain(3000);
    if (sink.bad_flits < 16) fail($sformatf("%0d flits marked bad, expected one at least for each of 16 root-count errors", sink.bad_flits));
    expect_counters('{int'(generated[TO_PARTNER]), int'(delivered[TO_FABRIC]), -1, 20, 0, partner.requests_sent, 0, 0, 0, -1}, "rollback");
    final_checks("rollback");
  endtask

  task automatic run_replay();
    int starts;
    int duplicates;
    int timeouts;
    int replays;
    int sent;
    bring_up();
    replay_after_new_flit();
    carried_request();
    late_acknowledge();
    acknowledge_during_replay();
    set_timeout(400);
    partner.replay_timeout = 600;
    snapshot();
    traffic(1, 1);
    partner.send_channel.errors_per_codeword = 1;

    // acknowledges lost and damaged in both directions
    partner.check_acks = 1'b1;
    partner.receive_channel.drop_percent = 8;
    partner.receive_channel.damage_percent = 8;
    partner.send_channel.drop_percent = 8;
    partner.send_channel.damage_percent = 8;
    link_cycles(3000);
    partner.receive_channel.drop_percent = 0;
    partner.receive_channel.damage_percent = 0;
    partner.send_channel.drop_percent = 0;
    partner.send_channel.damage_percent = 0;
    link_cycles(600);

    // flits from the port damaged until the partner's timer replays what the port already holds
    sent = partner.sent_replayed;
    partner.receive_channel.damage_percent = 100;
    link_cycles(1200);
    partner.receive_channel.damage_percent = 0;
    if (partner.sent_replayed == sent) fail("partner timer never fired");
    link_cycles(800);
    counter_delta(CNT_DUPLICATES, duplicates);
    if (duplicates == 0) fail("no duplicate counted after the partner's timer replay");

    // flits to the port damaged until its own timer fires
    partner.send_channel.damage_percent = 100;
    link_cycles(1000);
    partner.send_channel.damage_percent = 0;
    link_cycles(800);
    counter_delta(CNT_TIMEOUTS, timeouts);
    if (timeouts == 0) fail("port timer never fired");

    // requests, with acknowledges held back so that each one replays
    starts = partner.replay_starts_seen;
    sent = partner.requests_sent;
    partner.ack_lag = 6;
    partner.request_every = 16;
    link_cycles(1500);
    partner.request_every = 0;
    partner.ack_lag = 0;
    link_cycles(200);
    counter_delta(CNT_REPLAYS, replays);
    if (partner.replay_starts_seen - starts < 5) fail("replay requests start no replay");
    if (replays == 0 || replays > partner.requests_sent) fail($sformatf("%0d replays counted for %0d requests", replays, partner.requests_sent));

    // throughput recovers
    link_cycles(400);
    open_window();
    link_cycles(1200);
    window_open = 1'b0;
    if (window_rate(TO_PARTNER) > 8.05 || window_rate(TO_FABRIC) > 8.05) begin
      fail($sformatf("throughput after replays: %0.2f and %0.2f cycles per flit", window_rate(TO_PARTNER), window_rate(TO_FABRIC)));
    end
    partner.send_channel.errors_per_codeword = 0;
    drain(4000);
    note($sformatf("duplicates %0d, timeouts %0d, replays %0d", duplicates, timeouts, replays));
    expect_counters('{int'(generated[TO_PARTNER]), int'(delivered[TO_FABRIC]), -1, -1, -1, -1, -1, 0, 0, -1}, "replay");
    final_checks("replay");
  endtask

  task automatic run_backpressure();
    logic [31:0] status;
    longint old_low;
    longint old_high;
    longint frozen;
    int moved;
    int dropped;
    int occupancy;
    bring_up();
    snapshot();
    traffic(1, 1);
    partner.send_channel.errors_per_codeword = 2;

    // stalls of 1 to 10 cycles, then a burst that must drain
    sink.stall_percent = 1;
    link_cycles(3000);
    sink.stall_percent = 0;
    for (int i = 0; i < 3; i++) begin
      sink.stall_left = 10;
      link_cycles(12);
    end
    link_cycles(700);
    expect_delta(CNT_DROPPED, 0, "flits dropped by short stalls");

    // ready held low: records with old acknowledges wait in the queue while clean flits wrap the numbers
    old_low = partner.max_ack_sent;
    sink.hold_low = 1'b1;
    link_cycles(120);
    old_high = partner.max_ack_sent;
    partner.send_channel.errors_per_codeword = 0;
    moved = int'(delivered[TO_PARTNER]);
    frozen = old_low + 256 - 8;
    while (partner.expected < frozen) link_cycles(8);
    partner.ack_hold_value = frozen;
    partner.ack_hold = 1'b1;
    moved = int'(delivered[TO_PARTNER]) - moved;
    if (moved < 200) fail($sformatf("transmit side moved only %0d flits while fab_rx_ready was low", moved));
    link_cycles(700);
    read_reg(LINK_STATUS, status);
    occupancy = int'(status[19:16]);
    if (occupancy != 8) fail($sformatf("receive buffer holds %0d flits during a long stall", occupancy));
    if (status[14:8] != 64) fail($sformatf("outstanding %0d with acknowledges held back", status[14:8]));
    note($sformatf("old acknowledges %0d..%0d queued, partner holds %0d", old_low % 256, old_high % 256, frozen % 256));
    sink.hold_low = 1'b0;
    link_cycles(800);
    partner.ack_hold = 1'b0;
    counter_delta(CNT_DROPPED, dropped);
    if (dropped == 0) fail("no flit dropped during a long stall");

    // PHY pauses its grant
    partner.send_channel.errors_per_codeword = 2;
    partner.ready_pause_percent = 3;
    link_cycles(2000);
    partner.ready_pause_percent = 0;
    partner.send_channel.errors_per_codeword = 0;
    drain(4000);
    expect_counters('{int'(generated[TO_PARTNER]), int'(delivered[TO_FABRIC]), -1, 0, 0, -1, -1, -1, 0, -1}, "backpressure");
    final_checks("backpressure");
  endtask

  task automatic check_pslverr_now(input bit write, input logic [11:0] address, input string what);
    logic [31:0] value;
    bit error;
    @(negedge apb_clk);
    apb.access(write, address, 32'h0000_0005, value, error);
    if (!error) fail($sformatf("%s: no apb_pslverr while the link domain is in reset", what));
    if (apb.waits != 0) fail($sformatf("%s: %0d wait states while the link domain is in reset", what, apb.waits));
    if (!write && value != 0) fail($sformatf("%s: read data 0x%08x while the link domain is in reset", what, value));
  endtask

  // At 20 MHz the APB side takes longer to withdraw a request than the link side takes to settle
  // after a short reset, so the request is still up when the link side's 64 cycles end. The
  // link side must stay unready until the request goes, or it would take the stale BIST_CTRL
  // write of the cut access as a BIST request once the reset has taken the link DOWN.
  task automatic reset_under_slow_apb(output int unsigned tx_base, output int unsigned rx_base);
    logic [31:0] value;
    bit error;
    realtime reset_at;
    realtime ready_at;
    bit late;
    int cut_accesses;
    cut_accesses = 0;
    @(negedge apb_clk);
    apb_half = 25.0;
    repeat (2) @(negedge apb_clk);
    for (int offset = 45; offset <= 145; offset += 50) begin
      allow_loss();
      sink.abandon_allowed = 1'b1;
      ready_at = 0;
      @(negedge apb_clk);
      fork
        apb.access(1'b1, BIST_CTRL, 32'h1, value, error);
        begin
          #(offset * 1.0);
          reset_at = $realtime;
          link_rst_n = 1'b0;
          link_cycles(5);
          link_rst_n = 1'b1;
        end
        begin
          @(posedge apb_clk iff apb_pready);
          ready_at = $realtime;
        end
      join

      // As in the fast case, an access whose apb_pready rises on one of the two APB edges after
      // the reset may still complete. The edge seen here is the one after the rise.
      late = ready_at - reset_at > 6.0 * apb_half;
      if (late) cut_accesses++;
      if (late && !error) fail($sformatf("BIST_CTRL write cut by a short link reset %0.0f ns into the access completes without apb_pslverr", offset * 1.0));
      note($sformatf("short link reset %0.0f ns into a BIST_CTRL write at 20 MHz (%s): pslverr %0d, %0d wait states",
                     offset * 1.0, late ? "cut" : "completing", error, apb.waits));
      tx_base = generated[TO_PARTNER];
      rx_base = delivered[TO_FABRIC];
      wait_link_registers("after a short link reset at 20 MHz");
      expect_reg(BIST_STATUS, '1, 0, "no BIST run from a write that a link reset cut");
      wait_run(3000, "after a short link reset at 20 MHz");
      expect_reg(CTRL, 32'h1, 32'h1, "CTRL sent again after a short link reset at 20 MHz");
      expect_reg(REPLAY_TIMEOUT, 32'hffff, 32'd1500, "REPLAY_TIMEOUT sent again after a short link reset at 20 MHz");
      link_cycles(300);
    end
    if (cut_accesses < 2) fail($sformatf("only %0d of 3 short link resets cut the BIST_CTRL write", cut_accesses));
    @(negedge apb_clk);
    apb_half = 5.0;
    repeat (2) @(negedge apb_clk);
  endtask

  task automatic run_link_reset();
    logic [31:0] value;
    bit error;
    int restarts;
    int cut_accesses;
    bit done;
    bit waiting;
    bit late;
    realtime reset_at;
    int unsigned tx_base;
    int unsigned rx_base;
    bring_up();
    set_timeout(1500);
    traffic(1, 1);
    partner.send_channel.errors_per_codeword = 2;
    link_cycles(1500);

    // reset in the middle of a flit at fab_rx
    wait (sink.beat == 3);
    @(negedge link_clk);
    allow_loss();
    sink.abandon_allowed = 1'b1;
    link_rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    check_pslverr_now(1'b0, CTRL, "read of CTRL");
    check_pslverr_now(1'b1, REPLAY_TIMEOUT, "write of REPLAY_TIMEOUT");
    check_pslverr_now(1'b0, CNT_RX_FLITS, "read of a counter");
    apb.read(ID, value, error);
    if (error || value != ID_VALUE) fail("ID not readable while the link domain is in reset");
    link_cycles(50);

    // release on an APB edge and access in that very cycle
    @(negedge apb_clk);
    link_rst_n = 1'b1;
    apb.access(1'b0, REPLAY_TIMEOUT, '0, value, error);
    note($sformatf("read right after the link reset: 0x%08x, pslverr %0d, %0d wait states", value, error, apb.waits));
    if (error && value != 0) fail("read data with apb_pslverr right after the link reset");
    if (!error && value != 32'd1500) fail($sformatf("REPLAY_TIMEOUT reads %0d right after the link reset", value));
    wait_link_registers("after the link reset");

    wait_run(3000, "after the link reset");
    expect_reg(CTRL, 32'h1, 32'h1, "CTRL sent again after the link reset");
    expect_reg(REPLAY_TIMEOUT, 32'hffff, 32'd1500, "REPLAY_TIMEOUT sent again after the link reset");
    expect_reg(CNT_LINK_RESTARTS, '1, 0, "restarts after its own reset");
    if (sink.abandon_allowed) fail("flit cut by the link reset was not seen at fab_rx");
    if (partner.init_requests_seen == 0) fail("no init request after the link reset");
    link_cycles(1500);

    // both ends restart together: one exchange, no further init requests
    allow_loss();
    sink.abandon_allowed = 1'b1;
    @(negedge link_clk);
    link_rst_n = 1'b0;
    partner.restart_link();
    link_cycles(20);
    @(negedge apb_clk);
    link_rst_n = 1'b1;
    wait_link_registers("after the second link reset");
    wait_run(3000, "after restarting both ends");
    restarts = partner.init_requests_seen;
    link_cycles(1000);
    if (partner.init_requests_seen != restarts) fail("init requests go on after both ends run");
    expect_reg(CNT_LINK_RESTARTS, '1, 0, "restarts when both ends restart together");

    // partner restarts alone
    allow_loss();
    partner.restart_link();
    link_cycles(400);
    wait_run(3000, "after the partner restarts");
    expect_reg(CNT_LINK_RESTARTS, '1, 1, "restarts on the partner's init request");
    link_cycles(1000);

    // every counter away from zero before the last resets
    partner.send_channel.plan(misti_tb_channel::PATTERN, 0);
    partner.send_channel.plan(misti_tb_channel::CRC_ONLY);
    link_cycles(300);
    partner.ack_lag = 8;
    link_cycles(200);
    partner.request_pending = 1'b1;
    link_cycles(200);
    partner.ack_lag = 0;
    set_timeout(150);
    partner.ack_hold_value = partner.expected;
    partner.ack_hold = 1'b1;
    link_cycles(500);
    partner.ack_hold = 1'b0;
    set_timeout(1500);
    partner.replay_timeout = 200;
    partner.receive_channel.drop_percent = 100;
    link_cycles(500);
    partner.receive_channel.drop_percent = 0;
    partner.replay_timeout = 1500;
    sink.hold_low = 1'b1;
    link_cycles(600);
    sink.hold_low = 1'b0;
    link_cycles(600);
    partner.send_channel.errors_per_codeword = 0;
    for (int i = 0; i < 10; i++) begin
      read_reg(CNT_TX_FLITS + 12'(4 * i), value);
      if (value == 0) fail($sformatf("counter 0x%03x still 0 before the link resets", CNT_TX_FLITS + 12'(4 * i)));
    end

    // link reset while a counter read waits on the handshake, at three points of its wait
    cut_accesses = 0;
    for (int delay = 1; delay <= 3; delay++) begin
      allow_loss();
      sink.abandon_allowed = 1'b1;
      done = 1'b0;
      fork
        begin
          @(negedge apb_clk);
          apb.access(1'b0, CNT_TX_FLITS, '0, value, error);
          done = 1'b1;
        end
        begin
          @(negedge apb_clk);
          repeat (delay) @(negedge apb_clk);
          @(negedge link_clk);
          waiting = !done && apb_penable && !apb_pready;
          reset_at = $realtime;
          link_rst_n = 1'b0;
        end
      join

      // The APB side hears of the reset through a two-stage synchronizer, so an access whose
      // apb_pready rises on one of the two APB edges after the reset may still return its data.
      // The access returns 15 ns after the edge that raised apb_pready.
      late = waiting && $realtime - 15.0 - reset_at > 20.0;
      if (late) begin
        cut_accesses++;
        if (!error || value != 0) fail($sformatf("read cut by the link reset returns 0x%08x with pslverr %0d", value, error));
      end
      note($sformatf("link reset %0d APB cycles into a counter read (%s): 0x%08x, pslverr %0d, %0d wait states",
                     delay, late ? "cut" : "completing", value, error, apb.waits));
      tx_base = generated[TO_PARTNER];
      rx_base = delivered[TO_FABRIC];
      repeat (4) @(negedge apb_clk);
      @(negedge apb_clk);
      link_rst_n = 1'b1;
      wait_link_registers("after a link reset inside an access");
      wait_run(3000, "after a link reset inside an access");
      link_cycles(600);
    end
    if (cut_accesses == 0) fail("no link reset fell while an access waited on the handshake");
    reset_under_slow_apb(tx_base, rx_base);

    // counters start again from zero at the link reset
    drain(3000);
    expect_counters('{int'(generated[TO_PARTNER] - tx_base), int'(delivered[TO_FABRIC] - rx_base), 0, 0, 0, 0, 0, 0, 0, 0},
                    "counters since the last link reset");
    note($sformatf("flits lost to restarts: %0d to the partner, %0d to the fabric", lost[TO_PARTNER], lost[TO_FABRIC]));
    final_checks("link_reset");
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    bit error;
    bring_up();
    traffic(1, 1);
    partner.send_channel.errors_per_codeword = 2;
    link_cycles(1000);

    // reset during a wait state of a counter read
    fork
      begin
        @(negedge apb_clk);
        apb.access(1'b0, CNT_RX_FLITS, '0, value, error);
      end
      begin
        @(negedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
      end
    join_any
    disable fork;
    apb.psel = 1'b0;
    apb.penable = 1'b0;
    repeat (8) @(negedge apb_clk);

    // access right after the release
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb.access(1'b0, CTRL, '0, value, error);
    note($sformatf("read right after the APB reset: 0x%08x, pslverr %0d, %0d wait states", value, error, apb.waits));
    if (error || value[0] != 1'b1) fail("CTRL lost or unreadable after an APB reset");
    set_timeout(1800);
    expect_reg(REPLAY_TIMEOUT, 32'hffff, 32'd1800, "REPLAY_TIMEOUT after the APB reset");
    expect_reg(ID, '1, ID_VALUE, "ID after the APB reset");
    expect_reg(LINK_STATUS, 32'h3, STATE_RUN, "link state after the APB reset");
    link_cycles(1000);
    partner.send_channel.errors_per_codeword = 0;
    drain(3000);
    if (lost[TO_PARTNER] != 0 || lost[TO_FABRIC] != 0) fail("flits lost over an APB reset");
    expect_counters('{int'(generated[TO_PARTNER]), int'(delivered[TO_FABRIC]), partner.send_channel.corrected_codewords, 0, 0, 0, 0, 0, 0, 0},
                    "apb_reset");
    final_checks("apb_reset");
  endtask

  task automatic run_bist_once(input int limit, output logic [31:0] status);
    int waited;
    misti_tb_fault_pkg::bist_running = 1'b1;
    apb.write_ok(BIST_CTRL, 32'h1);
    waited = 0;
    forever begin
      read_reg(BIST_STATUS, status);
      if (!status[0]) break;
      link_cycles(200);
      waited += 200;
      if (waited > limit) begin
        fail("BIST run does not finish");
        break;
      end
    end
    misti_tb_fault_pkg::bist_running = 1'b0;
  endtask

  task automatic run_bist();
    logic [31:0] status;
    longint started;
    int crc_failures;

    // passing run right after reset
    started = cycle;
    run_bist_once(20000, status);
    note($sformatf("BIST run took about %0d cycles, status 0x%08x", cycle - started, status));
    if (status[3:0] != 4'b1010 || status[27:16] != 0) fail($sformatf("clean BIST run reports 0x%08x", status));
    expect_reg(BIST_CTRL, '1, 0, "BIST_CTRL read");

    // refused while flits are outstanding
    bring_up();
    traffic(1, 1);
    partner.ack_hold_value = partner.expected;
    partner.ack_hold = 1'b1;
    link_cycles(300);
    apb.write_ok(BIST_CTRL, 32'h1);
    link_cycles(50);
    read_reg(BIST_STATUS, status);
    if (status[2:0] != 3'b110) fail($sformatf("BIST request with flits outstanding gives status 0x%08x", status));
    partner.ack_hold = 1'b0;
    link_cycles(500);

    // disable, then a run with a fault in replay macro 5 and in receive macro 2
    traffic(0, 0);
    link_cycles(300);
    allow_loss();
    note("disabling the link");
    apb.write_ok(CTRL, 32'h0);
    note("link disabled");
    link_cycles(50);
    misti_tb_fault_pkg::replay_fault_macro = 5;
    misti_tb_fault_pkg::replay_fault_bit = 17;
    misti_tb_fault_pkg::replay_fault_enable = 1'b1;
    misti_tb_fault_pkg::rx_fault_macro = 2;
    misti_tb_fault_pkg::rx_fault_bit = 40;
    misti_tb_fault_pkg::rx_fault_enable = 1'b1;
    run_bist_once(20000, status);
    misti_tb_fault_pkg::replay_fault_enable = 1'b0;
    misti_tb_fault_pkg::rx_fault_enable = 1'b0;
    if (status[3:0] != 4'b0010 || status[27:16] != 12'h420) fail($sformatf("BIST with faults in macros 5 and rx 2 reports 0x%08x", status));
    run_bist_once(20000, status);
    if (status[3:0] != 4'b1010 || status[27:16] != 0) fail($sformatf("BIST after the faults are gone reports 0x%08x", status));

    // traffic after BIST: no test pattern may come out as payload
    apb.write_ok(CTRL, 32'h1);
    wait_run(3000, "after BIST");
    set_timeout(500);
    traffic(1, 1);
    link_cycles(1500);

    // a replayed beat read wrong from replay macro 3 fails the partner's CRC until the fault goes
    partner.expect_clean = 1'b0;
    crc_failures = partner.received_crc_fail;
    misti_tb_fault_pkg::replay_fault_macro = 3;
    misti_tb_fault_pkg::replay_fault_bit = 9;
    misti_tb_fault_pkg::replay_fault_enable = 1'b1;
    partner.receive_channel.plan(misti_tb_channel::LOSE);
    link_cycles(1200);
    misti_tb_fault_pkg::replay_fault_enable = 1'b0;
    if (partner.received_crc_fail == crc_failures) fail("replayed flit with a faulty stored beat passed the partner's CRC");
    note($sformatf("partner saw %0d CRC failures on replayed flits", partner.received_crc_fail - crc_failures));
    link_cycles(1500);
    partner.expect_clean = 1'b1;
    drain(4000);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit error;
    logic [11:0] unmapped [5] = '{12'h018, 12'h01c, 12'h048, 12'h100, 12'hffc};
    logic [11:0] read_only [5] = '{ID, LINK_STATUS, BIST_STATUS, CNT_TX_FLITS, CNT_DUPLICATES};
    int sent;
    int starts;
    int timeouts;

    // reset values
    expect_reg(ID, '1, ID_VALUE, "ID");
    expect_reg(12'h003, '1, ID_VALUE, "ID with address bits 1:0 set");
    checks.expect_down = 1'b1;
    expect_reg(CTRL, '1, 0, "CTRL reset value");
    expect_reg(REPLAY_TIMEOUT, '1, 32'd2048, "REPLAY_TIMEOUT reset value");
    expect_reg(LINK_STATUS, '1, 0, "LINK_STATUS reset value");
    expect_reg(BIST_CTRL, '1, 0, "BIST_CTRL reads");
    expect_reg(BIST_STATUS, '1, 0, "BIST_STATUS reset value");
    for (int i = 0; i < 10; i++) expect_reg(CNT_TX_FLITS + 12'(4 * i), '1, 0, "counter reset value");

    // unmapped and read-only
    foreach (unmapped[i]) begin
      apb.read(unmapped[i], value, error);
      if (!error) fail($sformatf("read of unmapped 0x%03x without apb_pslverr", unmapped[i]));
      apb.write(unmapped[i], 32'hffff_ffff, error);
      if (!error) fail($sformatf("write of unmapped 0x%03x without apb_pslverr", unmapped[i]));
    end
    foreach (read_only[i]) begin
      apb.write(read_only[i], 32'hffff_ffff, error);
      if (!error) fail($sformatf("write of read-only 0x%03x without apb_pslverr", read_only[i]));
    end
    expect_reg(ID, '1, ID_VALUE, "ID after a write");
    expect_reg(LINK_STATUS, '1, 0, "LINK_STATUS after a write");
    expect_reg(BIST_STATUS, '1, 0, "BIST_STATUS after a write");
    expect_reg(CNT_TX_FLITS, '1, 0, "counter after a write");

    // read and write
    apb.write_ok(REPLAY_TIMEOUT, 32'hffff_abcd);
    expect_reg(REPLAY_TIMEOUT, '1, 32'habcd, "REPLAY_TIMEOUT written, unused bits ignored");
    apb.write_ok(REPLAY_TIMEOUT + 12'h2, 32'd300);
    timeout_value = 16'd300;
    expect_reg(REPLAY_TIMEOUT, '1, 32'd300, "REPLAY_TIMEOUT written with address bits 1:0 set");
    apb.write_ok(CTRL, 32'hffff_fffe);
    expect_reg(CTRL, '1, 0, "CTRL written with unused bits set");
    expect_reg(REPLAY_TIMEOUT, '1, 32'd300, "REPLAY_TIMEOUT holds over a CTRL write");
    expect_reg(LINK_STATUS, '1, 0, "LINK_STATUS while disabled");

    // counters over known events
    checks.expect_down = 1'b0;
    bring_up();
    expect_reg(LINK_STATUS, 32'h3, STATE_RUN, "LINK_STATUS state");
    snapshot();
    traffic(2, 2);
    partner.send_channel.errors_per_codeword = 1;
    link_cycles(400);
    partner.send_channel.errors_per_codeword = 2;
    link_cycles(400);
    partner.send_channel.errors_per_codeword = 0;
    link_cycles(100);
    expect_delta(CNT_CORRECTED, partner.send_channel.corrected_codewords, "CNT_CORRECTED");
    partner.send_channel.plan(misti_tb_channel::PATTERN, 0);
    link_cycles(200);
    partner.send_channel.plan(misti_tb_channel::PATTERN, 16);
    link_cycles(200);
    partner.send_channel.plan(misti_tb_channel::CRC_ONLY);
    link_cycles(200);
    drain(2000);
    expect_delta(CNT_UNCORRECTABLE, 1, "CNT_UNCORRECTABLE");
    expect_delta(CNT_CRC_FAIL, 2, "CNT_CRC_FAIL");
    expect_delta(CNT_TX_FLITS, int'(generated[TO_PARTNER]), "CNT_TX_FLITS");
    expect_delta(CNT_RX_FLITS, int'(delivered[TO_FABRIC]), "CNT_RX_FLITS");
    expect_delta(CNT_DROPPED, 0, "CNT_DROPPED");
    expect_reg(LINK_STATUS, 32'h10_7f03, STATE_RUN, "LINK_STATUS when idle");

    // requests: acknowledges held back so that each request replays
    snapshot();
    traffic(1, 0);
    partner.ack_lag = 8;
    link_cycles(300);
    sent = partner.requests_sent;
    for (int i = 0; i < 3; i++) begin
      partner.request_pending = 1'b1;
      link_cycles(300);
    end
    expect_delta(CNT_REPLAYS, partner.requests_sent - sent, "CNT_REPLAYS");
    partner.ack_lag = 0;

    // timer: acknowledges held, so replays every 300 cycles
    starts = partner.replay_starts_seen;
    partner.ack_hold_value = partner.expected;
    partner.ack_hold = 1'b1;
    link_cycles(800);
    read_reg(LINK_STATUS, value);
    if (value[14:8] > 64 || partner.expected - partner.ack_hold_value - longint'(value[14:8]) > 2 ||
        longint'(value[14:8]) > partner.expected - partner.ack_hold_value) begin
      fail($sformatf("LINK_STATUS outstanding %0d, partner holds %0d of them", value[14:8], partner.expected - partner.ack_hold_value));
    end
    begin
      bit active;
      active = 1'b0;
      for (int i = 0; i < 20 && !active; i++) begin
        read_reg(LINK_STATUS, value);
        active = value[20];
      end
      if (!active) fail("LINK_STATUS never shows a replay during timer replays");
    end
    link_cycles(800);
    partner.ack_hold = 1'b0;
    link_cycles(300);
    counter_delta(CNT_TIMEOUTS, timeouts);
    note($sformatf("timeouts %0d, replays seen %0d", timeouts, partner.replay_starts_seen - starts));
    if (timeouts < 3 || timeouts != partner.replay_starts_seen - starts) fail($sformatf("CNT_TIMEOUTS %0d for %0d replays seen", timeouts, partner.replay_starts_seen - starts));

    // timer off
    set_timeout(0);
    snapshot();
    partner.ack_hold_value = partner.expected;
    partner.ack_hold = 1'b1;
    link_cycles(1500);
    partner.ack_hold = 1'b0;
    expect_delta(CNT_TIMEOUTS, 0, "CNT_TIMEOUTS with the timer off");
    set_timeout(2048);

    // duplicates: the partner hears nothing, so its timer replays flits the port holds
    snapshot();
    traffic(0, 1);
    link_cycles(200);
    sent = partner.sent_replayed;
    partner.receive_channel.drop_percent = 100;
    link_cycles(1800);
    partner.receive_channel.drop_percent = 0;
    link_cycles(600);
    expect_delta(CNT_DUPLICATES, partner.sent_replayed - sent, "CNT_DUPLICATES");

    // drops during a long stall, and a restart from the partner
    sink.hold_low = 1'b1;
    link_cycles(600);
    sink.hold_low = 1'b0;
    counter_delta(CNT_DROPPED, timeouts);
    if (timeouts == 0) fail("CNT_DROPPED still 0 after a long stall");
    allow_loss();
    partner.restart_link();
    link_cycles(300);
    wait_run(3000, "after the partner restarts");
    expect_delta(CNT_LINK_RESTARTS, 1, "CNT_LINK_RESTARTS");
    drain(3000);
    final_checks("registers");
  endtask

  // Main sequence
  string test_name;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    misti_tb_code_pkg::build_tables();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    check_vectors();

    link_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    link_rst_n = 1'b1;
    misti_tb_fault_pkg::access_checks = 1'b1;

    // the APB side learns of the link reset release through a synchronizer
    repeat (20) @(negedge apb_clk);
    note($sformatf("run %s, link clock %0.3f ns", test_name, link_period));

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "errors": run_errors();
      "rollback": run_rollback();
      "replay": run_replay();
      "backpressure": run_backpressure();
      "link_reset": run_link_reset();
      "apb_reset": run_apb_reset();
      "bist": run_bist();
      "registers": run_registers();
      "protocol": run_protocol();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    int total;
    note($sformatf("flits delivered: %0d to the partner, %0d to the fabric, %0d marked bad, %0d cycles",
                   delivered[TO_PARTNER], delivered[TO_FABRIC], sink.bad_flits, cycle));
    note($sformatf("partner sent %0d new, %0d replayed, %0d null, %0d init; got %0d good, %0d bad (%0d CRC), %0d duplicates",
                   partner.sent_new, partner.sent_replayed, partner.sent_null, partner.sent_init,
                   partner.received_good, partner.received_bad, partner.received_crc_fail, partner.received_duplicates));
    note($sformatf("partner requests %0d sent, %0d received; %0d timeouts, %0d restarts (%0d asked by the port), %0d unacknowledged flits dropped by restarts",
                   partner.requests_sent, partner.requests_received, partner.timeouts, partner.restarts,
                   partner.restarts_by_request, partner.lost_on_restart));
    note($sformatf("port sent %0d flits and %0d fabric grants; fab_rx %0d good, %0d abandoned",
                   checks.phy_flits, source.grants, sink.good_flits, sink.abandoned));
    total = failures + misti_tb_fault_pkg::access_failures;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in run %s", total, test_name);
    end
    $finish;
  endtask

  // Watchdog and early stop
  initial begin
    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
      end
      wait (failures + misti_tb_fault_pkg::access_failures >= 20);
    join_any
    finish_run();
  end

endmodule
