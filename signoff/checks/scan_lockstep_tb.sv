// Lockstep stop from a state loaded through the scan chains of the top's final netlist
module scan_lockstep_tb #(
  parameter int CHAINS = 20,
  parameter int LONGEST = 1024,
  parameter int CHANGES = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] CTRL          = 16'h0004;
  localparam logic [15:0] STATUS        = 16'h0008;
  localparam logic [15:0] IRQ_STATUS    = 16'h000C;
  localparam logic [15:0] SNAP          = 16'h0014;
  localparam logic [15:0] LOCKSTEP_TEST = 16'h003C;

  // every port of the netlist, and the instance
  `include "lockstep_dut.svh"

  // Functional clocks as the chip gives them (axi_aclk rises with every second rising
  // edge of clk). While functional is 0 they stand low and the shift task drives all
  // three together at 25 MHz.
  bit functional = 1;

  initial begin
    clk = 0;
    axi_aclk = 0;
    forever begin
      #4.1665;
      if (functional) begin
        clk = ~clk;
        if (clk)
          axi_aclk = ~axi_aclk;
      end
    end
  end

  initial begin
    sample_clk = 0;
    #3.7;
    forever begin
      #30.5175;
      if (functional)
        sample_clk = ~sample_clk;
    end
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("SCAN LOCKSTEP FAIL %s", message);
  endtask

  // AXI4-Lite master: inputs change at the falling clk edge after a rising edge of
  // axi_aclk, outputs are read at the one before
  task automatic drive_point();
    do
      @(negedge clk);
    while (axi_aclk !== 1'b1);
  endtask

  task automatic sample_point();
    do
      @(negedge clk);
    while (axi_aclk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (!(s_axi_awready && s_axi_wready) && waited < 1000);
    drive_point();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    do begin
      sample_point();
      waited++;
    end while (!s_axi_bvalid && waited < 2000);
    if (!s_axi_bvalid || s_axi_bresp != 2'd0)
      fail($sformatf("write of %h to %h: no OKAY response", data, address));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (!s_axi_arready && waited < 1000);
    drive_point();
    s_axi_arvalid = 0;
    do begin
      sample_point();
      waited++;
    end while (!s_axi_rvalid && waited < 2000);
    data = s_axi_rdata;
    if (!s_axi_rvalid || s_axi_rresp != 2'd0)
      fail($sformatf("read of %h: no OKAY response", address));
  endtask

  task automatic expect_bit(input logic [15:0] address, input int position, input bit expected,
                            input string what);
    logic [31:0] data;
    axi_read(address, data);
    $display("SCAN LOCKSTEP %s: %h reads %h", what, address, data);
    if (data[position] !== expected)
      fail($sformatf("%s: bit %0d of %h is %b, expected %b", what, position, address,
                     data[position], expected));
  endtask

  // chain contents, and the flops to change, as {chain, position, 7'b0, value}
  int lengths [CHAINS];
  logic [31:0] changes [CHANGES];
  bit contents [CHAINS][LONGEST];

  task automatic shift_once();
    #10;
    clk = 1;
    axi_aclk = 1;
    sample_clk = 1;
    #20;
    clk = 0;
    axi_aclk = 0;
    sample_clk = 0;
    #10;
  endtask

  // Shifts every chain out and in again with the changes applied, so every other flop
  // keeps its functional state. Flop k of a chain of length L shows at scan_out before
  // shift L - 1 - k, and a bit shifted in before shift s ends in flop LONGEST - 1 - s.
  task automatic load_chains();
    int position;
    for (int shift = 0; shift < LONGEST; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (shift < lengths[chain])
          contents[chain][lengths[chain] - 1 - shift] = scan_out[chain];
      shift_once();
    end
    for (int index = 0; index < CHANGES; index++)
      contents[changes[index][31:24]][changes[index][23:8]] = changes[index][0];
    for (int shift = 0; shift < LONGEST; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = LONGEST - 1 - shift;
        scan_in[chain] = position < lengths[chain] ? contents[chain][position] : 1'b0;
      end
      shift_once();
    end
  endtask

  initial begin
    string lengths_file;
    string changes_file;
    logic [31:0] data;
    bit expect_error = 1;
    bit expect_stop = 1;
    int expect_test = 'h11;
    if (!$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("changes=%s", changes_file)) begin
      $display("SCAN LOCKSTEP FAIL no +lengths or +changes file");
      $finish;
    end
    $readmemh(lengths_file, lengths);
    $readmemh(changes_file, changes);
    void'($value$plusargs("expect_error=%d", expect_error));
    void'($value$plusargs("expect_stop=%d", expect_stop));
    void'($value$plusargs("expect_test=%h", expect_test));

    // reset, then NO_STOP written and every status bit clear
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    sample_data = '0;
    cand_ready = 1;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 1;
    s_axi_rready = 1;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    rst_n = 0;
    axi_aresetn = 0;
    sample_rst_n = 0;
    repeat (128)
      @(negedge clk);
    rst_n = 1;
    axi_aresetn = 1;
    sample_rst_n = 1;
    repeat (32)
      @(negedge clk);
    axi_read(ID, data);
    $display("SCAN LOCKSTEP ID %h", data);
    axi_write(SNAP, 32'h100);
    axi_write(LOCKSTEP_TEST, 32'h10);
    axi_write(IRQ_STATUS, 32'h3F);
    expect_bit(IRQ_STATUS, 5, 0, "before scan");
    expect_bit(STATUS, 3, 0, "before scan");

    // scan load with every reset pin inactive, then functional mode without rst_n
    repeat (8)
      @(negedge clk);
    wait (clk === 1'b0 && axi_aclk === 1'b0);
    functional = 0;
    #1;
    clk = 0;
    axi_aclk = 0;
    sample_clk = 0;
    scan_mode = 1;
    scan_en = 1;
    load_chains();
    scan_en = 0;
    #10;
    scan_mode = 0;
    #10;
    functional = 1;
    repeat (16)
      @(negedge clk);

    // In the first cycle after the load the registered valids differ before the test
    // inversion and agree after it. From the next cycle the tiles' valids are all 0, so
    // the inversion makes a mismatch in every cycle, which NO_STOP keeps from stopping the
    // block. Only the raw term can therefore set OUT_OF_STEP. Netlists hold no assertions,
    // so the RTL's check that the four registered valids are equal is not part of this run.
    axi_read(LOCKSTEP_TEST, data);
    $display("SCAN LOCKSTEP after the load: LOCKSTEP_TEST reads %h", data);
    if (data !== 32'(expect_test))
      fail($sformatf("LOCKSTEP_TEST reads %h, expected %h", data, expect_test));
    expect_bit(IRQ_STATUS, 5, expect_error, "LOCKSTEP_ERROR after the load");
    expect_bit(STATUS, 3, expect_stop, "OUT_OF_STEP after the load");
    axi_write(IRQ_STATUS, 32'h1F);
    axi_write(CTRL, 32'h1);
    expect_bit(IRQ_STATUS, 2, expect_stop, "START_REJECTED for a start after the load");
    expect_bit(STATUS, 1, !expect_stop, "SEARCH_BUSY after the start");

    if (failures == 0)
      $display("SCAN LOCKSTEP PASS");
    $finish;
  end

  initial begin
    #2ms;
    $display("SCAN LOCKSTEP FAIL watchdog");
    $finish;
  end

endmodule
