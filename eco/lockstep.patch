Lockstep check of the four tiles, taken into release 1.2 as a functional ECO

IRQ_STATUS bit 5 (LOCKSTEP_ERROR), IRQ_ENABLE bit 5, LOCKSTEP_TEST at 0x003C and an
ID of 0x4D410101, as the interface specification gives them (Registers, Lockstep
check). make eco-source applies this patch to a copy of rtl/, tb/ and design.json.

Bench runs that change where the specification changes:
- tb/bench_axi.svh, expect_reset_values: ID reads 0x4D410101, and LOCKSTEP_TEST reads
  0 after reset (runs reset_traffic, reset_min and axi).
- tb/bench_runs.svh, random_start_state: IRQ_ENABLE is 6 bits wide, mask 0x3F.
- tb/bench_runs.svh, run_axi: IRQ_ENABLE width 0x3F, and ID 0x4D410101 after a write.
- tb/tb_mendipite_acq.sv: every run ends with IRQ_STATUS bit 5 read as 0.
- design.json: the new run +test=lockstep (tb/bench_runs.svh, run_lockstep).

diff --git a/design.json b/design.json
index a26b84a..06b1a76 100644
--- a/design.json
+++ b/design.json
@@ -98,7 +98,8 @@
       "+test=dr2_dr3",
       "+test=collide",
       "+test=link",
-      "+test=axi"
+      "+test=axi",
+      "+test=lockstep"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/top/acq_interrupt.sv b/rtl/top/acq_interrupt.sv
index ccee181..ebbfeb9 100644
--- a/rtl/top/acq_interrupt.sv
+++ b/rtl/top/acq_interrupt.sv
@@ -7,26 +7,27 @@ module acq_interrupt (
   input  logic       start_rejected,
   input  logic       capture_lost,
   input  logic       window_rejected,
+  input  logic       lockstep_error,
   input  logic       status_write,
   input  logic       enable_write,
-  input  logic [4:0] write_data,
-  output logic [4:0] status,
-  output logic [4:0] enable,
+  input  logic [5:0] write_data,
+  output logic [5:0] status,
+  output logic [5:0] enable,
   output logic       irq
 );
 
-  logic [4:0] events;
-  logic [4:0] cleared;
+  logic [5:0] events;
+  logic [5:0] cleared;
 
-  assign events = {window_rejected, capture_lost, start_rejected, search_done, capture_done};
+  assign events = {lockstep_error, window_rejected, capture_lost, start_rejected, search_done, capture_done};
 
   // An event in the cycle of a clearing write stays set
-  assign cleared = status_write ? write_data : 5'd0;
+  assign cleared = status_write ? write_data : 6'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status <= 5'd0;
-      enable <= 5'd0;
+      status <= 6'd0;
+      enable <= 6'd0;
       irq <= 1'b0;
     end else begin
       status <= (status & ~cleared) | events;
