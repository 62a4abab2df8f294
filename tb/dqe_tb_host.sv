module dqe_tb_host
  import dqe_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [7:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [7:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  dqe_tb_memory memory;

  // behaviour
  int latency_min = 16;
  int latency_max = 64;
  int arready_percent = 100;
  bit arready_low = 0;
  int arready_every = 1;
  bit hold = 0;
  bit hold_last = 0;
  bit interleave = 1;
  bit in_order = 0;

  // reads accepted and not finished, and the one on the bus
  int read_serial[$];
  logic [7:0] read_id[$];
  logic [57:0] read_address[$];
  longint read_due[$];
  int read_beat[$];
  bit read_stale[$];
  int bus_serial = -1;
  bit bus_busy = 0;
  int serial = 0;
  longint cycle = 0;
  int outstanding_peak = 0;
  longint beats_sent = 0;

  initial begin
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
  end

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (read_stale[i]) begin
      if (!read_stale[i]) count++;
    end
    return count;
  endfunction

  function automatic bit idle();
    return read_serial.size() == 0 && !bus_busy;
  endfunction

  function automatic void add(logic [7:0] id, logic [57:0] address, longint due, int beat, bit stale);
    read_serial.push_back(serial);
    read_id.push_back(id);
    read_address.push_back(address);
    read_due.push_back(due);
    read_beat.push_back(beat);
    read_stale.push_back(stale);
    serial++;
  endfunction

  function automatic void remove(int index);
    read_serial.delete(index);
    read_id.delete(index);
    read_address.delete(index);
    read_due.delete(index);
    read_beat.delete(index);
    read_stale.delete(index);
  endfunction

  // a beat for an ID with no read outstanding; its data is that of a ring
  // that no queue uses, so a beat that is taken shows up at the consumer
  function automatic void inject_stale(int id, int beats);
    add(8'(id), memory.block_address(id, 255, 0), 0, 2 - beats, 1'b1);
  endfunction

  function automatic int pick();
    int candidates[$];
    for (int i = 0; i < read_serial.size(); i++) begin
      if (read_due[i] <= cycle && (!hold || read_stale[i]) && !(hold_last && !read_stale[i] && read_beat[i] == 1)) begin
        if (!interleave && read_beat[i] == 1) return i;
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) return -1;
    if (in_order) return candidates[0];
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      read_serial.delete();
      read_id.delete();
      read_address.delete();
      read_due.delete();
      read_beat.delete();
      read_stale.delete();
      bus_busy = 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin
      if (arvalid && arready) begin
        add(arid, araddr[63:6], cycle + longint'(random_range(latency_min, latency_max)), 0, 1'b0);
        if (outstanding() > outstanding_peak) outstanding_peak = outstanding();
      end

      if (rvalid && rready) begin
        int found;
        beats_sent++;
        found = -1;
        for (int i = 0; i < read_serial.size(); i++) begin
          if (read_serial[i] == bus_serial) found = i;
        end
        if (found >= 0) begin
          if (read_beat[found] == 1) begin
            remove(found);
          end else begin
            read_beat[found] = 1;
          end
        end
        bus_busy = 0;
      end

      if (!bus_busy) begin
        int chosen;
        chosen = pick();
        if (chosen >= 0) begin
          bus_serial = read_serial[chosen];
          bus_busy = 1;
          rvalid <= 1'b1;
          rid <= read_id[chosen];
          rdata <= memory.beat(read_address[chosen], read_beat[chosen]);
          rresp <= read_stale[chosen] ? 2'b00 : memory.response(read_address[chosen], read_beat[chosen]);
          rlast <= read_beat[chosen] == 1;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      arready <= !arready_low && cycle % arready_every == 0 && random_range(1, 100) <= arready_percent;
    end
  end

endmodule
