`timescale 1ns/1ps

module top_tb;
  localparam realtime CLK_PERIOD = 1.176;
  localparam realtime MGMT_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int MGMT_RESET_CYCLES = 4;
  localparam int QUIET_EDGE = 4;
  localparam int ACK_LIMIT = 64;

  logic           clk = 0;
  logic           mgmt_clk = 0;
  logic           rst_n = 0;
  logic           mgmt_rst_n = 0;
  logic [7:0]     arr_valid = '0;
  logic [511:0]   arr_desc = '0;
  logic [7:0]     deq_ready = '1;
  logic [7:0]     pfc_rx_valid = '0;
  logic [15:0]    pfc_rx_port = '0;
  logic [63:0]    pfc_rx_enable = '0;
  logic [1023:0]  pfc_rx_time = '0;
  logic           reg_req = 0;
  logic           reg_we = 0;
  logic [15:0]    reg_addr = '0;
  logic [31:0]    reg_wdata = '0;

  wire [7:0]      arr_ready;
  wire [7:0]      arr_drop_valid;
  wire [335:0]    arr_drop_handle;
  wire [7:0]      deq_valid;
  wire [511:0]    deq_desc;
  wire [7:0]      pfc_tx_valid;
  wire [15:0]     pfc_tx_port;
  wire [63:0]     pfc_tx_enable;
  wire [63:0]     pfc_tx_xoff;
  wire [127:0]    pfc_tx_time;
  wire            reg_ack;
  wire [31:0]     reg_rdata;
  wire [35:0]     scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // the register clock starts off the core clock's edges; the two are asynchronous
  initial begin
    #0.37;
    forever #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;
  end

  uster_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .arr_valid       (arr_valid),
    .arr_desc        (arr_desc),
    .arr_ready       (arr_ready),
    .arr_drop_valid  (arr_drop_valid),
    .arr_drop_handle (arr_drop_handle),
    .deq_valid       (deq_valid),
    .deq_desc        (deq_desc),
    .deq_ready       (deq_ready),
    .pfc_rx_valid    (pfc_rx_valid),
    .pfc_rx_port     (pfc_rx_port),
    .pfc_rx_enable   (pfc_rx_enable),
    .pfc_rx_time     (pfc_rx_time),
    .pfc_tx_valid    (pfc_tx_valid),
    .pfc_tx_port     (pfc_tx_port),
    .pfc_tx_enable   (pfc_tx_enable),
    .pfc_tx_xoff     (pfc_tx_xoff),
    .pfc_tx_time     (pfc_tx_time),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         (36'b0),
    .scan_out        (scan_out)
  );

  `include "known.svh"

  int reset_edges;
  int mgmt_reset_edges;

  always @(posedge clk) if (!rst_n) reset_edges++;
  always @(posedge mgmt_clk) if (!mgmt_rst_n) mgmt_reset_edges++;

  // Core outputs are checked from the fourth clk edge of the core reset on, and reg_ack from the
  // second mgmt_clk edge of the register reset on, where the register reset clears it. Data is
  // checked whenever its valid is high.
  always @(negedge clk) begin
    if (reset_edges >= QUIET_EDGE) begin
      check_known(0, "arr_ready", 8, arr_ready);
      check_known(1, "arr_drop_valid", 8, arr_drop_valid);
      check_known(2, "deq_valid", 8, deq_valid);
      check_known(3, "pfc_tx_valid", 8, pfc_tx_valid);
      for (int p = 0; p < 8; p++) begin
        if (arr_drop_valid[p] === 1'b1)
          check_known(8 + p, $sformatf("arr_drop_handle[%0d]", p), 42, arr_drop_handle[42*p +: 42], 1);
        if (deq_valid[p] === 1'b1)
          check_known(16 + p, $sformatf("deq_desc[%0d]", p), 64, deq_desc[64*p +: 64], 1);
        if (pfc_tx_valid[p] === 1'b1)
          check_known(24 + p, $sformatf("pfc_tx_port/enable/xoff/time[%0d]", p), 34,
                      {pfc_tx_port[2*p +: 2], pfc_tx_enable[8*p +: 8], pfc_tx_xoff[8*p +: 8],
                       pfc_tx_time[16*p +: 16]}, 1);
      end
    end
  end

  always @(negedge mgmt_clk) begin
    if (mgmt_reset_edges >= 2) begin
      check_known(4, "reg_ack", 1, reg_ack);
      if (reg_ack === 1'b1) check_known(5, "reg_rdata", 32, reg_rdata, 1);
    end
  end

  // traffic counts, so that a run without transfers is not taken for a pass
  int dequeues;
  int drops;
  int requests;
  int acks;

  always @(negedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (deq_valid[p] === 1'b1) dequeues++;
      if (arr_drop_valid[p] === 1'b1) drops++;
      if (pfc_tx_valid[p] === 1'b1) requests++;
    end
  end

  logic ack_seen = 0;
  always @(negedge mgmt_clk) begin
    if (reg_ack === 1'b1 && !ack_seen) acks++;
    ack_seen = reg_ack === 1'b1;
  end

  string failure = "";

  task automatic reg_access(input bit write, input logic [15:0] address,
                            input logic [31:0] data = '0);
    int waited;
    @(negedge mgmt_clk);
    reg_req   = 1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge mgmt_clk);
      waited++;
    end
    if (reg_ack !== 1'b1 && failure == "")
      failure = $sformatf("no reg_ack for address 0x%04h", address);
    reg_req = 0;
    reg_we  = 0;
    waited  = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge mgmt_clk);
      waited++;
    end
  endtask

  function automatic logic [63:0] descriptor(input int port, input int priority_value,
                                             input int length, input int handle);
    return {5'(port), 3'(priority_value), 14'(length), 42'(handle)};
  endfunction

  // resets at their minimum length
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
  end

  initial begin
    repeat (MGMT_RESET_CYCLES) @(negedge mgmt_clk);
    mgmt_rst_n = 1;
  end

  bit configured;

  // an 8000-byte shared pool and lossless priority 0 on pipe port 8, then reads
  initial begin
    wait (mgmt_rst_n && rst_n);
    reg_access(1, 16'h8001, 32'd8000);
    reg_access(1, 16'h2101, 32'h01);
    configured = 1;
    reg_access(0, 16'h8000);
    reg_access(0, 16'h2120);
  end

  // arrivals in one cycle that set XOFF, pass, exceed the bound and miss the partition, then a
  // pause record on partition 1
  initial begin
    wait (configured);
    @(negedge clk);
    if (arr_ready !== 8'hFF && failure == "") failure = "arr_ready low out of reset";
    arr_valid = 8'b1011_0101;
    arr_desc[64*2 +: 64] = descriptor(8, 0, 3000, 'h11);
    arr_desc[64*0 +: 64] = descriptor(1, 3, 64, 'h22);
    arr_desc[64*7 +: 64] = descriptor(30, 5, 9216, 'h33);
    arr_desc[64*4 +: 64] = descriptor(3, 1, 128, 'h44);
    arr_desc[64*5 +: 64] = descriptor(23, 7, 1518, 'h55);
    @(negedge clk);
    arr_valid = '0;
    arr_desc  = '0;

    pfc_rx_valid[1]           = 1;
    pfc_rx_port[2*1 +: 2]     = 2'd1;
    pfc_rx_enable[8*1 +: 8]   = 8'h08;
    pfc_rx_time[128*1 +: 128] = 128'd2 << 48;
    @(negedge clk);
    pfc_rx_valid = '0;
  end

  initial begin
    wait (acks == 4);
    repeat (24) @(negedge clk);
    if (failure == "" && (dequeues == 0 || drops == 0 || requests == 0))
      failure = $sformatf("traffic incomplete: %0d dequeues, %0d drops, %0d PFC requests",
                          dequeues, drops, requests);
    $display("traffic: %0d dequeues, %0d drops, %0d PFC requests, %0d register acknowledges",
             dequeues, drops, requests, acks);
    report("uster_top", failure);
  end

  // a hung register port still ends the run
  initial begin
    #1000;
    if (failure == "") failure = $sformatf("register port stalled after %0d acknowledges", acks);
    report("uster_top", failure);
  end

endmodule
