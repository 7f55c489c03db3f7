// ---------------------------------------------------------------------------
// fakeregfile_64x64.sv  Simulation model of the two-clock 64 x 64 macro
// ---------------------------------------------------------------------------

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

  logic [63:0] mem [0:63];
  logic [63:0] read_word;
  logic        stuck;

  // Fault injection for the BIST failure test. +bist_fault=0 sticks the most
  // significant read bit at zero in the macro that holds command bits 63:0,
  // +bist_fault=1 in the one that holds bits 127:64 (instance name ending in
  // _hi). Command bits 63 and 127 are reserved in a configuration packet, so
  // the BIST packet itself still passes the queue. +bist_queue_fault=N does
  // the same beside a data or tag bank fault of +bist_fault.
  initial begin
    string path;
    int    fault_index;
    int    queue_index;
    int    half;
    path = $sformatf("%m");
    half = 0;
    for (int i = 0; i + 2 < path.len(); i++) begin
      if (path.substr(i, i + 2) == "_hi") begin
        half = 1;
      end
    end
    stuck = 1'b0;
    if ($value$plusargs("bist_fault=%d", fault_index)) begin
      stuck = (fault_index == half);
    end
    if ($value$plusargs("bist_queue_fault=%d", queue_index)) begin
      stuck = stuck || (queue_index == half);
    end
  end

  // Masked plain write, a set mask bit writes its data bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Registered read, output held while idle
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      read_word <= mem[raddr_in];
    end
  end

  assign rdata_out = {read_word[63] & ~stuck, read_word[62:0]};

endmodule