diff --git a/rtl/top/acq_register_file.sv b/rtl/top/acq_register_file.sv
index 7b0b37d..29c38c2 100644
--- a/rtl/top/acq_register_file.sv
+++ b/rtl/top/acq_register_file.sv
@@ -57,16 +57,17 @@ module acq_register_file (
   input  logic [47:0]  list_read_entry,
   input  logic         list_read_busy,
 
-  // interrupt
-  input  logic [4:0]   irq_status,
-  input  logic [4:0]   irq_enable,
+  // interrupt and the lockstep check's test inversion
+  input  logic [5:0]   irq_status,
+  input  logic [5:0]   irq_enable,
   output logic         irq_status_write,
   output logic         irq_enable_write,
   output logic         start_rejected,
-  output logic         window_rejected
+  output logic         window_rejected,
+  output logic [3:0]   lockstep_test
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4D41_0100;
+  localparam logic [31:0] IDENTIFICATION = 32'h4D41_0101;
   localparam logic [1:0]  OKAY = 2'd0;
   localparam logic [1:0]  SLVERR = 2'd2;
   localparam logic [1:0]  DECERR = 2'd3;
@@ -87,6 +88,7 @@ module acq_register_file (
   localparam logic [3:0] READOUT_SHIFT_REGISTER = 4'hC;
   localparam logic [3:0] THRESHOLD_REGISTER = 4'hD;
   localparam logic [3:0] CAND_COUNT_REGISTER = 4'hE;
+  localparam logic [3:0] LOCKSTEP_TEST_REGISTER = 4'hF;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -131,7 +133,7 @@ module acq_register_file (
     if (!rst_n) begin
       region <= UNMAPPED;
     end else if (state == DECODE) begin
-      if (access_address[13:4] == 10'd0 && index <= CAND_COUNT_REGISTER) begin
+      if (access_address[13:4] == 10'd0) begin
         region <= REGISTERS;
       end else if (access_address[13:5] == 9'd1) begin
         region <= LIST;
@@ -180,6 +182,7 @@ module acq_register_file (
       block_last <= 5'd31;
       readout_shift <= 4'd4;
       threshold <= 26'h600;
+      lockstep_test <= 4'd0;
     end else begin
       if (byte0_write && index == CAPTURE_REGISTER) begin
         capture_register <= access_write_data[2:0];
@@ -216,6 +219,9 @@ module acq_register_file (
         if (byte2_write) threshold[23:16] <= access_write_data[23:16];
         if (byte3_write) threshold[25:24] <= access_write_data[25:24];
       end
+      if (byte0_write && index == LOCKSTEP_TEST_REGISTER) begin
+        lockstep_test <= access_write_data[3:0];
+      end
     end
   end
 
@@ -282,8 +288,8 @@ module acq_register_file (
     case (index)
       ID_REGISTER:            register_value = IDENTIFICATION;
       STATUS_REGISTER:        register_value = {29'd0, link_busy, search_busy, capture_in_progress};
-      IRQ_STATUS_REGISTER:    register_value = {27'd0, irq_status};
-      IRQ_ENABLE_REGISTER:    register_value = {27'd0, irq_enable};
+      IRQ_STATUS_REGISTER:    register_value = {26'd0, irq_status};
+      IRQ_ENABLE_REGISTER:    register_value = {26'd0, irq_enable};
       SNAP_REGISTER:          register_value = {23'd0, snap_valid, 5'd0, snap_length};
       CAPTURE_REGISTER:       register_value = {29'd0, capture_register};
       CARRIER_STEP_REGISTER:  register_value = carrier_step;
@@ -294,6 +300,7 @@ module acq_register_file (
       READOUT_SHIFT_REGISTER: register_value = {28'd0, readout_shift};
       THRESHOLD_REGISTER:     register_value = {6'd0, threshold};
       CAND_COUNT_REGISTER:    register_value = {27'd0, list_count};
+      LOCKSTEP_TEST_REGISTER: register_value = {28'd0, lockstep_test};
       default:                register_value = 32'd0;
     endcase
   end
diff --git a/rtl/top/mendipite_acq.sv b/rtl/top/mendipite_acq.sv
index a40dfb5..5c949a7 100644
--- a/rtl/top/mendipite_acq.sv
+++ b/rtl/top/mendipite_acq.sv
@@ -93,8 +93,8 @@ module mendipite_acq (
   logic [4:0]   block_last;
   logic [3:0]   readout_shift;
   logic [25:0]  threshold;
-  logic [4:0]   irq_status;
-  logic [4:0]   irq_enable;
+  logic [5:0]   irq_status;
+  logic [5:0]   irq_enable;
   logic         irq_status_write;
   logic         irq_enable_write;
   logic         start_rejected;
@@ -130,6 +130,9 @@ module mendipite_acq (
   logic [3:0]   tile_rd_valid;
   logic [79:0]  tile_rd_power;
   logic [3:0]   readout_valid;
+  logic [3:0]   lockstep_test;
+  logic [3:0]   lockstep_valid;
+  logic         lockstep_error;
   logic [79:0]  readout_power;
 
   // Candidates
@@ -267,7 +270,8 @@ module mendipite_acq (
     .irq_status_write    (irq_status_write),
     .irq_enable_write    (irq_enable_write),
     .start_rejected      (start_rejected),
-    .window_rejected     (window_rejected)
+    .window_rejected     (window_rejected),
+    .lockstep_test       (lockstep_test)
   );
 
   acq_interrupt u_interrupt (
@@ -278,9 +282,10 @@ module mendipite_acq (
     .start_rejected  (start_rejected),
     .capture_lost    (capture_lost),
     .window_rejected (window_rejected),
+    .lockstep_error  (lockstep_error),
     .status_write    (irq_status_write),
     .enable_write    (irq_enable_write),
-    .write_data      (access_write_data[4:0]),
+    .write_data      (access_write_data[5:0]),
     .status          (irq_status),
     .enable          (irq_enable),
     .irq             (irq)
@@ -471,6 +476,12 @@ module mendipite_acq (
   assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
     readout_valid == 4'b0000 || readout_valid == 4'b1111);
 
+  // Lockstep check
+  // LOCKSTEP_TEST inverts a tile's valid here and nowhere else, so software can test
+  // the check while a search runs.
+  assign lockstep_valid = readout_valid ^ lockstep_test;
+  assign lockstep_error = lockstep_valid != 4'b0000 && lockstep_valid != 4'b1111;
+
   // Candidate unit and link
   acq_candidate_unit u_candidates (
     .clk              (clk),
diff --git a/tb/bench_axi.svh b/tb/bench_axi.svh
index 4b68f0f..f728ede 100644
--- a/tb/bench_axi.svh
+++ b/tb/bench_axi.svh
@@ -268,7 +268,7 @@
 
   // reset values of every register the bench can read
   task automatic expect_reset_values(input string what);
-    expect_register(ID, 32'h4D410100, what);
+    expect_register(ID, 32'h4D410101, what);
     expect_register(CTRL, 0, what);
     expect_register(STATUS, 0, what);
     expect_register(IRQ_STATUS, 0, what);
@@ -283,6 +283,7 @@
     expect_register(READOUT_SHIFT, 4, what);
     expect_register(THRESHOLD, 32'h600, what);
     expect_register(CAND_COUNT, 0, what);
+    expect_register(LOCKSTEP_TEST, 0, what);
     expect_register(CAND_LO, 0, what);
     expect_register(CAND_LO + 4, 0, what);
     expect_register(CAND_LO + 8 * 15 + 4, 0, what);
diff --git a/tb/bench_runs.svh b/tb/bench_runs.svh
index 75f71d5..7a5eebd 100644
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -27,6 +27,7 @@
       "collide": run_collide();
       "link": run_link();
       "axi": run_axi();
+      "lockstep": run_lockstep();
       default: fail({"unknown test ", name});
     endcase
   endtask
@@ -440,7 +441,7 @@
     logic [15:0] addresses [0:9];
     addresses = '{IRQ_ENABLE, CAPTURE, CARRIER_STEP, CODE_STEP, FE_THRESHOLD, PRN_RANGE,
                   BLOCK_RANGE, READOUT_SHIFT, THRESHOLD, SNAP};
-    masks = '{32'h1F, 32'h7, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h3F, 32'h1F1F, 32'h1F1F, 32'hF,
+    masks = '{32'h3F, 32'h7, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h3F, 32'h1F1F, 32'h1F1F, 32'hF,
               32'h3FFFFFF, 32'h107};
     for (int i = 0; i < 10; i++) begin
       value = random32() & masks[i];
@@ -931,7 +932,7 @@
 
     // widths of the RW registers and RO registers ignoring writes
     write_register(IRQ_ENABLE, 32'hFFFFFFFF);
-    expect_register(IRQ_ENABLE, 32'h1F, "IRQ_ENABLE width");
+    expect_register(IRQ_ENABLE, 32'h3F, "IRQ_ENABLE width");
     write_register(IRQ_ENABLE, 0);
     write_register(CAPTURE, 32'hFFFFFFFF);
     expect_register(CAPTURE, 32'h7, "CAPTURE width");
@@ -955,7 +956,7 @@
     write_register(STATUS, 32'hFFFFFFFF);
     write_register(CAND_COUNT, 32'hFFFFFFFF);
     write_register(CAND_LO, 32'hFFFFFFFF);
-    expect_register(ID, 32'h4D410100, "ID after a write");
+    expect_register(ID, 32'h4D410101, "ID after a write");
     expect_register(STATUS, 0, "STATUS after a write");
     expect_register(CAND_COUNT, 0, "CAND_COUNT after a write");
     expect_register(CAND_LO, 0, "CAND_LO after a write");
@@ -1127,3 +1128,138 @@
     expect_balanced("held responses");
   endtask
 
+
+  // lockstep check, driven through LOCKSTEP_TEST
+  // The tiles never disagree in this bench, so every mismatch comes from the test bits.
+  bit irq_held = 0;
+
+  always @(negedge clk)
+    if (irq_held && irq !== 1'b1) begin
+      fail("irq fell while LOCKSTEP_ERROR was held");
+      irq_held = 0;
+    end
+
+  function automatic logic [31:0] lockstep_expected(input logic [3:0] mask);
+    return (mask != 4'h0 && mask != 4'hF) ? LOCKSTEP_ERROR : 0;
+  endfunction
+
+  task automatic clear_lockstep(input string what);
+    write_register(LOCKSTEP_TEST, 0);
+    write_register(IRQ_STATUS, LOCKSTEP_ERROR);
+    expect_register(IRQ_STATUS, 0, what);
+  endtask
+
+  task automatic run_lockstep();
+    logic [3:0] search_masks [0:9] = '{4'h1, 4'hF, 4'h2, 4'h0, 4'h4, 4'h8, 4'hF, 4'h6, 4'hE, 4'h0};
+    logic [3:0] mask;
+    longint start_cycle;
+    longint duration;
+    int response;
+    string what;
+    reset_all();
+    expect_register(ID, 32'h4D410101, "ID");
+
+    // read-back, width and byte strobes
+    expect_register(LOCKSTEP_TEST, 0, "LOCKSTEP_TEST after reset");
+    write_register(LOCKSTEP_TEST, 32'hFFFFFFFF);
+    expect_register(LOCKSTEP_TEST, 32'hF, "LOCKSTEP_TEST width");
+    axi_write(LOCKSTEP_TEST, 32'h0, 4'b1110, response);
+    check(response == OKAY, "LOCKSTEP_TEST write without byte 0");
+    expect_register(LOCKSTEP_TEST, 32'hF, "LOCKSTEP_TEST after a write without byte 0");
+    write_register(LOCKSTEP_TEST, 32'hFFFFFFF0);
+    expect_register(LOCKSTEP_TEST, 0, "LOCKSTEP_TEST upper bits");
+    expect_register(IRQ_STATUS, 0, "LOCKSTEP_TEST from none to all four");
+
+    // every mix of test bits while idle
+    // The W1C comes while the mix is held, so a mismatch in that cycle must win.
+    for (int value = 0; value < 16; value++) begin
+      mask = 4'(value);
+      what = $sformatf("LOCKSTEP_TEST %b while idle", mask);
+      write_register(LOCKSTEP_TEST, 32'(mask));
+      write_register(IRQ_STATUS, LOCKSTEP_ERROR);
+      expect_register(IRQ_STATUS, lockstep_expected(mask), what);
+      expect_register(LOCKSTEP_TEST, 32'(mask), what);
+      check(irq === 1'b0, {what, ": irq without its enable"});
+      clear_lockstep({what, ", then cleared"});
+    end
+
+    // W1C of the other bits and the enables
+    write_register(LOCKSTEP_TEST, 32'h4);
+    write_register(LOCKSTEP_TEST, 0);
+    write_register(IRQ_STATUS, ~LOCKSTEP_ERROR);
+    expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "W1C of the other bits");
+    write_register(IRQ_ENABLE, ~LOCKSTEP_ERROR);
+    wait_cycles(4);
+    check(irq === 1'b0, "irq from LOCKSTEP_ERROR under the other enables");
+    write_register(IRQ_ENABLE, LOCKSTEP_ERROR);
+    expect_register(IRQ_ENABLE, LOCKSTEP_ERROR, "IRQ_ENABLE bit 5");
+    wait_cycles(4);
+    check(irq === 1'b1, "no irq for an enabled LOCKSTEP_ERROR");
+    expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "IRQ_STATUS after an IRQ_ENABLE write");
+    write_register(IRQ_STATUS, LOCKSTEP_ERROR);
+    wait_cycles(4);
+    check(irq === 1'b0, "irq after LOCKSTEP_ERROR was cleared");
+
+    // enabled error, and a W1C that meets it
+    write_register(LOCKSTEP_TEST, 32'h1);
+    wait_cycles(4);
+    check(irq === 1'b1, "no irq for LOCKSTEP_TEST 0001");
+    irq_held = 1;
+    write_register(IRQ_STATUS, LOCKSTEP_ERROR);
+    expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "W1C while tile 0 is inverted");
+    irq_held = 0;
+    clear_lockstep("W1C after the test bit was cleared");
+    wait_cycles(4);
+    check(irq === 1'b0, "irq after the test bit and LOCKSTEP_ERROR were cleared");
+
+    // axi_aresetn, sample_rst_n and ABORT leave the bit, its enable and LOCKSTEP_TEST
+    // All four bits are held here, so no new mismatch hides a lost bit.
+    write_register(LOCKSTEP_TEST, 32'h8);
+    write_register(LOCKSTEP_TEST, 32'hF);
+    wait_cycles(4);
+    irq_held = 1;
+    axi_reset(AXI_RESET_CYCLES);
+    expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "IRQ_STATUS after axi_aresetn");
+    expect_register(IRQ_ENABLE, LOCKSTEP_ERROR, "IRQ_ENABLE after axi_aresetn");
+    expect_register(LOCKSTEP_TEST, 32'hF, "LOCKSTEP_TEST after axi_aresetn");
+    sample_reset(SAMPLE_RESET_CYCLES);
+    write_register(CTRL, ABORT);
+    expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "IRQ_STATUS after sample_rst_n and ABORT");
+    expect_register(LOCKSTEP_TEST, 32'hF, "LOCKSTEP_TEST after sample_rst_n and ABORT");
+    irq_held = 0;
+
+    // rst_n clears the bit, its enable and LOCKSTEP_TEST
+    write_register(LOCKSTEP_TEST, 32'h2);
+    core_reset(CORE_RESET_CYCLES);
+    expect_register(IRQ_STATUS, 0, "first read after rst_n");
+    check(irq === 1'b0, "irq after rst_n");
+    expect_register(IRQ_ENABLE, 0, "IRQ_ENABLE after rst_n");
+    expect_register(LOCKSTEP_TEST, 0, "LOCKSTEP_TEST after rst_n");
+
+    // a test bit written in the first access after rst_n
+    write_register(IRQ_ENABLE, LOCKSTEP_ERROR);
+    core_reset(CORE_RESET_CYCLES);
+    write_register(LOCKSTEP_TEST, 32'hE);
+    expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "LOCKSTEP_TEST 1110 as the first access after rst_n");
+    expect_register(IRQ_ENABLE, 0, "IRQ_ENABLE after the second rst_n");
+    check(irq === 1'b0, "irq from LOCKSTEP_ERROR after rst_n cleared its enable");
+    clear_lockstep("after the first access after rst_n");
+
+    // test bits changed during a search, whose results must not change
+    // The first pass sends no readout, so the changes begin in the second.
+    load_snapshot("multi", 1);
+    start_search("multi", start_cycle);
+    wait_cycles(1200);
+    foreach (search_masks[i]) begin
+      mask = search_masks[i];
+      what = $sformatf("LOCKSTEP_TEST %b during a search", mask);
+      write_register(LOCKSTEP_TEST, 32'(mask));
+      write_register(IRQ_STATUS, LOCKSTEP_ERROR);
+      wait_cycles(mask == 4'hF ? 1200 : 150 + random_below(200));
+      expect_bits(IRQ_STATUS, LOCKSTEP_ERROR, lockstep_expected(mask), what);
+    end
+    expect_bits(STATUS, SEARCH_BUSY, SEARCH_BUSY, "search while LOCKSTEP_TEST changed");
+    clear_lockstep("search after LOCKSTEP_TEST changed");
+    finish_search(start_cycle, duration);
+    $display("search multi with LOCKSTEP_TEST changing: %0d cycles to irq", duration);
+  endtask
diff --git a/tb/tb_mendipite_acq.sv b/tb/tb_mendipite_acq.sv
index 2fb5962..52f23de 100644
--- a/tb/tb_mendipite_acq.sv
+++ b/tb/tb_mendipite_acq.sv
@@ -20,6 +20,7 @@ module tb_mendipite_acq;
   localparam logic [15:0] READOUT_SHIFT = 16'h0030;
   localparam logic [15:0] THRESHOLD     = 16'h0034;
   localparam logic [15:0] CAND_COUNT    = 16'h0038;
+  localparam logic [15:0] LOCKSTEP_TEST = 16'h003C;
   localparam logic [15:0] CAND_LO       = 16'h0080;
   localparam logic [15:0] WINDOW        = 16'h2000;
 
@@ -35,6 +36,7 @@ module tb_mendipite_acq;
   localparam logic [31:0] START_REJECTED  = 32'h4;
   localparam logic [31:0] CAPTURE_LOST    = 32'h8;
   localparam logic [31:0] WINDOW_REJECTED = 32'h10;
+  localparam logic [31:0] LOCKSTEP_ERROR  = 32'h20;
   localparam logic [31:0] SNAP_VALID      = 32'h100;
 
   localparam int OKAY = 0;
@@ -243,6 +245,7 @@ module tb_mendipite_acq;
     axi_idle();
     #1;
     run(test_name);
+    expect_bits(IRQ_STATUS, LOCKSTEP_ERROR, 0, "end of the run");
     if (errors == 0)
       $display("BENCH PASS");
     else
