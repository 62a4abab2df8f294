module dqe_rf_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // Each port's clock runs only in the cycles in which the port is used: a
  // register file's power is almost all on its clock pins. An idle read port
  // holds its data and an idle write port writes nothing, as before. The test
  // enable is held low: the register files are not on the scan chains, so
  // shift needs no edge at their clock pins, and in shift mode each gate
  // opens only where a shifting register sets its enable.
  logic read_clk;
  logic write_clk;

  dqe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  dqe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
