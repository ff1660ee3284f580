// Scan shift of every chain of the netlist at once, for scripts/scan_shift_sim
`timescale 1ns / 1ps

module misti_scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  // Clocks, and resets held released
  logic link_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic link_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // Functional inputs held low
  logic [255:0] phy_rx_data = '0;
  logic phy_rx_valid = 1'b0;
  logic phy_rx_start = 1'b0;
  logic phy_tx_ready = 1'b0;
  logic [255:0] fab_tx_data = '0;
  logic fab_tx_valid = 1'b0;
  logic fab_rx_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  // Shift mode
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [8:0] scan_in = '0;

  logic [255:0] phy_tx_data;
  logic phy_tx_valid;
  logic phy_tx_start;
  logic fab_tx_ready;
  logic [255:0] fab_rx_data;
  logic fab_rx_valid;
  logic fab_rx_start;
  logic fab_rx_last;
  logic fab_rx_bad;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [8:0] scan_out;

  misti_fec dut (.*);

  // Run settings
  int cycles;
  real link_period;
  real apb_period;
  logic [8:0] apb_chains;
  string stimulus_file;
  string trace_file;
  logic [8:0] stimulus [MAX_CYCLES];
  int trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("link_period_ns=%f", link_period)
        || !$value$plusargs("apb_period_ns=%f", apb_period) || !$value$plusargs("apb_chains=%b", apb_chains)
        || !$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "SCAN_SHIFT missing plusargs");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) $fatal(1, "SCAN_SHIFT %0d cycles out of range", cycles);
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) $fatal(1, "SCAN_SHIFT cannot write %s", trace_file);

    // Each chain takes a new bit with its clock low and is sampled just ahead of the rising edge,
    // so that the bit shifted in on cycle c comes out on cycle c + length.
    fork
      begin
        for (int cycle = 0; cycle < cycles; cycle++) begin
          for (int chain = 0; chain < 9; chain++) begin
            if (!apb_chains[chain]) scan_in[chain] = stimulus[cycle][chain];
          end
          #(link_period / 2);
          $fdisplay(trace, "link_clk %0d %b", cycle, scan_out);
          link_clk = 1'b1;
          #(link_period / 2);
          link_clk = 1'b0;
        end
      end
      // The APB edges fall a quarter period away from the link edges, as in any shift where
      // the two clocks are not derived from one source.
      begin
        #(apb_period / 4);
        for (int cycle = 0; cycle < cycles; cycle++) begin
          for (int chain = 0; chain < 9; chain++) begin
            if (apb_chains[chain]) scan_in[chain] = stimulus[cycle][chain];
          end
          #(apb_period / 2);
          $fdisplay(trace, "apb_clk %0d %b", cycle, scan_out);
          apb_clk = 1'b1;
          #(apb_period / 2);
          apb_clk = 1'b0;
        end
      end
    join

    $fclose(trace);
    $display("SCAN_SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
