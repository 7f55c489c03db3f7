// ---------------------------------------------------------------------------
// pse_tb_axi_memory.sv  Scheduler and table memory on the AXI4 port
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module pse_tb_axi_memory (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [51:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,

  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,

  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [51:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  import pse_tb_pkg::*;

  typedef struct {
    bit [5:0]  id;
    bit [51:0] address;
  } address_beat_t;

  typedef struct {
    bit [5:0]   id;
    bit [51:0]  address;
    bit [127:0] snapshot;
    longint     due;
    realtime    taken_at;
    bit [1:0]   response;
  } read_t;

  typedef struct {
    bit [5:0] id;
    bit       error;
    longint   due;
  } response_t;

  longint        cycle;
  address_beat_t aw_queue [$];
  bit [127:0]    w_queue  [$];
  response_t     b_queue  [$];
  read_t         reads    [$];

  // Previous cycle's channel state, for the valid/ready rules
  logic          aw_waiting;
  logic          w_waiting;
  logic          ar_waiting;
  logic [65:0]   aw_held;
  logic [127:0]  w_held;
  logic [65:0]   ar_held;
  longint        arvalid_since;
  int            aw_started;
  int            w_started;

  // Ready outputs, which fall with core_rst_n: the scheduler in reset
  // accepts nothing, so a write that it took is one that the engine saw taken
  logic          aw_ready;
  logic          w_ready;
  logic          ar_ready;

  assign axi_awready = aw_ready && core_rst_n;
  assign axi_wready  = w_ready && core_rst_n;
  assign axi_arready = ar_ready && core_rst_n;

  // -------------------------------------------------------------------------
  // Faults and delays of single reads, set by the tests
  // -------------------------------------------------------------------------
  // The next error_count[A] reads of address A are answered with
  // error_code[A] (SLVERR when none is given), and the next read of A with
  // an entry in slow_read waits that many cycles instead of the drawn
  // latency. read_error_percent answers that share of all reads with SLVERR
  // or DECERR.
  int            error_count [bit [51:0]];
  bit [1:0]      error_code  [bit [51:0]];
  int            slow_read   [bit [51:0]];
  int            read_error_percent = 0;

  // A lasting fault: every read of address A taken before memory cycle
  // fault_until[A] is answered with fault_code[A] (SLVERR when none is
  // given). The fault ends by itself, so a test that waits on it cannot hang.
  longint        fault_until [bit [51:0]];
  bit [1:0]      fault_code  [bit [51:0]];

  function automatic void start_fault(bit [51:0] address, int cycles, bit [1:0] code = 2'b10);
    fault_until[address] = cycle + cycles;
    fault_code[address]  = code;
  endfunction

  function automatic bit fault_active(bit [51:0] address);
    return fault_until.exists(address) && cycle < fault_until[address];
  endfunction

  function automatic void end_fault(bit [51:0] address);
    fault_until.delete(address);
    fault_code.delete(address);
  endfunction

  function automatic void clear_faults();
    fault_until.delete();
    fault_code.delete();
  endfunction

  // A slow read already taken is answered from this cycle on
  function automatic void answer_now(bit [51:0] address);
    foreach (reads[i]) begin
      if (reads[i].address == address && reads[i].due > cycle) begin
        reads[i].due = cycle;
      end
    end
  endfunction

  initial begin
    aw_ready    = 1'b0;
    w_ready     = 1'b0;
    ar_ready    = 1'b0;
    axi_bvalid  = 1'b0;
    axi_bid     = '0;
    axi_bresp   = '0;
    axi_rvalid  = 1'b0;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    cycle       = 0;
    aw_waiting  = 1'b0;
    w_waiting   = 1'b0;
    ar_waiting  = 1'b0;
    aw_started  = 0;
    w_started   = 0;
  end

  // A write presented on AW and not yet taken, or taken on AW with its W
  // still missing, after this cycle's handshakes
  function automatic bit write_waiting(bit [51:0] address);
    if (axi_awvalid && !axi_awready && axi_awaddr == address) begin
      return 1'b1;
    end
    for (int i = w_queue.size(); i < aw_queue.size(); i++) begin
      if (aw_queue[i].address == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit id_outstanding(bit [5:0] id);
    foreach (reads[i]) begin
      if (reads[i].id == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    if (!core_rst_n) begin
      // The scheduler shares the core reset, so everything in flight is lost
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      reads.delete();
      reads_outstanding  = 0;
      writes_outstanding = 0;
      aw_waiting  <= 1'b0;
      w_waiting   <= 1'b0;
      ar_waiting  <= 1'b0;
      aw_started  = 0;
      w_started   = 0;
      aw_ready    <= 1'b0;
      w_ready     <= 1'b0;
      ar_ready    <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_rvalid  <= 1'b0;
    end
    else begin
      // ---------------------------------------------------------------------
      // Valid/ready rules on the engine's channels
      // ---------------------------------------------------------------------
      if (aw_waiting && (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen[2:0], axi_awsize, axi_awburst} != aw_held)) begin
        fail("AW valid or payload changed before awready");
      end
      if (w_waiting && (!axi_wvalid || axi_wdata != w_held)) begin
        fail("W valid or data changed before wready");
      end
      if (ar_waiting && (!axi_arvalid || {axi_arid, axi_araddr, axi_arlen[2:0], axi_arsize, axi_arburst} != ar_held)) begin
        fail("AR valid or payload changed before arready");
      end
      aw_waiting <= axi_awvalid && !axi_awready;
      w_waiting  <= axi_wvalid && !axi_wready;
      ar_waiting <= axi_arvalid && !axi_arready;
      aw_held    <= {axi_awid, axi_awaddr, axi_awlen[2:0], axi_awsize, axi_awburst};
      w_held     <= axi_wdata;
      ar_held    <= {axi_arid, axi_araddr, axi_arlen[2:0], axi_arsize, axi_arburst};

      if (axi_awvalid && !axi_awready) stall_aw++;
      if (axi_wvalid && !axi_wready)   stall_w++;
      if (axi_arvalid && !axi_arready) stall_ar++;
      if (axi_bvalid && !axi_bready)   stall_b++;
      if (axi_rvalid && !axi_rready)   stall_r++;

      // The engine raises awvalid and wvalid together for each write
      if (axi_awvalid && !aw_waiting) aw_started++;
      if (axi_wvalid && !w_waiting)   w_started++;
      if (aw_started != w_started) begin
        fail($sformatf("awvalid and wvalid started apart (%0d AW, %0d W)", aw_started, w_started));
        w_started = aw_started;
      end

      // ---------------------------------------------------------------------
      // Write address and data
      // ---------------------------------------------------------------------
      if (axi_awvalid && axi_awready) begin
        address_beat_t beat;
        beat.id      = axi_awid;
        beat.address = axi_awaddr;
        aw_queue.push_back(beat);
        aw_count++;
        if (axi_awlen != 0 || axi_awsize != 3'd4 || axi_awburst != 2'b01) begin
          fail($sformatf("AW len %0d size %0d burst %0d, expected one 16-byte INCR beat", axi_awlen,
                         axi_awsize, axi_awburst));
        end
        if (axi_awid != 0) begin
          fail($sformatf("AW id %0d, every entry write carries id 0", axi_awid));
        end
        if (axi_awaddr[3:0] != 0) begin
          fail($sformatf("AW address %h not 16-byte aligned", axi_awaddr));
        end
      end
      if (axi_wvalid && axi_wready) begin
        w_queue.push_back(axi_wdata);
        if (axi_wstrb != 16'hFFFF || !axi_wlast) begin
          fail($sformatf("W strb %h last %0d, expected all ones and last", axi_wstrb, axi_wlast));
        end
      end

      // A write takes effect once both handshakes are done
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        address_beat_t beat;
        write_record_t record;
        response_t     response;
        beat = aw_queue.pop_front();
        record.address     = beat.address;
        record.data        = w_queue.pop_front();
        record.id          = beat.id;
        record.accepted_at = $realtime;
        memory_image[beat.address] = record.data;
        writes_unclaimed.push_back(record);
        response.id    = beat.id;
        response.error = (b_errors_pending > 0);
        if (b_errors_pending > 0) begin
          b_errors_pending--;
        end
        response.due = cycle + random_range(bvalid_delay_min, bvalid_delay_max);
        b_queue.push_back(response);
        writes_outstanding++;
      end

      // ---------------------------------------------------------------------
      // Write response, in order of acceptance
      // ---------------------------------------------------------------------
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp != 2'b00) begin
          b_errors_delivered++;
        end
        void'(b_queue.pop_front());
        writes_outstanding--;
        last_b_at = $realtime;
        axi_bvalid <= 1'b0;
      end
      if ((!axi_bvalid || axi_bready) && !hold_writes && b_queue.size() > 0 && b_queue[0].due <= cycle) begin
        axi_bvalid <= 1'b1;
        axi_bid    <= b_queue[0].id;
        axi_bresp  <= b_queue[0].error ? 2'b10 : 2'b00;
      end

      // ---------------------------------------------------------------------
      // Read address
      // ---------------------------------------------------------------------
      if (axi_arvalid && !ar_waiting) begin
        arvalid_since = cycle;
      end

      // No read of an entry while a write of it waits for its handshakes
      if (axi_arvalid && write_waiting(axi_araddr)) begin
        fail($sformatf("AR of %h presented while a write of it waits for AW or W", axi_araddr));
      end
      if (axi_arvalid && axi_arready) begin
        read_t        read;
        read_record_t record;
        int           latency;
        if (axi_arlen != 0 || axi_arsize != 3'd4 || axi_arburst != 2'b01) begin
          fail($sformatf("AR len %0d size %0d burst %0d, expected one 16-byte INCR beat", axi_arlen,
                         axi_arsize, axi_arburst));
        end
        if (axi_araddr[3:0] != 0) begin
          fail($sformatf("AR address %h not 16-byte aligned", axi_araddr));
        end
        if (axi_arid >= TRACKER_DEPTH) begin
          fail($sformatf("AR id %0d is not a tracker index", axi_arid));
        end
        if (id_outstanding(axi_arid) || (axi_rvalid && !axi_rready && axi_rid == axi_arid)) begin
          fail($sformatf("AR id %0d reused while its read is outstanding", axi_arid));
        end
        latency       = random_range(memory_latency_min, memory_latency_max);
        if (slow_read.exists(axi_araddr)) begin
          latency = slow_read[axi_araddr];
          slow_read.delete(axi_araddr);
        end
        read.id       = axi_arid;
        read.address  = axi_araddr;
        read.snapshot = memory_peek(axi_araddr);
        read.taken_at = $realtime;
        read.due      = (latency_from_arvalid ? arvalid_since : cycle) + latency - 1;
        read.response = 2'b00;

        // The answer of a faulted read is chosen here, so that the log
        // tells each read's response when the read is taken
        if (fault_active(axi_araddr)) begin
          read.response = fault_code.exists(axi_araddr) ? fault_code[axi_araddr] : 2'b10;
        end
        else if (error_count.exists(axi_araddr)) begin
          read.response = error_code.exists(axi_araddr) ? error_code[axi_araddr] : 2'b10;
          error_count[axi_araddr]--;
          if (error_count[axi_araddr] <= 0) begin
            error_count.delete(axi_araddr);
            error_code.delete(axi_araddr);
          end
        end
        else if (read_error_percent > 0 && chance(read_error_percent)) begin
          read.response = chance(50) ? 2'b11 : 2'b10;
        end
        reads.push_back(read);
        record.address     = axi_araddr;
        record.id          = axi_arid;
        record.accepted_at = $realtime;
        record.error       = read_error_address.exists(axi_araddr) || read.response != 2'b00;
        reads_log.push_back(record);
        ar_count++;
        reads_outstanding++;
        if (reads_outstanding > reads_outstanding_max) begin
          reads_outstanding_max = reads_outstanding;
        end
      end

      // ---------------------------------------------------------------------
      // Read data, earliest due first, any order across ids
      // ---------------------------------------------------------------------
      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
        reads_outstanding--;
        if (axi_rresp != 2'b00) begin
          r_errors_delivered++;
        end
      end
      if ((!axi_rvalid || axi_rready) && !hold_reads && reads.size() > 0 && !chance(rvalid_gap_percent)) begin
        int pick;
        pick = -1;
        foreach (reads[i]) begin
          if (reads[i].due <= cycle && (pick < 0 || reads[i].due < reads[pick].due)) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          axi_rvalid <= 1'b1;
          axi_rid    <= reads[pick].id;
          axi_rlast  <= 1'b1;
          // Stale mode answers with the word as it was when the read was taken
          axi_rdata  <= stale_reads ? reads[pick].snapshot : memory_peek(reads[pick].address);
          if (stale_reads && reads[pick].snapshot != memory_peek(reads[pick].address)) begin
            stale_answers++;
            $display("NOTE %0t ns: read id %0d of %h taken at %0t ns answered with %h, memory now holds %h",
                     $realtime, reads[pick].id, reads[pick].address, reads[pick].taken_at, reads[pick].snapshot,
                     memory_peek(reads[pick].address));
          end
          if (reads[pick].response != 2'b00) begin
            axi_rresp <= reads[pick].response;
          end
          else begin
            axi_rresp <= read_error_address.exists(reads[pick].address) ? 2'b10 : 2'b00;
          end
          reads.delete(pick);
        end
      end

      aw_ready <= chance(awready_percent);
      w_ready  <= chance(wready_percent);
      ar_ready <= chance(arready_percent);
    end
  end

endmodule
