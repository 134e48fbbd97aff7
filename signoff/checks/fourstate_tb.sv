// Four-state bench of mendipite_acq: no unknown control output after reset
module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] CTRL          = 16'h0004;
  localparam logic [15:0] IRQ_STATUS    = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE    = 16'h0010;
  localparam logic [15:0] SNAP          = 16'h0014;
  localparam logic [15:0] PRN_RANGE     = 16'h0028;
  localparam logic [15:0] BLOCK_RANGE   = 16'h002C;
  localparam logic [15:0] READOUT_SHIFT = 16'h0030;
  localparam logic [15:0] THRESHOLD     = 16'h0034;
  localparam logic [15:0] CAND_COUNT    = 16'h0038;
  localparam logic [15:0] CAND_LO       = 16'h0080;
  localparam logic [15:0] WINDOW        = 16'h2000;

  // minimum reset lengths, in cycles of each domain
  localparam int CORE_RESET_CYCLES = 64;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int SAMPLE_RESET_CYCLES = 8;

  localparam int AXI_TIMEOUT = 4000;
  localparam int SEARCH_TIMEOUT = 40000;
  localparam int REPORT_LIMIT = 20;

  logic        clk;
  logic        rst_n;
  logic        axi_aclk;
  logic        axi_aresetn;
  logic        sample_clk;
  logic        sample_rst_n;
  logic [1:0]  sample_data;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        cand_valid;
  logic        cand_ready;
  logic [47:0] cand_data;
  logic        scan_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  mendipite_acq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .sample_clk    (sample_clk),
    .sample_rst_n  (sample_rst_n),
    .sample_data   (sample_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  // axi_aclk rises with every second rising edge of clk, as the chip's divider gives it.
  initial begin
    clk = 0;
    axi_aclk = 0;
    forever begin
      #4.1665 clk = 1;
      axi_aclk = ~axi_aclk;
      #4.1665 clk = 0;
    end
  end

  initial begin
    sample_clk = 0;
    #3.7;
    forever
      #30.5175 sample_clk = ~sample_clk;
  end

  // Sample stream, a fixed pseudo-random pattern
  logic [15:0] sample_lfsr = 16'hACE1;

  always @(negedge sample_clk) begin
    sample_lfsr <= {sample_lfsr[14:0], sample_lfsr[15] ^ sample_lfsr[13] ^ sample_lfsr[12] ^ sample_lfsr[10]};
    sample_data <= sample_lfsr[1:0];
  end

  // Unknown-value monitors
  // Each domain's outputs are sampled at its clock's rising edges once that domain's
  // reset has been held for its minimum length, and stay checked from then on.
  int  unknowns = 0;
  bit  core_checked = 0;
  bit  axi_checked = 0;
  int  transfers = 0;
  int  responses = 0;

  task automatic unknown(input string name, input logic [63:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("FOURSTATE X at %0.3f ns: %s = %h", $realtime, name, value);
  endtask

  always @(posedge clk) begin
    if (core_checked) begin
      if ($isunknown(irq))
        unknown("irq", 64'(irq));
      if ($isunknown(cand_valid))
        unknown("cand_valid", 64'(cand_valid));
      if (cand_valid === 1'b1 && $isunknown(cand_data))
        unknown("cand_data with cand_valid", 64'(cand_data));
      if (cand_valid === 1'b1 && cand_ready === 1'b1)
        transfers++;
    end
  end

  always @(posedge axi_aclk) begin
    if (axi_checked) begin
      if ($isunknown(s_axi_awready))
        unknown("s_axi_awready", 64'(s_axi_awready));
      if ($isunknown(s_axi_wready))
        unknown("s_axi_wready", 64'(s_axi_wready));
      if ($isunknown(s_axi_arready))
        unknown("s_axi_arready", 64'(s_axi_arready));
      if ($isunknown(s_axi_bvalid))
        unknown("s_axi_bvalid", 64'(s_axi_bvalid));
      if ($isunknown(s_axi_rvalid))
        unknown("s_axi_rvalid", 64'(s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        unknown("s_axi_bresp with s_axi_bvalid", 64'(s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        unknown("s_axi_rresp and s_axi_rdata with s_axi_rvalid", 64'({s_axi_rresp, s_axi_rdata}));
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
        responses++;
    end
  end

  // The link's ready is low in 5 of every 16 cycles, so cand_data is also seen stalled
  int unsigned link_cycle = 0;

  always @(negedge clk) begin
    link_cycle <= link_cycle + 1;
    cand_ready <= (link_cycle % 16) >= 5;
  end

  // AXI4-Lite master
  // Inputs change at the falling clk edge after an axi_aclk rise, outputs are read at
  // the falling edge before the next one.
  int failures = 0;

  task automatic failure(input string message);
    failures++;
    $display("FOURSTATE FAIL at %0.3f ns: %s", $realtime, message);
  endtask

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
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    drive_point();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    if (waited == AXI_TIMEOUT) begin
      failure($sformatf("write to %h not accepted", address));
      return;
    end
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT);
    if (waited == AXI_TIMEOUT)
      failure($sformatf("write to %h has no response", address));
    else if (s_axi_bresp !== 2'b00)
      failure($sformatf("write to %h answered %b", address, s_axi_bresp));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    data = 'x;
    drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    drive_point();
    s_axi_arvalid = 0;
    if (waited == AXI_TIMEOUT) begin
      failure($sformatf("read of %h not accepted", address));
      return;
    end
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT);
    if (waited == AXI_TIMEOUT)
      failure($sformatf("read of %h has no response", address));
    data = s_axi_rdata;
  endtask

  // Search
  // The short snapshot holds PRN 12 at code phase 1294, which lane 50 of block 21
  // finds, so a single-block search of PRN 12 sends one candidate on the link.
  logic [63:0] snapshot [0:127];

  task automatic write_snapshot();
    $readmemh("tests/cases/short.snap.hex", snapshot);
    if ($isunknown(snapshot[127])) begin
      failure("tests/cases/short.snap.hex could not be read");
      return;
    end
    for (int word = 0; word < 128; word++) begin
      axi_write(WINDOW + 16'(8 * word), snapshot[word][31:0]);
      axi_write(WINDOW + 16'(8 * word + 4), snapshot[word][63:32]);
    end
  endtask

  task automatic run_search(input string name);
    logic [31:0] data;
    int          first_transfer;
    int          waited;
    first_transfer = transfers;
    axi_write(SNAP, 32'h100);
    axi_write(PRN_RANGE, 32'h0B0B);
    axi_write(BLOCK_RANGE, 32'h1515);
    axi_write(READOUT_SHIFT, 32'd3);
    axi_write(THRESHOLD, 32'h800);
    axi_write(IRQ_STATUS, 32'h1F);
    axi_write(IRQ_ENABLE, 32'h2);
    axi_write(CTRL, 32'h1);
    waited = 0;
    while (irq !== 1'b1 && waited < SEARCH_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (irq !== 1'b1) begin
      failure($sformatf("%s: no SEARCH_DONE after %0d cycles", name, SEARCH_TIMEOUT));
      return;
    end
    axi_read(CAND_COUNT, data);
    axi_read(CAND_LO, data);
    axi_read(CAND_LO + 16'd4, data);
    axi_write(IRQ_STATUS, 32'h1F);
    if (transfers == first_transfer)
      failure($sformatf("%s: no candidate was sent on the link", name));
    $display("FOURSTATE %s: search done after %0d cycles, %0d link transfers", name, waited,
             transfers - first_transfer);
  endtask

  // Reset, snapshot and two searches: the first runs on accumulators that hold no
  // written value (design review DR-1), and the second starts in the first access
  // after a core reset alone.
  initial begin
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    rst_n = 0;
    axi_aresetn = 0;
    sample_rst_n = 0;

    fork
      begin
        repeat (CORE_RESET_CYCLES)
          @(posedge clk);
        core_checked = 1;
        @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (AXI_RESET_CYCLES)
          @(posedge axi_aclk);
        axi_checked = 1;
        @(negedge axi_aclk);
        axi_aresetn = 1;
      end
      begin
        repeat (SAMPLE_RESET_CYCLES)
          @(posedge sample_clk);
        @(negedge sample_clk);
        sample_rst_n = 1;
      end
    join

    write_snapshot();
    run_search("first search after reset");

    @(negedge clk);
    rst_n = 0;
    repeat (CORE_RESET_CYCLES)
      @(negedge clk);
    rst_n = 1;
    run_search("search after core reset");

    if (responses == 0)
      failure("no AXI read response was checked");
    if (unknowns > 0)
      $display("FOURSTATE FAIL: %0d unknown samples", unknowns);
    else if (failures > 0)
      $display("FOURSTATE FAIL: %0d bench failures", failures);
    else
      $display("FOURSTATE PASS: no unknown output in %0d link transfers and %0d read responses",
               transfers, responses);
    $finish;
  end

  // watchdog
  initial begin
    #3ms;
    $display("FOURSTATE FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
