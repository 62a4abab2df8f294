module dqe_tb_rf_activity (
  input logic        clk,
  input logic        read_enable,
  input logic        write_enable,
  input logic        read_clk,
  input logic        write_clk,
  input logic [63:0] read_data
);

  timeunit 1ns;
  timeprecision 1ps;

  string wrapper;
  initial begin
    wrapper = $sformatf("%m");
    wrapper = wrapper.substr(0, wrapper.len() - 15);
  end

  // access counts over the whole run
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    reads <= reads + read_enable;
    writes <= writes + write_enable;
  end

  // port clock edges against the enables of their cycle
  logic read_used = 1'b0;
  logic write_used = 1'b0;
  int unsigned read_edges = 0;
  int unsigned write_edges = 0;
  logic [63:0] held_data;
  bit held = 1'b0;

  always @(posedge clk) begin
    read_used <= read_enable;
    write_used <= write_enable;
  end

  always @(posedge read_clk) read_edges++;
  always @(posedge write_clk) write_edges++;

  // checked at the falling edge, after the rising one and its port edges have settled
  always @(negedge clk) begin
    assert (read_edges == int'(read_used))
      else $error("RF_GATING %s: %0d rclk edges in a cycle with read_enable %b", wrapper, read_edges, read_used);
    assert (write_edges == int'(write_used))
      else $error("RF_GATING %s: %0d wclk edges in a cycle with write_enable %b", wrapper, write_edges, write_used);
    assert (!held || read_used || read_data == held_data)
      else $error("RF_GATING %s: read_data changed from %h to %h with the read port idle", wrapper, held_data, read_data);
    read_edges = 0;
    write_edges = 0;
    held_data = read_data;
    held = 1'b1;
  end

  final $display("RF_ACCESS %s reads %0d writes %0d cycles %0d ns %.3f", wrapper, reads, writes, cycles, $realtime);

endmodule

bind dqe_rf_64x64 dqe_tb_rf_activity u_rf_activity (
  .clk          (clk),
  .read_enable  (read_enable),
  .write_enable (write_enable),
  .read_clk     (read_clk),
  .write_clk    (write_clk),
  .read_data    (read_data)
);

bind dqe_rf_128x64 dqe_tb_rf_activity u_rf_activity (
  .clk          (clk),
  .read_enable  (read_enable),
  .write_enable (write_enable),
  .read_clk     (read_clk),
  .write_clk    (write_clk),
  .read_data    (read_data)
);
