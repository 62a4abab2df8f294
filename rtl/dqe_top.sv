module dqe_top
  import dqe_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          ft_clk,
  input  logic                          ft_rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  input  logic                          scan_en,
  input  logic [TOP_CHAINS-1:0]         scan_in,
  output logic [TOP_CHAINS-1:0]         scan_out,

  output logic                          m_axi_arvalid,
  input  logic                          m_axi_arready,
  output logic [7:0]                    m_axi_arid,
  output logic [63:0]                   m_axi_araddr,
  output logic [7:0]                    m_axi_arlen,
  output logic [2:0]                    m_axi_arsize,
  output logic [1:0]                    m_axi_arburst,
  input  logic                          m_axi_rvalid,
  output logic                          m_axi_rready,
  input  logic [7:0]                    m_axi_rid,
  input  logic [255:0]                  m_axi_rdata,
  input  logic [1:0]                    m_axi_rresp,
  input  logic                          m_axi_rlast,

  input  logic [PORTS-1:0]              cons_req_valid,
  input  logic [PORTS*8-1:0]            cons_req_queue,
  input  logic [PORTS*4-1:0]            cons_req_credit,
  output logic [PORTS-1:0]              cons_valid,
  input  logic [PORTS-1:0]              cons_ready,
  output logic [PORTS*8-1:0]            cons_queue,
  output logic [PORTS*128-1:0]          cons_desc,

  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [15:0]                   cfg_addr,
  input  logic [63:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic                          cfg_error,
  output logic [63:0]                   cfg_rdata,

  input  logic [PBUF_BITS-1:0]          pbuf_in,
  output logic [PBUF_BITS-1:0]          pbuf_out
);

  localparam int SLICE_SCAN_BITS = SLICES * SLICE_CHAINS;

  // responses to the slices
  logic [SLICES-1:0]                       rsp_valid;
  logic [SLICES-1:0][LOCAL_QUEUE_BITS-1:0] rsp_queue;
  logic [SLICES-1:0]                       rsp_slot;
  logic [SLICES-1:0]                       rsp_last;
  logic [SLICES-1:0]                       rsp_error;
  logic [SLICES-1:0][BEAT_BITS-1:0]        rsp_data;

  // fetch requests from the slices
  logic [SLICES-1:0]                       fch_valid;
  logic [SLICES-1:0][LOCAL_QUEUE_BITS-1:0] fch_queue;
  logic [SLICES-1:0]                       fch_slot;
  logic [SLICES-1:0][BLOCK_ADDR_BITS-1:0]  fch_addr;
  logic [SLICES-1:0]                       fch_credit;

  // dequeue requests and descriptors
  logic [SLICES-1:0][PORTS-1:0]            deq_valid;
  logic [SLICES-1:0][PORTS*6-1:0]          deq_queue;
  logic [SLICES-1:0][PORTS*4-1:0]          deq_credit;
  logic [SLICES-1:0]                       out_valid;
  logic [SLICES-1:0][PORT_BITS-1:0]        out_port;
  logic [SLICES-1:0][LOCAL_QUEUE_BITS-1:0] out_queue;
  logic [SLICES-1:0][DESC_BITS-1:0]        out_desc;
  logic [SLICES-1:0]                       out_entry_credit;
  logic [SLICES-1:0][PORTS-1:0]            out_port_credit;

  // slice register accesses
  logic [SLICES-1:0]                       sreg_valid;
  logic [SLICES-1:0]                       sreg_write;
  logic [SLICES-1:0][SREG_ADDR_BITS-1:0]   sreg_addr;
  logic [SLICES-1:0][WORD_BITS-1:0]        sreg_wdata;
  logic [SLICES-1:0]                       sreg_ack;
  logic [SLICES-1:0]                       sreg_error;
  logic [SLICES-1:0][WORD_BITS-1:0]        sreg_rdata;

  // fetch grant and response beat
  logic                                    fetch_valid;
  logic                                    fetch_ready;
  logic [QUEUE_BITS-1:0]                   fetch_queue;
  logic                                    fetch_slot;
  logic [BLOCK_ADDR_BITS-1:0]              fetch_addr;
  logic                                    beat_valid;
  logic [QUEUE_BITS-1:0]                   beat_queue;
  logic                                    beat_slot;
  logic                                    beat_last;
  logic                                    beat_error;
  logic [BEAT_BITS-1:0]                    beat_data;

  // error reports
  logic                                    stale_beat;
  logic                                    error_block;
  logic [QUEUE_BITS-1:0]                   error_queue;
  logic [BLOCK_ADDR_BITS-1:0]              error_addr;

  // Core reset is registered once for the top's own logic and once beside
  // each slice's pin, so that no path runs from the pin into a slice. All the
  // core_clk logic and the reg_clk side's synchroniser see it one cycle late,
  // except the AXI read manager below.
  logic                                    core_reset_n;
  logic [SLICES-1:0]                       slice_reset_n;

  dqe_reset_stage u_core_reset (
    .core_clk  (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  dqe_reset_stage u_slice_reset0 (
    .core_clk  (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (slice_reset_n[0])
  );

  dqe_reset_stage u_slice_reset1 (
    .core_clk  (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (slice_reset_n[1])
  );

  dqe_reset_stage u_slice_reset2 (
    .core_clk  (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (slice_reset_n[2])
  );

  dqe_reset_stage u_slice_reset3 (
    .core_clk  (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (slice_reset_n[3])
  );

  // The AXI read manager takes the pin itself, as the host port does, so that
  // m_axi_arvalid is low after the first edge of the reset. It leaves reset one
  // cycle before the rest, while the fetch buffers are still empty and no beat
  // can have passed its input register.
  dqe_axi_read_manager u_axi_read_manager (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_queue   (fetch_queue),
    .fetch_slot    (fetch_slot),
    .fetch_addr    (fetch_addr),
    .beat_valid    (beat_valid),
    .beat_queue    (beat_queue),
    .beat_slot     (beat_slot),
    .beat_last     (beat_last),
    .beat_error    (beat_error),
    .beat_data     (beat_data),
    .stale_beat    (stale_beat),
    .error_block   (error_block),
    .error_queue   (error_queue),
    .error_addr    (error_addr)
  );

  dqe_fetch_arbiter u_fetch_arbiter (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .fch_valid    (fch_valid),
    .fch_queue    (fch_queue),
    .fch_slot     (fch_slot),
    .fch_addr     (fch_addr),
    .fch_credit   (fch_credit),
    .fetch_ready  (fetch_ready),
    .fetch_valid  (fetch_valid),
    .fetch_queue  (fetch_queue),
    .fetch_slot   (fetch_slot),
    .fetch_addr   (fetch_addr)
  );

  dqe_response_router u_response_router (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_queue (beat_queue),
    .beat_slot  (beat_slot),
    .beat_last  (beat_last),
    .beat_error (beat_error),
    .beat_data  (beat_data),
    .rsp_valid  (rsp_valid),
    .rsp_queue  (rsp_queue),
    .rsp_slot   (rsp_slot),
    .rsp_last   (rsp_last),
    .rsp_error  (rsp_error),
    .rsp_data   (rsp_data)
  );

  // consumer ports
  dqe_consumer_xbar u_consumer_xbar (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .cons_req_valid   (cons_req_valid),
    .cons_req_queue   (cons_req_queue),
    .cons_req_credit  (cons_req_credit),
    .cons_valid       (cons_valid),
    .cons_ready       (cons_ready),
    .cons_queue       (cons_queue),
    .cons_desc        (cons_desc),
    .deq_valid        (deq_valid),
    .deq_queue        (deq_queue),
    .deq_credit       (deq_credit),
    .out_valid        (out_valid),
    .out_port         (out_port),
    .out_queue        (out_queue),
    .out_desc         (out_desc),
    .out_entry_credit (out_entry_credit),
    .out_port_credit  (out_port_credit)
  );

  // register port
  dqe_register_port u_register_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_error   (cfg_error),
    .cfg_rdata   (cfg_rdata),
    .sreg_valid  (sreg_valid),
    .sreg_write  (sreg_write),
    .sreg_addr   (sreg_addr),
    .sreg_wdata  (sreg_wdata),
    .sreg_ack    (sreg_ack),
    .sreg_error  (sreg_error),
    .sreg_rdata  (sreg_rdata),
    .stale_beat  (stale_beat),
    .error_block (error_block),
    .error_queue (error_queue),
    .error_addr  (error_addr)
  );

  // slices
  dqe_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_queue        (rsp_queue[0]),
    .rsp_slot         (rsp_slot[0]),
    .rsp_last         (rsp_last[0]),
    .rsp_error        (rsp_error[0]),
    .rsp_data         (rsp_data[0]),
    .fch_valid        (fch_valid[0]),
    .fch_queue        (fch_queue[0]),
    .fch_slot         (fch_slot[0]),
    .fch_addr         (fch_addr[0]),
    .fch_credit       (fch_credit[0]),
    .deq_valid        (deq_valid[0]),
    .deq_queue        (deq_queue[0]),
    .deq_credit       (deq_credit[0]),
    .out_valid        (out_valid[0]),
    .out_port         (out_port[0]),
    .out_queue        (out_queue[0]),
    .out_desc         (out_desc[0]),
    .out_entry_credit (out_entry_credit[0]),
    .out_port_credit  (out_port_credit[0]),
    .sreg_valid       (sreg_valid[0]),
    .sreg_write       (sreg_write[0]),
    .sreg_addr        (sreg_addr[0]),
    .sreg_wdata       (sreg_wdata[0]),
    .sreg_ack         (sreg_ack[0]),
    .sreg_error       (sreg_error[0]),
    .sreg_rdata       (sreg_rdata[0])
  );

  dqe_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_queue        (rsp_queue[1]),
    .rsp_slot         (rsp_slot[1]),
    .rsp_last         (rsp_last[1]),
    .rsp_error        (rsp_error[1]),
    .rsp_data         (rsp_data[1]),
    .fch_valid        (fch_valid[1]),
    .fch_queue        (fch_queue[1]),
    .fch_slot         (fch_slot[1]),
    .fch_addr         (fch_addr[1]),
    .fch_credit       (fch_credit[1]),
    .deq_valid        (deq_valid[1]),
    .deq_queue        (deq_queue[1]),
    .deq_credit       (deq_credit[1]),
    .out_valid        (out_valid[1]),
    .out_port         (out_port[1]),
    .out_queue        (out_queue[1]),
    .out_desc         (out_desc[1]),
    .out_entry_credit (out_entry_credit[1]),
    .out_port_credit  (out_port_credit[1]),
    .sreg_valid       (sreg_valid[1]),
    .sreg_write       (sreg_write[1]),
    .sreg_addr        (sreg_addr[1]),
    .sreg_wdata       (sreg_wdata[1]),
    .sreg_ack         (sreg_ack[1]),
    .sreg_error       (sreg_error[1]),
    .sreg_rdata       (sreg_rdata[1])
  );

  dqe_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .rsp_valid        (rsp_valid[2]),
    .rsp_queue        (rsp_queue[2]),
    .rsp_slot         (rsp_slot[2]),
    .rsp_last         (rsp_last[2]),
    .rsp_error        (rsp_error[2]),
    .rsp_data         (rsp_data[2]),
    .fch_valid        (fch_valid[2]),
    .fch_queue        (fch_queue[2]),
    .fch_slot         (fch_slot[2]),
    .fch_addr         (fch_addr[2]),
    .fch_credit       (fch_credit[2]),
    .deq_valid        (deq_valid[2]),
    .deq_queue        (deq_queue[2]),
    .deq_credit       (deq_credit[2]),
    .out_valid        (out_valid[2]),
    .out_port         (out_port[2]),
    .out_queue        (out_queue[2]),
    .out_desc         (out_desc[2]),
    .out_entry_credit (out_entry_credit[2]),
    .out_port_credit  (out_port_credit[2]),
    .sreg_valid       (sreg_valid[2]),
    .sreg_write       (sreg_write[2]),
    .sreg_addr        (sreg_addr[2]),
    .sreg_wdata       (sreg_wdata[2]),
    .sreg_ack         (sreg_ack[2]),
    .sreg_error       (sreg_error[2]),
    .sreg_rdata       (sreg_rdata[2])
  );

  dqe_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .rsp_valid        (rsp_valid[3]),
    .rsp_queue        (rsp_queue[3]),
    .rsp_slot         (rsp_slot[3]),
    .rsp_last         (rsp_last[3]),
    .rsp_error        (rsp_error[3]),
    .rsp_data         (rsp_data[3]),
    .fch_valid        (fch_valid[3]),
    .fch_queue        (fch_queue[3]),
    .fch_slot         (fch_slot[3]),
    .fch_addr         (fch_addr[3]),
    .fch_credit       (fch_credit[3]),
    .deq_valid        (deq_valid[3]),
    .deq_queue        (deq_queue[3]),
    .deq_credit       (deq_credit[3]),
    .out_valid        (out_valid[3]),
    .out_port         (out_port[3]),
    .out_queue        (out_queue[3]),
    .out_desc         (out_desc[3]),
    .out_entry_credit (out_entry_credit[3]),
    .out_port_credit  (out_port_credit[3]),
    .sreg_valid       (sreg_valid[3]),
    .sreg_write       (sreg_write[3]),
    .sreg_addr        (sreg_addr[3]),
    .sreg_wdata       (sreg_wdata[3]),
    .sreg_ack         (sreg_ack[3]),
    .sreg_error       (sreg_error[3]),
    .sreg_rdata       (sreg_rdata[3])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[TOP_CHAINS-1:SLICE_SCAN_BITS] = '0;

  // packet buffer bus
  logic [PBUF_BITS-1:0] pbuf_middle;

  dqe_pbuf_stage u_pbuf_stage0 (
    .ft_clk   (ft_clk),
    .ft_rst_n (ft_rst_n),
    .data_in  (pbuf_in),
    .data_out (pbuf_middle)
  );

  dqe_pbuf_stage u_pbuf_stage1 (
    .ft_clk   (ft_clk),
    .ft_rst_n (ft_rst_n),
    .data_in  (pbuf_middle),
    .data_out (pbuf_out)
  );

  logic unused_scan;

  assign unused_scan = ^scan_in[TOP_CHAINS-1:SLICE_SCAN_BITS];

endmodule
