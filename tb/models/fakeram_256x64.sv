// Simulation model of the kit's 256x64 single-port macro, with its Liberty pin names
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import misti_tb_fault_pkg::*;

  logic [63:0] memory [256];
  int macro;

  initial macro = misti_tb_fault_pkg::macro_number($sformatf("%m"));

  // Writes replace the word, and a read updates rd_out, which holds otherwise
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in] ^ fault_mask();
    end
  end

  // Macros 5 to 7 never use the spare word {s, 3}, which holds the CRC state in macro 4 only
  always @(posedge clk) begin
    if (ce_in && addr_in[1:0] == 2'b11 && macro >= 5 && macro <= 7 && checking()) begin
      access_fail($sformatf("replay macro %0d %s its unused spare word %0d", macro, we_in ? "writes" : "reads", addr_in));
    end
  end

  function automatic logic [63:0] fault_mask();
    logic [63:0] mask;
    mask = '0;
    if (misti_tb_fault_pkg::replay_fault_enable && misti_tb_fault_pkg::replay_fault_macro == macro) begin
      mask[misti_tb_fault_pkg::replay_fault_bit[5:0]] = 1'b1;
    end
    return mask;
  endfunction

endmodule
