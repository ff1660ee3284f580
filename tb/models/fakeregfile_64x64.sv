// Simulation model of the kit's 64x64 two-port register file, with its Liberty pin names
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  import misti_tb_fault_pkg::*;

  logic [63:0] memory [64];
  int macro;

  initial macro = misti_tb_fault_pkg::macro_number($sformatf("%m"));

  // Masked bits (wmask_in high) are replaced
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // A read of the address being written returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] ^ fault_mask();
    end
  end

  // Each stored beat is read at most once for every write, so a read needs a write since the
  // last read of that word. Stamps are twice the time for reads and one more for writes, which
  // puts a write after a read on the same edge, and a BIST write leaves the word unwritten.
  longint read_stamp [64];
  longint write_stamp [64];

  initial begin
    foreach (read_stamp[i]) read_stamp[i] = 0;
    foreach (write_stamp[i]) write_stamp[i] = -1;
  end

  always @(posedge wclk) begin
    if (wen_in) write_stamp[waddr_in] <= bist_running ? -1 : 2 * longint'($realtime * 1000.0) + 1;
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (checking() && write_stamp[raddr_in] < read_stamp[raddr_in]) begin
        access_fail($sformatf("receive macro %0d reads word %0d %s", macro, raddr_in,
                              write_stamp[raddr_in] < 0 ? "that no beat was written to" : "again without a new write"));
      end
      read_stamp[raddr_in] = 2 * longint'($realtime * 1000.0);
    end
  end

  function automatic logic [63:0] fault_mask();
    logic [63:0] mask;
    mask = '0;
    if (misti_tb_fault_pkg::rx_fault_enable && misti_tb_fault_pkg::rx_fault_macro == macro) begin
      mask[misti_tb_fault_pkg::rx_fault_bit[5:0]] = 1'b1;
    end
    return mask;
  endfunction

endmodule
