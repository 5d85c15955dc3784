// ============================================================================
// axi_lite_master.sv : AXI4-Lite master and protocol monitor of the bench
// ============================================================================

`timescale 1ns/1ps

module axi_lite_master (
  input  logic        cfg_clk,
  input  longint      core_cycle,
  input  logic        abort,
  input  logic        settling,
  input  logic        expect_idle,

  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [11:0] s_axi_araddr,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready
);

  import bbc_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 400;

  real    period;
  realtime drive_time;
  bit     backpressure;
  bit     monitor_on;
  bit     log_on;
  int     outstanding_reads;
  int     outstanding_writes;
  longint last_read_accept;
  longint last_write_accept;
  longint last_read_done;
  longint last_write_done;

  // --------------------------------------------------------------------------
  // Idle bus
  // --------------------------------------------------------------------------

  initial begin
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    drive_time         = -1.0;
    backpressure       = 0;
    monitor_on         = 0;
    log_on             = $test$plusargs("axi_log");
    outstanding_reads  = 0;
    outstanding_writes = 0;
    last_read_accept   = -1;
    last_write_accept  = -1;
    last_read_done     = -1;
    last_write_done    = -1;
    s_axi_awaddr       = '0;
    s_axi_awvalid      = 1'b0;
    s_axi_wdata        = '0;
    s_axi_wstrb        = '0;
    s_axi_wvalid       = 1'b0;
    s_axi_bready       = 1'b0;
    s_axi_araddr       = '0;
    s_axi_arvalid      = 1'b0;
    s_axi_rready       = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Drive and sample points
  // --------------------------------------------------------------------------

  // Inputs change a quarter core period after a cfg edge and outputs are read
  // a quarter core period before the next one, so that no clock tree delta
  // of the design can race the bench.

  task automatic drive_point();
    @(posedge cfg_clk);
    #(0.25 * period);
    drive_time = $realtime;
  endtask

  task automatic align();
    if ($realtime != drive_time)
      drive_point();
  endtask

  task automatic sample_point();
    #(1.5 * period);
  endtask

  function automatic int response_delay();
    if (!backpressure)
      return 0;
    return int'($urandom_range(0, 2));
  endfunction

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------

  // With stagger above 0 the data is presented that many cycles before the
  // address, below 0 the address before the data.
  task automatic write(input  logic [11:0] address,
                       input  logic [31:0] data,
                       output logic [1:0]  resp,
                       output longint      accepted,
                       input  int          stagger = 0);
    int waited;
    int delay;

    resp     = 2'bxx;
    accepted = -1;
    align();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = (stagger <= 0);
    s_axi_wvalid  = (stagger >= 0);
    repeat ((stagger < 0) ? -stagger : stagger)
      drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;

    // address and data
    waited = 0;
    forever begin
      sample_point();
      if (abort) begin
        drop_write();
        return;
      end
      if (s_axi_awready && s_axi_wready)
        break;
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write to 0x%03h not accepted in %0d cfg cycles", address, TIMEOUT_CYCLES));
        drop_write();
        return;
      end
      drive_point();
    end
    accepted = core_cycle + 1;
    last_write_accept = accepted;
    delay = response_delay();
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_awaddr  = 12'($urandom);
    s_axi_wdata   = $urandom;
    s_axi_bready  = (delay == 0);

    // response
    waited = 0;
    forever begin
      sample_point();
      if (abort) begin
        drop_write();
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        last_write_done = core_cycle + 1;
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write to 0x%03h got no response in %0d cfg cycles", address, TIMEOUT_CYCLES));
        drop_write();
        return;
      end
      drive_point();
      if (delay > 0) begin
        delay--;
        s_axi_bready = (delay == 0);
      end
    end
    drive_point();
    s_axi_bready = 1'b0;
  endtask

  task automatic drop_write();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  // With hold set the address stays valid through a cfg reset, to show that
  // the slave accepts nothing while in reset.

  task automatic read(input  logic [11:0] address,
                      output logic [31:0] data,
                      output logic [1:0]  resp,
                      output longint      accepted,
                      input  bit          hold = 1'b0,
                      input  int          lag = 0);
    int waited;
    int delay;

    data     = 'x;
    resp     = 2'bxx;
    accepted = -1;
    align();
    repeat (lag)
      drive_point();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;

    // address
    waited = 0;
    forever begin
      sample_point();
      if (abort && !hold) begin
        drop_read();
        return;
      end
      if (s_axi_arready)
        break;
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of 0x%03h not accepted in %0d cfg cycles", address, TIMEOUT_CYCLES));
        drop_read();
        return;
      end
      drive_point();
    end
    accepted = core_cycle + 1;
    last_read_accept = accepted;
    delay = response_delay();
    drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'($urandom);
    s_axi_rready  = (delay == 0);

    // data
    waited = 0;
    forever begin
      sample_point();
      if (abort) begin
        drop_read();
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        last_read_done = core_cycle + 1;
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of 0x%03h got no data in %0d cfg cycles", address, TIMEOUT_CYCLES));
        drop_read();
        return;
      end
      drive_point();
      if (delay > 0) begin
        delay--;
        s_axi_rready = (delay == 0);
      end
    end
    drive_point();
    s_axi_rready = 1'b0;
  endtask

  task automatic drop_read();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Protocol monitor
  // --------------------------------------------------------------------------

  logic        last_rvalid;
  logic        last_rready;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;
  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;

  initial begin
    last_rvalid = 1'b0;
    last_rready = 1'b0;
    last_rdata  = '0;
    last_rresp  = '0;
    last_bvalid = 1'b0;
    last_bready = 1'b0;
    last_bresp  = '0;
    forever begin
      @(posedge cfg_clk);
      #(1.75 * period);
      if (log_on)
        log_bus();
      if (monitor_on)
        check_bus();
      last_rvalid = s_axi_rvalid;
      last_rready = s_axi_rready;
      last_rdata  = s_axi_rdata;
      last_rresp  = s_axi_rresp;
      last_bvalid = s_axi_bvalid;
      last_bready = s_axi_bready;
      last_bresp  = s_axi_bresp;
    end
  end

  function automatic void log_bus();
    if (s_axi_awvalid || s_axi_wvalid || s_axi_bvalid || s_axi_arvalid || s_axi_rvalid || abort || expect_idle)
      $display("axi %0d: aw %b%b %03h w %b%b %08h b %b%b %b ar %b%b %03h r %b%b %b %08h%s%s", core_cycle + 1,
               s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata,
               s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr,
               s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata, abort ? " abort" : "", expect_idle ? " idle" : "");
  endfunction

  function automatic void check_bus();
    if (abort || settling || expect_idle) begin
      outstanding_reads  = 0;
      outstanding_writes = 0;
      if (expect_idle && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("AXI slave in cfg reset shows awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      return;
    end

    // responses only for accepted requests, held until taken
    if (s_axi_rvalid && outstanding_reads == 0)
      fail("AXI rvalid with no read outstanding");
    if (s_axi_bvalid && outstanding_writes == 0)
      fail("AXI bvalid with no write outstanding");
    if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp))
      fail("AXI read response changed before it was taken");
    if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp !== last_bresp))
      fail("AXI write response changed before it was taken");
    if (s_axi_rvalid && (s_axi_rresp == 2'b01 || s_axi_rresp == 2'b11))
      fail($sformatf("AXI read response code %b", s_axi_rresp));
    if (s_axi_bvalid && (s_axi_bresp == 2'b01 || s_axi_bresp == 2'b11))
      fail($sformatf("AXI write response code %b", s_axi_bresp));
    if ((s_axi_awready || s_axi_wready) && !(s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready))
      fail($sformatf("AXI awready %b and wready %b with awvalid %b and wvalid %b", s_axi_awready, s_axi_wready,
                     s_axi_awvalid, s_axi_wvalid));

    // handshakes at the coming edge
    if (s_axi_arvalid && s_axi_arready)
      outstanding_reads++;
    if (s_axi_rvalid && s_axi_rready)
      outstanding_reads--;
    if (s_axi_awvalid && s_axi_awready)
      outstanding_writes++;
    if (s_axi_bvalid && s_axi_bready)
      outstanding_writes--;
    if (outstanding_reads > 1 || outstanding_writes > 1)
      fail("AXI slave accepted a second request with one outstanding");
  endfunction

endmodule
