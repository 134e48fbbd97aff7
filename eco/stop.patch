Lockstep stop, made in release 2.0's routed top through its spare cells

A lockstep mismatch stops the search in progress and bars new starts until rst_n:
STATUS bit 3 (OUT_OF_STEP), LOCKSTEP_TEST bit 4 (NO_STOP), LOCKSTEP_ERROR also set
by valids that differ before the test inversion, and an ID of 0x4D410102, as the
interface specification gives them (Registers, Lockstep check). make eco-source
applies this patch to a copy of rtl/, tb/ and design.json.

Bench runs that change where the specification changes:
- tb/bench_axi.svh, expect_reset_values: ID reads 0x4D410102 (runs reset_traffic,
  reset_min and axi).
- tb/bench_runs.svh, run_axi: ID 0x4D410102 after a write.
- tb/bench_runs.svh, run_lockstep: ID 0x4D410102, LOCKSTEP_TEST 5 bits wide, and every
  test bit written with NO_STOP, so the run tests the check without stopping the block.
- tb/tb_mendipite_acq.sv: every run ends with STATUS bit 3 (OUT_OF_STEP) read as 0.
- tb/bench_link.svh: the link monitor also keeps the cycle of each raise and transfer.
- design.json: the new run +test=stop (tb/bench_stop.svh, run_stop). Sign-off takes at
  most twelve runs, so dr1 and dr2_dr3 are now one run, +test=dr1_dr2_dr3.
- tb/bench_stop.svh, hidden_edge (in run_stop): with SEARCH_DONE pending and IRQ_ENABLE
  0x22, irq stays high through a mismatch, so the mismatch has no irq edge of its own
  and shows only in IRQ_STATUS (integration notes, Metal revision of release 2.0).


--- a/design.json
+++ b/design.json
@@ -93,13 +93,13 @@
       "+test=snapshots",
       "+test=reset_traffic",
       "+test=reset_min",
-      "+test=dr1",
+      "+test=dr1_dr2_dr3",
       "+test=power_up +verilator+rand+reset+2 +verilator+seed+11",
-      "+test=dr2_dr3",
       "+test=collide",
       "+test=link",
       "+test=axi",
-      "+test=lockstep"
+      "+test=lockstep",
+      "+test=stop"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/tb_mendipite_acq.sv
+++ b/tb/tb_mendipite_acq.sv
@@ -31,6 +31,7 @@
   localparam logic [31:0] CAPTURE_BUSY    = 32'h1;
   localparam logic [31:0] SEARCH_BUSY     = 32'h2;
   localparam logic [31:0] LINK_BUSY       = 32'h4;
+  localparam logic [31:0] OUT_OF_STEP     = 32'h8;
   localparam logic [31:0] CAPTURE_DONE    = 32'h1;
   localparam logic [31:0] SEARCH_DONE     = 32'h2;
   localparam logic [31:0] START_REJECTED  = 32'h4;
@@ -38,6 +39,7 @@
   localparam logic [31:0] WINDOW_REJECTED = 32'h10;
   localparam logic [31:0] LOCKSTEP_ERROR  = 32'h20;
   localparam logic [31:0] SNAP_VALID      = 32'h100;
+  localparam logic [31:0] NO_STOP         = 32'h10;
 
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
@@ -221,6 +223,7 @@
   `include "bench_link.svh"
   `include "bench_cases.svh"
   `include "bench_runs.svh"
+  `include "bench_stop.svh"
 
   // watchdog, in simulated time
   real watchdog_us = 2000.0;
@@ -246,6 +249,7 @@
     #1;
     run(test_name);
     expect_bits(IRQ_STATUS, LOCKSTEP_ERROR, 0, "end of the run");
+    expect_bits(STATUS, OUT_OF_STEP, 0, "end of the run");
     if (errors == 0)
       $display("BENCH PASS");
     else
--- a/tb/bench_axi.svh
+++ b/tb/bench_axi.svh
@@ -268,7 +268,7 @@
 
   // reset values of every register the bench can read
   task automatic expect_reset_values(input string what);
-    expect_register(ID, 32'h4D410101, what);
+    expect_register(ID, 32'h4D410102, what);
     expect_register(CTRL, 0, what);
     expect_register(STATUS, 0, what);
     expect_register(IRQ_STATUS, 0, what);
--- a/tb/bench_link.svh
+++ b/tb/bench_link.svh
@@ -4,6 +4,8 @@
 
   ready_mode_t ready_mode = READY_HIGH;
   logic [47:0] link_seen [$];
+  longint      link_cycles [$];
+  longint      raise_cycles [$];
   logic [47:0] held_data;
   bit          held_valid = 0;
   bit          check_unknown = 0;
@@ -30,8 +32,12 @@
       if (held_valid && cand_data !== held_data)
         fail($sformatf("cand_data changed from %h to %h while not accepted", held_data,
                        cand_data));
-      if (cand_valid && cand_ready)
+      if (cand_valid && !held_valid)
+        raise_cycles.push_back(cycle);
+      if (cand_valid && cand_ready) begin
         link_seen.push_back(cand_data);
+        link_cycles.push_back(cycle);
+      end
       held_valid = cand_valid && !cand_ready;
       held_data = cand_data;
     end
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -10,6 +10,7 @@
       "capture": return 2000.0;
       "snapshots": return 5000.0;
       "link": return 4000.0;
+      "stop": return 10000.0;
       default: return 1500.0;
     endcase
   endfunction
@@ -21,13 +22,16 @@
       "snapshots": run_snapshots();
       "reset_traffic": run_reset_traffic();
       "reset_min": run_reset_min();
-      "dr1": run_dr1();
+      "dr1_dr2_dr3": begin
+        run_dr1();
+        run_dr2_dr3();
+      end
       "power_up": run_power_up();
-      "dr2_dr3": run_dr2_dr3();
       "collide": run_collide();
       "link": run_link();
       "axi": run_axi();
       "lockstep": run_lockstep();
+      "stop": run_stop();
       default: fail({"unknown test ", name});
     endcase
   endtask
@@ -956,7 +960,7 @@
     write_register(STATUS, 32'hFFFFFFFF);
     write_register(CAND_COUNT, 32'hFFFFFFFF);
     write_register(CAND_LO, 32'hFFFFFFFF);
-    expect_register(ID, 32'h4D410101, "ID after a write");
+    expect_register(ID, 32'h4D410102, "ID after a write");
     expect_register(STATUS, 0, "STATUS after a write");
     expect_register(CAND_COUNT, 0, "CAND_COUNT after a write");
     expect_register(CAND_LO, 0, "CAND_LO after a write");
@@ -1157,34 +1161,35 @@
     int response;
     string what;
     reset_all();
-    expect_register(ID, 32'h4D410101, "ID");
+    expect_register(ID, 32'h4D410102, "ID");
 
     // read-back, width and byte strobes
     expect_register(LOCKSTEP_TEST, 0, "LOCKSTEP_TEST after reset");
     write_register(LOCKSTEP_TEST, 32'hFFFFFFFF);
-    expect_register(LOCKSTEP_TEST, 32'hF, "LOCKSTEP_TEST width");
+    expect_register(LOCKSTEP_TEST, 32'h1F, "LOCKSTEP_TEST width");
     axi_write(LOCKSTEP_TEST, 32'h0, 4'b1110, response);
     check(response == OKAY, "LOCKSTEP_TEST write without byte 0");
-    expect_register(LOCKSTEP_TEST, 32'hF, "LOCKSTEP_TEST after a write without byte 0");
+    expect_register(LOCKSTEP_TEST, 32'h1F, "LOCKSTEP_TEST after a write without byte 0");
     write_register(LOCKSTEP_TEST, 32'hFFFFFFF0);
-    expect_register(LOCKSTEP_TEST, 0, "LOCKSTEP_TEST upper bits");
+    expect_register(LOCKSTEP_TEST, NO_STOP, "LOCKSTEP_TEST upper bits");
     expect_register(IRQ_STATUS, 0, "LOCKSTEP_TEST from none to all four");
 
     // every mix of test bits while idle
-    // The W1C comes while the mix is held, so a mismatch in that cycle must win.
+    // The test bits go with NO_STOP here, so the check is tested without stopping the
+    // block. The W1C comes while the mix is held, so a mismatch in that cycle must win.
     for (int value = 0; value < 16; value++) begin
       mask = 4'(value);
       what = $sformatf("LOCKSTEP_TEST %b while idle", mask);
-      write_register(LOCKSTEP_TEST, 32'(mask));
+      write_register(LOCKSTEP_TEST, NO_STOP | 32'(mask));
       write_register(IRQ_STATUS, LOCKSTEP_ERROR);
       expect_register(IRQ_STATUS, lockstep_expected(mask), what);
-      expect_register(LOCKSTEP_TEST, 32'(mask), what);
+      expect_register(LOCKSTEP_TEST, NO_STOP | 32'(mask), what);
       check(irq === 1'b0, {what, ": irq without its enable"});
       clear_lockstep({what, ", then cleared"});
     end
 
     // W1C of the other bits and the enables
-    write_register(LOCKSTEP_TEST, 32'h4);
+    write_register(LOCKSTEP_TEST, NO_STOP | 32'h4);
     write_register(LOCKSTEP_TEST, 0);
     write_register(IRQ_STATUS, ~LOCKSTEP_ERROR);
     expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "W1C of the other bits");
@@ -1201,7 +1206,7 @@
     check(irq === 1'b0, "irq after LOCKSTEP_ERROR was cleared");
 
     // enabled error, and a W1C that meets it
-    write_register(LOCKSTEP_TEST, 32'h1);
+    write_register(LOCKSTEP_TEST, NO_STOP | 32'h1);
     wait_cycles(4);
     check(irq === 1'b1, "no irq for LOCKSTEP_TEST 0001");
     irq_held = 1;
@@ -1214,22 +1219,22 @@
 
     // axi_aresetn, sample_rst_n and ABORT leave the bit, its enable and LOCKSTEP_TEST
     // All four bits are held here, so no new mismatch hides a lost bit.
-    write_register(LOCKSTEP_TEST, 32'h8);
-    write_register(LOCKSTEP_TEST, 32'hF);
+    write_register(LOCKSTEP_TEST, NO_STOP | 32'h8);
+    write_register(LOCKSTEP_TEST, NO_STOP | 32'hF);
     wait_cycles(4);
     irq_held = 1;
     axi_reset(AXI_RESET_CYCLES);
     expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "IRQ_STATUS after axi_aresetn");
     expect_register(IRQ_ENABLE, LOCKSTEP_ERROR, "IRQ_ENABLE after axi_aresetn");
-    expect_register(LOCKSTEP_TEST, 32'hF, "LOCKSTEP_TEST after axi_aresetn");
+    expect_register(LOCKSTEP_TEST, NO_STOP | 32'hF, "LOCKSTEP_TEST after axi_aresetn");
     sample_reset(SAMPLE_RESET_CYCLES);
     write_register(CTRL, ABORT);
     expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "IRQ_STATUS after sample_rst_n and ABORT");
-    expect_register(LOCKSTEP_TEST, 32'hF, "LOCKSTEP_TEST after sample_rst_n and ABORT");
+    expect_register(LOCKSTEP_TEST, NO_STOP | 32'hF, "LOCKSTEP_TEST after sample_rst_n and ABORT");
     irq_held = 0;
 
-    // rst_n clears the bit, its enable and LOCKSTEP_TEST
-    write_register(LOCKSTEP_TEST, 32'h2);
+    // rst_n clears the bit, its enable and LOCKSTEP_TEST with NO_STOP
+    write_register(LOCKSTEP_TEST, NO_STOP | 32'h2);
     core_reset(CORE_RESET_CYCLES);
     expect_register(IRQ_STATUS, 0, "first read after rst_n");
     check(irq === 1'b0, "irq after rst_n");
@@ -1239,7 +1244,7 @@
     // a test bit written in the first access after rst_n
     write_register(IRQ_ENABLE, LOCKSTEP_ERROR);
     core_reset(CORE_RESET_CYCLES);
-    write_register(LOCKSTEP_TEST, 32'hE);
+    write_register(LOCKSTEP_TEST, NO_STOP | 32'hE);
     expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "LOCKSTEP_TEST 1110 as the first access after rst_n");
     expect_register(IRQ_ENABLE, 0, "IRQ_ENABLE after the second rst_n");
     check(irq === 1'b0, "irq from LOCKSTEP_ERROR after rst_n cleared its enable");
@@ -1253,7 +1258,7 @@
     foreach (search_masks[i]) begin
       mask = search_masks[i];
       what = $sformatf("LOCKSTEP_TEST %b during a search", mask);
-      write_register(LOCKSTEP_TEST, 32'(mask));
+      write_register(LOCKSTEP_TEST, NO_STOP | 32'(mask));
       write_register(IRQ_STATUS, LOCKSTEP_ERROR);
       wait_cycles(mask == 4'hF ? 1200 : 150 + random_below(200));
       expect_bits(IRQ_STATUS, LOCKSTEP_ERROR, lockstep_expected(mask), what);
--- /dev/null
+++ b/tb/bench_stop.svh
@@ -0,0 +1,597 @@
+// lockstep stop, driven through LOCKSTEP_TEST with NO_STOP at 0
+
+  // After a stop the pass in progress and the pass committed with it are still
+  // broadcast, so a search of 1 ms passes is idle within two passes.
+  localparam int PASS_CYCLES = 1024 + 64;
+  localparam int DRAIN_LIMIT = 2 * PASS_CYCLES + 200;
+
+  // LOCKSTEP_ERROR reads 1 from the cycle after the mismatch, and irq, a register,
+  // follows one cycle later. With LOCKSTEP_ERROR as the only enabled bit, the
+  // mismatch cycle is therefore two before irq_rise.
+  longint irq_rise = -1;
+
+  always @(negedge clk)
+    if (irq === 1'b1 && irq_rise < 0)
+      irq_rise = cycle;
+
+  task automatic clear_link_record();
+    link_seen.delete();
+    link_cycles.delete();
+    raise_cycles.delete();
+  endtask
+
+  // polls STATUS until SEARCH_BUSY falls; took is the time since from, or -1
+  task automatic wait_search_idle(input longint from, input string what, output longint took);
+    logic [31:0] status;
+    took = -1;
+    do begin
+      read_register(STATUS, status);
+      if (!status[1]) begin
+        took = cycle - from;
+        return;
+      end
+    end while (cycle - from < DRAIN_LIMIT);
+    fail($sformatf("%s: still busy %0d cycles after the stop", what, cycle - from));
+  endtask
+
+  // polls CAND_COUNT until it reaches count
+  task automatic wait_entries(input int count, input string what);
+    logic [31:0] value;
+    longint from;
+    from = cycle;
+    do
+      read_register(CAND_COUNT, value);
+    while (value < count && cycle - from < 4 * case_cycles());
+    if (value != count)
+      fail($sformatf("%s: CAND_COUNT %0d, waited for %0d", what, value, count));
+  endtask
+
+  // The list holds exactly the model's entries of the first prns PRNs, in the model's
+  // order. These cases start at PRN 1, with one block a PRN and no dropped entry.
+  task automatic expect_first_entries(input int prns, input string what);
+    logic [47:0] expected [$];
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [47:0] entry;
+    for (int e = 0; e < int'(case_words[CASE_COUNT]); e++)
+      if (int'(case_words[CASE_LIST + e][47:43]) < prns)
+        expected.push_back(case_words[CASE_LIST + e][47:0]);
+    expect_register(CAND_COUNT, expected.size(), {what, " CAND_COUNT"});
+    for (int e = 0; e < 16; e++) begin
+      read_register(CAND_LO + 16'(8 * e), low);
+      read_register(CAND_LO + 16'(8 * e + 4), high);
+      entry = {high[15:0], low};
+      if (entry !== (e < expected.size() ? expected[e] : 48'h0))
+        fail($sformatf("%s: entry %0d reads %h, expected %s", what, e, entry,
+                       e < expected.size() ? entry_text(expected[e]) : "0"));
+    end
+  endtask
+
+  // After the stop the search goes idle, sends nothing more and never sets SEARCH_DONE,
+  // and the list takes no new entry.
+  task automatic stopped_search_settles(input longint stopped, input int entries, input int sent,
+                                        input string what);
+    longint took;
+    wait_search_idle(stopped, what, took);
+    $display("%s: idle %0d cycles after the stop", what, took);
+    wait_cycles(3000);
+    expect_register(STATUS, OUT_OF_STEP, what);
+    expect_bits(IRQ_STATUS, SEARCH_DONE | LOCKSTEP_ERROR, LOCKSTEP_ERROR, what);
+    expect_register(CAND_COUNT, entries, {what, ", entries after the stop"});
+    check(link_seen.size() == sent, $sformatf("%s: %0d transfers, expected %0d", what,
+                                              link_seen.size(), sent));
+    check(cand_valid === 1'b0, {what, ": cand_valid high"});
+  endtask
+
+  task automatic expect_start_refused(input string what);
+    logic [31:0] count;
+    read_register(CAND_COUNT, count);
+    write_register(IRQ_STATUS, 32'h1F);
+    write_register(CTRL, SEARCH_START);
+    expect_bits(IRQ_STATUS, START_REJECTED | SEARCH_DONE, START_REJECTED, what);
+    expect_register(STATUS, OUT_OF_STEP, what);
+    expect_register(CAND_COUNT, count, {what, ", list cleared"});
+    write_register(IRQ_STATUS, 32'h1F);
+  endtask
+
+  // Each reset starts at the same phase of axi_aclk, so that the cases after it repeat
+  // cycle for cycle.
+  task automatic reset_and_load(input string snapshot);
+    drive_point();
+    core_reset(CORE_RESET_CYCLES);
+    expect_register(STATUS, 0, "first read after rst_n");
+    expect_register(LOCKSTEP_TEST, 0, "LOCKSTEP_TEST after rst_n");
+    expect_register(IRQ_STATUS, 0, "IRQ_STATUS after rst_n");
+    ready_mode = READY_HIGH;
+    load_snapshot(snapshot, 1);
+  endtask
+
+  // A capture of 1 ms at twice the sample rate, which only has to end normally
+  task automatic finish_capture(input string what);
+    logic [31:0] status;
+    longint from;
+    from = cycle;
+    do begin
+      wait_cycles(1000);
+      read_register(STATUS, status);
+    end while (status[0] && cycle - from < CAPTURE_CYCLES);
+    check(!status[0], {what, ": capture not done"});
+    expect_bits(IRQ_STATUS, CAPTURE_DONE | CAPTURE_LOST, CAPTURE_DONE, what);
+    expect_register(SNAP, SNAP_VALID, what);
+  endtask
+
+  task automatic run_stop();
+    longint start_cycle;
+    longint stopped;
+    longint duration;
+    logic [63:0] data;
+    logic [31:0] value;
+    int response;
+    reset_all();
+    sample_period = 61.035 / 2;
+    load_snapshot("short", 1);
+    write_register(IRQ_ENABLE, LOCKSTEP_ERROR);
+
+    // a test window with NO_STOP, then NO_STOP cleared under the held bit during a capture
+    write_register(LOCKSTEP_TEST, NO_STOP | 32'h1);
+    expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "test window while idle");
+    expect_register(STATUS, 0, "test window while idle");
+    write_register(CAPTURE, 0);
+    write_register(CTRL, CAPTURE_START);
+    write_register(LOCKSTEP_TEST, 32'h1);
+    expect_register(STATUS, CAPTURE_BUSY | OUT_OF_STEP, "mismatch during a capture");
+    finish_capture("mismatch during a capture");
+    expect_register(STATUS, OUT_OF_STEP, "capture after a mismatch");
+
+    // idle and stopped: nothing else changes, starts are refused, the window works
+    write_register(IRQ_STATUS, 32'h3F);
+    expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "W1C while tile 0 is inverted");
+    check(irq === 1'b1, "no irq for the mismatch");
+    expect_register(LOCKSTEP_TEST, 32'h1, "LOCKSTEP_TEST after the stop");
+    expect_register(CAND_COUNT, 0, "CAND_COUNT after a stop while idle");
+    expect_start_refused("search start while stopped and idle");
+    write_register(CTRL, ABORT);
+    expect_register(STATUS, OUT_OF_STEP, "ABORT while stopped");
+    expect_register(LOCKSTEP_TEST, 32'h1, "LOCKSTEP_TEST after ABORT");
+    write_window(600, 64'h0F1E2D3C4B5A6978);
+    read_window(600, data);
+    check(data === 64'h0F1E2D3C4B5A6978, "window word while stopped");
+    expect_bits(IRQ_STATUS, WINDOW_REJECTED, 0, "window write while stopped");
+
+    // The stop outlasts the mismatch, axi_aresetn and sample_rst_n; only rst_n ends it.
+    write_register(LOCKSTEP_TEST, NO_STOP);
+    write_register(IRQ_STATUS, 32'h3F);
+    expect_register(IRQ_STATUS, 0, "mismatch ended");
+    expect_start_refused("search start after the mismatch ended");
+    axi_reset(AXI_RESET_CYCLES);
+    expect_register(STATUS, OUT_OF_STEP, "first read after axi_aresetn");
+    expect_register(LOCKSTEP_TEST, NO_STOP, "LOCKSTEP_TEST after axi_aresetn");
+    expect_register(IRQ_ENABLE, LOCKSTEP_ERROR, "IRQ_ENABLE after axi_aresetn");
+    expect_start_refused("search start after axi_aresetn");
+    sample_reset(SAMPLE_RESET_CYCLES);
+    expect_register(STATUS, OUT_OF_STEP, "first read after sample_rst_n");
+    expect_register(LOCKSTEP_TEST, NO_STOP, "LOCKSTEP_TEST after sample_rst_n");
+    expect_start_refused("search start after sample_rst_n");
+    sample_period = 61.035;
+
+    // test windows during a search after rst_n
+    // Each write is judged with the old bits in its own cycle, so none of them stops the
+    // block: from none to a window with NO_STOP, and from a window to none or to all four.
+    reset_and_load("multi");
+    start_search("multi", start_cycle);
+    wait_cycles(1200);
+    write_register(LOCKSTEP_TEST, NO_STOP | 32'h1);
+    wait_cycles(300);
+    write_register(LOCKSTEP_TEST, 0);
+    expect_bits(STATUS, OUT_OF_STEP | SEARCH_BUSY, SEARCH_BUSY, "test window ended with one write");
+    write_register(LOCKSTEP_TEST, NO_STOP | 32'hB);
+    wait_cycles(300);
+    write_register(LOCKSTEP_TEST, 32'hF);
+    wait_cycles(300);
+    expect_bits(STATUS, OUT_OF_STEP | SEARCH_BUSY, SEARCH_BUSY, "test window ended on all four");
+    write_register(LOCKSTEP_TEST, NO_STOP | 32'h6);
+    wait_cycles(300);
+    expect_bits(IRQ_STATUS, LOCKSTEP_ERROR, LOCKSTEP_ERROR, "test window during a search");
+    clear_lockstep("test windows during a search");
+    finish_search(start_cycle, duration);
+
+    // a mismatch, then a start: refused, and the list is kept
+    write_register(LOCKSTEP_TEST, 32'h1);
+    write_register(CTRL, SEARCH_START);
+    expect_register(IRQ_STATUS, START_REJECTED | LOCKSTEP_ERROR, "start just after a mismatch");
+    expect_register(STATUS, OUT_OF_STEP, "start just after a mismatch");
+    expect_list("start just after a mismatch");
+
+    // a start, then a mismatch: the start is taken and clears the list, and the search
+    // stops with no entry, no candidate and no SEARCH_DONE
+    reset_and_load("short");
+    run_search("short_a", duration);
+    write_register(IRQ_ENABLE, 0);
+    write_register(CTRL, SEARCH_START);
+    stopped = cycle;
+    write_register(LOCKSTEP_TEST, 32'h1);
+    expect_register(IRQ_STATUS, LOCKSTEP_ERROR, "mismatch just after a start");
+    expect_register(STATUS, SEARCH_BUSY | OUT_OF_STEP, "mismatch just after a start");
+    expect_register(CAND_COUNT, 0, "mismatch just after a start");
+    clear_link_record();
+    stopped_search_settles(stopped, 0, 0, "mismatch just after a start");
+
+    // a stop during the broadcast of a pass, once two PRNs have their entries
+    reset_and_load("multi");
+    start_search("multi", start_cycle);
+    wait_entries(2, "stop during a pass");
+    write_register(LOCKSTEP_TEST, 32'h1);
+    stopped = cycle;
+    expect_bits(STATUS, SEARCH_BUSY | OUT_OF_STEP, SEARCH_BUSY | OUT_OF_STEP, "stop during a pass");
+    stopped_search_settles(stopped, 2, 0, "stop during a pass");
+    expect_first_entries(2, "stop during a pass");
+
+    // once idle, the window and a capture work, and a start is refused with the list kept
+    read_window(77, data);
+    check(data === snapshot_words[77], "window read after a stopped search");
+    axi_write(WINDOW + 16'(8 * 77), data[31:0], 4'hF, response);
+    check(response == OKAY, $sformatf("window write after a stopped search: %s",
+                                      response_name(response)));
+    expect_start_refused("search start after a stopped search");
+    expect_first_entries(2, "search start after a stopped search");
+    sample_period = 61.035 / 2;
+    write_register(CAPTURE, 0);
+    write_register(CTRL, CAPTURE_START);
+    expect_register(STATUS, CAPTURE_BUSY | OUT_OF_STEP, "capture after a stopped search");
+    finish_capture("capture after a stopped search");
+    sample_period = 61.035;
+
+    // A stop during the last readout: the last PRN gets no entry. The mismatch ends
+    // with the next write, so OUT_OF_STEP alone must keep the search stopped.
+    reset_and_load("multi");
+    start_search("multi", start_cycle);
+    wait_entries(7, "stop during the last readout");
+    write_register(LOCKSTEP_TEST, 32'h1);
+    stopped = cycle;
+    write_register(LOCKSTEP_TEST, 0);
+    stopped_search_settles(stopped, 7, 0, "stop during the last readout");
+    expect_first_entries(7, "stop during the last readout");
+    expect_start_refused("search start after the last readout was stopped");
+    expect_first_entries(7, "search start after the last readout was stopped");
+
+    // a stop while a candidate waits for cand_ready: it stays until it is taken, and
+    // nothing follows it
+    reset_and_load("multi");
+    ready_mode = READY_LOW;
+    start_search("multi", start_cycle);
+    wait_candidate();
+    write_register(LOCKSTEP_TEST, 32'h1);
+    stopped = cycle;
+    wait_cycles(200);
+    check(cand_valid === 1'b1, "candidate withdrawn by the stop");
+    expect_register(STATUS, SEARCH_BUSY | LINK_BUSY | OUT_OF_STEP, "stop while the link waits");
+    expect_start_refused_busy("search start while the stopped link waits");
+    ready_mode = READY_HIGH;
+    stopped_search_settles(stopped, int'(case_words[CASE_COUNT]), 1, "stop while the link waits");
+    if (link_seen.size() > 0)
+      check(link_seen[0] === case_words[CASE_LINK][47:0], "candidate taken after the stop");
+    expect_list("stop while the link waits");
+
+    // ABORT just before a mismatch, and just after one
+    for (int order = 0; order < 2; order++) begin
+      string what;
+      what = order == 0 ? "ABORT, then a mismatch" : "a mismatch, then ABORT";
+      reset_and_load("multi");
+      start_search("multi", start_cycle);
+      wait_entries(1, what);
+      if (order == 0)
+        write_register(CTRL, ABORT);
+      write_register(LOCKSTEP_TEST, 32'h1);
+      stopped = cycle;
+      if (order == 1)
+        write_register(CTRL, ABORT);
+      read_register(CAND_COUNT, value);
+      stopped_search_settles(stopped, int'(value), 0, what);
+      expect_register(LOCKSTEP_TEST, 32'h1, what);
+      expect_partial_list(what);
+    end
+
+    hidden_edge();
+    stop_sweeps();
+    core_reset(CORE_RESET_CYCLES);
+  endtask
+
+  // irq is the OR of the enabled pending bits, a level. With SEARCH_DONE pending and
+  // both SEARCH_DONE and LOCKSTEP_ERROR enabled (IRQ_ENABLE 0x22), irq is already high
+  // when a mismatch comes, and it stays high: a controller that takes irq by its edge
+  // sees no new interrupt, and only IRQ_STATUS shows the mismatch (integration notes,
+  // Metal revision of release 2.0). irq_watch records any cycle of irq low in the
+  // case's window.
+  bit irq_watch = 0;
+  bit irq_fell = 0;
+
+  always @(negedge clk)
+    if (irq_watch && irq !== 1'b1)
+      irq_fell = 1;
+
+  task automatic hidden_edge();
+    longint start_cycle;
+    longint seen;
+    string what;
+    what = "mismatch with SEARCH_DONE pending and IRQ_ENABLE 0x22";
+    reset_and_load("short");
+    start_search("short_a", start_cycle);
+    wait_irq(2 * case_cycles() + 20000, seen);
+    check(seen >= 0, {what, ": no SEARCH_DONE"});
+    expect_register(IRQ_STATUS, SEARCH_DONE, {what, ", search done"});
+    write_register(IRQ_ENABLE, SEARCH_DONE | LOCKSTEP_ERROR);
+    wait_cycles(4);
+    check(irq === 1'b1, {what, ": no irq for the pending SEARCH_DONE"});
+    irq_fell = 0;
+    irq_watch = 1;
+    write_register(LOCKSTEP_TEST, 32'h1);
+    wait_cycles(20);
+    expect_register(IRQ_STATUS, SEARCH_DONE | LOCKSTEP_ERROR, what);
+    expect_register(STATUS, OUT_OF_STEP, what);
+    // clearing SEARCH_DONE alone leaves irq high on the pending LOCKSTEP_ERROR
+    write_register(IRQ_STATUS, SEARCH_DONE);
+    wait_cycles(4);
+    expect_register(IRQ_STATUS, LOCKSTEP_ERROR, {what, ", SEARCH_DONE cleared"});
+    irq_watch = 0;
+    check(!irq_fell, {what, ": irq fell, which would give the mismatch an edge of its own"});
+    check(irq === 1'b1, {what, ": irq low with LOCKSTEP_ERROR pending"});
+    expect_start_refused(what);
+    // the held bit keeps LOCKSTEP_ERROR set, so irq falls only once the test bit is
+    // written back and the bit is cleared
+    clear_lockstep({what, ", then cleared"});
+    wait_cycles(4);
+    check(irq === 1'b0, {what, ": irq after LOCKSTEP_ERROR was cleared"});
+    expect_register(STATUS, OUT_OF_STEP, {what, ", still stopped"});
+  endtask
+
+  // the refused start of expect_start_refused, while the search is still busy
+  task automatic expect_start_refused_busy(input string what);
+    logic [31:0] count;
+    read_register(CAND_COUNT, count);
+    write_register(IRQ_STATUS, START_REJECTED);
+    write_register(CTRL, SEARCH_START);
+    expect_bits(IRQ_STATUS, START_REJECTED | SEARCH_DONE, START_REJECTED, what);
+    expect_register(CAND_COUNT, count, {what, ", list cleared"});
+    write_register(IRQ_STATUS, START_REJECTED);
+  endtask
+
+  // Candidates after a mismatch: at most one is taken in the mismatch cycle or later,
+  // and none is raised after the cycle that follows it. The sent ones are the model's,
+  // from entry first on.
+  task automatic expect_link_after_stop(input longint mismatch, input int first, input string what);
+    int after;
+    after = 0;
+    if (mismatch < 0) begin
+      fail({what, ": no irq for the mismatch"});
+      return;
+    end
+    foreach (raise_cycles[i])
+      check(raise_cycles[i] <= mismatch + 1,
+            $sformatf("%s: candidate raised %0d cycles after the mismatch", what, raise_cycles[i] - mismatch));
+    foreach (link_cycles[i])
+      if (link_cycles[i] >= mismatch)
+        after++;
+    check(after <= 1, $sformatf("%s: %0d candidates taken after the mismatch", what, after));
+    foreach (link_seen[e])
+      check(link_seen[e] === case_words[CASE_LINK + first + e][47:0],
+            $sformatf("%s: transfer %0d is %s", what, e, entry_text(link_seen[e])));
+  endtask
+
+  // a one-cycle cand_ready delay cycles after a write begins
+  task automatic ready_pulse_with_write(input int delay, input logic [15:0] address,
+                                        input logic [31:0] data);
+    fork
+      write_register(address, data);
+      begin
+        wait_cycles(delay);
+        @(posedge clk);
+        ready_mode = READY_HIGH;
+        @(posedge clk);
+        ready_mode = READY_LOW;
+      end
+    join
+  endtask
+
+  task automatic wait_candidate();
+    longint from;
+    from = cycle;
+    do
+      @(negedge clk);
+    while (cand_valid !== 1'b1 && cycle - from < 2 * case_cycles() + 20000);
+    check(cand_valid === 1'b1, "no candidate offered");
+  endtask
+
+  localparam int PULSE_SWEEP = 14;
+  localparam int STOP_SWEEP = 21;
+
+  // With cand_ready low, the last candidate of short_a is taken by a one-cycle
+  // cand_ready, with or without a LOCKSTEP_TEST write begun delay cycles before it.
+  // irq then shows LOCKSTEP_ERROR with the write and SEARCH_DONE without it.
+  task automatic take_last_candidate(input int delay, input bit stop);
+    longint start_cycle;
+    reset_and_load("short");
+    ready_mode = READY_LOW;
+    start_search("short_a", start_cycle);
+    write_register(IRQ_ENABLE, stop ? LOCKSTEP_ERROR : SEARCH_DONE);
+    wait_candidate();
+    @(posedge clk);
+    ready_mode = READY_HIGH;
+    @(posedge clk);
+    ready_mode = READY_LOW;
+    wait_cycles(2);
+    wait_candidate();
+    wait_cycles(1);
+    clear_link_record();
+    irq_rise = -1;
+    if (stop)
+      ready_pulse_with_write(delay, LOCKSTEP_TEST, 32'h1);
+    else begin
+      @(posedge clk);
+      ready_mode = READY_HIGH;
+      @(posedge clk);
+      ready_mode = READY_LOW;
+    end
+    wait_cycles(200);
+    ready_mode = READY_HIGH;
+    wait_cycles(300);
+  endtask
+
+  // The search-done event comes two cycles before its irq, and it is suppressed in
+  // every cycle after the mismatch cycle, whose OUT_OF_STEP is 1.
+  function automatic bit done_expected(input longint done_irq, input longint mismatch);
+    return done_irq - 2 <= mismatch;
+  endfunction
+
+  task automatic stop_sweeps();
+    longint start_cycle;
+    longint duration;
+    longint mismatch;
+    longint offset;
+    longint earliest;
+    longint latest;
+    longint first_raise;
+    longint done_lag;
+    logic [31:0] status;
+    int previous;
+    int sent;
+    int count;
+    int aborted [PULSE_SWEEP];
+    bit done;
+    bit done_seen;
+    string what;
+
+    // The stop acts as an ABORT executed in the mismatch cycle, the cycle after the
+    // LOCKSTEP_TEST write. A write of ABORT with the same timing takes the same path
+    // through the AXI slave, so it must give the transfers that the stop gives with a
+    // cand_ready one cycle later.
+    for (int delay = 0; delay < PULSE_SWEEP; delay++) begin
+      reset_and_load("short");
+      ready_mode = READY_LOW;
+      start_search("short_a", start_cycle);
+      wait_candidate();
+      wait_cycles(1);
+      clear_link_record();
+      ready_pulse_with_write(delay, CTRL, ABORT);
+      wait_cycles(200);
+      ready_mode = READY_HIGH;
+      wait_cycles(300);
+      aborted[delay] = link_seen.size();
+    end
+
+    // The first candidate is taken by a one-cycle cand_ready in every cycle around the
+    // mismatch. Taken before it, the second may follow if it is raised by the cycle
+    // after the mismatch; taken in the mismatch cycle or later, nothing follows.
+    previous = 2;
+    earliest = 1000;
+    latest = -1000;
+    for (int delay = 0; delay < PULSE_SWEEP; delay++) begin
+      what = $sformatf("first candidate taken %0d cycles after the LOCKSTEP_TEST write began", delay);
+      reset_and_load("short");
+      ready_mode = READY_LOW;
+      start_search("short_a", start_cycle);
+      write_register(IRQ_ENABLE, LOCKSTEP_ERROR);
+      wait_candidate();
+      wait_cycles(1);
+      clear_link_record();
+      irq_rise = -1;
+      ready_pulse_with_write(delay, LOCKSTEP_TEST, 32'h1);
+      wait_cycles(200);
+      ready_mode = READY_HIGH;
+      wait_cycles(300);
+      mismatch = irq_rise - 2;
+      expect_link_after_stop(mismatch, 0, what);
+      sent = link_seen.size();
+      offset = sent > 0 ? link_cycles[0] - mismatch : 1000;
+      $display("%s: taken at %0d from the mismatch cycle, %0d sent", what, offset, sent);
+      check(sent >= 1 && sent <= previous,
+            $sformatf("%s: %0d transfers, after %0d with an earlier cand_ready", what, sent, previous));
+      if (offset >= 0)
+        check(sent == 1, $sformatf("%s: %0d transfers", what, sent));
+      if (delay > 0)
+        check(sent == aborted[delay - 1], $sformatf("%s: %0d transfers, %0d after ABORT", what,
+                                                    sent, aborted[delay - 1]));
+      earliest = offset < earliest ? offset : earliest;
+      latest = offset > latest ? offset : latest;
+      previous = sent;
+      expect_register(STATUS, OUT_OF_STEP, what);
+      expect_bits(IRQ_STATUS, SEARCH_DONE | LOCKSTEP_ERROR, LOCKSTEP_ERROR, what);
+    end
+    check(earliest < 0 && latest > 0,
+          $sformatf("first candidate taken from %0d to %0d cycles from the mismatch, not across it",
+                    earliest, latest));
+
+    // The last candidate, taken across the mismatch, ends the search. Without a stop
+    // SEARCH_DONE follows its transfer after done_lag cycles, so with one it must be set
+    // exactly when that lands no later than the cycle after the mismatch.
+    take_last_candidate(0, 0);
+    done_lag = link_cycles.size() > 0 && irq_rise >= 0 ? irq_rise - link_cycles[0] : -1;
+    check(done_lag > 0, "no SEARCH_DONE after the last candidate");
+    $display("SEARCH_DONE on irq %0d cycles after the last transfer", done_lag);
+    done_seen = 0;
+    earliest = 1000;
+    latest = -1000;
+    for (int delay = 0; delay < PULSE_SWEEP; delay++) begin
+      what = $sformatf("last candidate taken %0d cycles after the LOCKSTEP_TEST write began", delay);
+      take_last_candidate(delay, 1);
+      mismatch = irq_rise - 2;
+      expect_link_after_stop(mismatch, 1, what);
+      check(link_seen.size() == 1, $sformatf("%s: %0d transfers", what, link_seen.size()));
+      offset = link_cycles.size() > 0 ? link_cycles[0] - mismatch : 1000;
+      read_register(IRQ_STATUS, status);
+      done = status[1];
+      $display("%s: taken at %0d from the mismatch cycle, SEARCH_DONE %0d", what, offset, done);
+      if (link_cycles.size() > 0)
+        check(done == done_expected(link_cycles[0] + done_lag, mismatch),
+              $sformatf("%s: SEARCH_DONE %0d, expected %0d", what, done,
+                        done_expected(link_cycles[0] + done_lag, mismatch)));
+      done_seen |= done;
+      earliest = offset < earliest ? offset : earliest;
+      latest = offset > latest ? offset : latest;
+      expect_register(STATUS, OUT_OF_STEP, what);
+      check(status[5], {what, ": no LOCKSTEP_ERROR"});
+    end
+    check(earliest < 0 && latest > 0 && done_seen && !done,
+          $sformatf("last candidate taken from %0d to %0d cycles from the mismatch, not across it",
+                    earliest, latest));
+
+    // A mismatch swept across the sending with cand_ready high, from before the first
+    // candidate is raised to after the search would have ended. A clean search first
+    // gives the time of the first candidate and the lag of SEARCH_DONE.
+    reset_and_load("multi");
+    start_search("multi", start_cycle);
+    clear_link_record();
+    finish_search(start_cycle, duration);
+    count = int'(case_words[CASE_LINK_COUNT]);
+    first_raise = raise_cycles.size() > 0 ? raise_cycles[0] - start_cycle : case_cycles();
+    done_lag = link_cycles.size() == count ? start_cycle + duration - link_cycles[count - 1] : 0;
+    previous = 0;
+    earliest = 1000;
+    latest = -1;
+    for (int delay = 0; delay < STOP_SWEEP; delay++) begin
+      what = $sformatf("mismatch swept across the sending, step %0d", delay);
+      reset_and_load("multi");
+      start_search("multi", start_cycle);
+      clear_link_record();
+      write_register(IRQ_ENABLE, LOCKSTEP_ERROR);
+      irq_rise = -1;
+      wait_cycles(int'(start_cycle + first_raise - 14 + delay - cycle));
+      write_register(LOCKSTEP_TEST, 32'h1);
+      wait_cycles(400);
+      mismatch = irq_rise - 2;
+      expect_link_after_stop(mismatch, 0, what);
+      sent = link_seen.size();
+      read_register(IRQ_STATUS, status);
+      done = status[1];
+      $display("%s: %0d sent, SEARCH_DONE %0d", what, sent, done);
+      check(sent >= previous, $sformatf("%s: %0d transfers, after %0d with an earlier mismatch",
+                                        what, sent, previous));
+      check(done == (sent == count && done_expected(link_cycles[count - 1] + done_lag, mismatch)),
+            $sformatf("%s: SEARCH_DONE %0d", what, done));
+      previous = sent;
+      earliest = sent < earliest ? sent : earliest;
+      latest = sent > latest ? sent : latest;
+      expect_register(STATUS, OUT_OF_STEP, what);
+    end
+    check(earliest == 0 && latest == count && done,
+          $sformatf("from %0d to %0d candidates sent, not across the sending", earliest, latest));
+  endtask
--- a/rtl/top/acq_register_file.sv
+++ b/rtl/top/acq_register_file.sv
@@ -64,10 +64,14 @@
   output logic         irq_enable_write,
   output logic         start_rejected,
   output logic         window_rejected,
-  output logic [3:0]   lockstep_test
+  output logic [3:0]   lockstep_test,
+  output logic         lockstep_no_stop,
+
+  // lockstep stop
+  input  logic         out_of_step
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4D41_0101;
+  localparam logic [31:0] IDENTIFICATION = 32'h4D41_0102;
   localparam logic [1:0]  OKAY = 2'd0;
   localparam logic [1:0]  SLVERR = 2'd2;
   localparam logic [1:0]  DECERR = 2'd3;
@@ -183,6 +187,7 @@
       readout_shift <= 4'd4;
       threshold <= 26'h600;
       lockstep_test <= 4'd0;
+      lockstep_no_stop <= 1'b0;
     end else begin
       if (byte0_write && index == CAPTURE_REGISTER) begin
         capture_register <= access_write_data[2:0];
@@ -221,6 +226,7 @@
       end
       if (byte0_write && index == LOCKSTEP_TEST_REGISTER) begin
         lockstep_test <= access_write_data[3:0];
+        lockstep_no_stop <= access_write_data[4];
       end
     end
   end
@@ -232,7 +238,7 @@
   assign request_abort = control_write && access_write_data[2];
 
   assign search_refused = request_capture || request_abort || capture_in_progress || search_busy || !snap_valid
-                          || prn_last < prn_first || block_last < block_first;
+                          || prn_last < prn_first || block_last < block_first || out_of_step;
   assign capture_refused = request_search || request_abort || capture_in_progress || search_busy;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -287,7 +293,7 @@
   always_comb begin
     case (index)
       ID_REGISTER:            register_value = IDENTIFICATION;
-      STATUS_REGISTER:        register_value = {29'd0, link_busy, search_busy, capture_in_progress};
+      STATUS_REGISTER:        register_value = {28'd0, out_of_step, link_busy, search_busy, capture_in_progress};
       IRQ_STATUS_REGISTER:    register_value = {26'd0, irq_status};
       IRQ_ENABLE_REGISTER:    register_value = {26'd0, irq_enable};
       SNAP_REGISTER:          register_value = {23'd0, snap_valid, 5'd0, snap_length};
@@ -300,7 +306,7 @@
       READOUT_SHIFT_REGISTER: register_value = {28'd0, readout_shift};
       THRESHOLD_REGISTER:     register_value = {6'd0, threshold};
       CAND_COUNT_REGISTER:    register_value = {27'd0, list_count};
-      LOCKSTEP_TEST_REGISTER: register_value = {28'd0, lockstep_test};
+      LOCKSTEP_TEST_REGISTER: register_value = {27'd0, lockstep_no_stop, lockstep_test};
       default:                register_value = 32'd0;
     endcase
   end
--- a/rtl/top/acq_sequencer.sv
+++ b/rtl/top/acq_sequencer.sv
@@ -46,7 +46,11 @@
 
   // candidate unit
   input  logic        candidates_finished,
-  input  logic        link_busy
+  input  logic        link_busy,
+
+  // lockstep stop
+  input  logic        lockstep_stop,
+  output logic        stop_allowed
 );
 
   typedef enum logic [2:0] {
@@ -94,6 +98,10 @@
   assign last_block = pass_block == block_limit;
   assign last_prn = pass_prn == prn_limit;
   assign search_busy = state != IDLE;
+
+  // A lockstep stop may abort the search in every state but DRAIN, whose exit
+  // waits for the abort to fall. DRAIN is the only state with bit 2 set.
+  assign stop_allowed = !state[2];
   assign pass_length = readout_pass ? 3'd0 : length;
 
   // Search and pass requests
@@ -209,7 +217,7 @@
           if (search_abort) begin
             report_done <= 1'b0;
           end else if (!pass_request_valid && !pass_waiting && !pass_busy && !link_busy) begin
-            search_done <= report_done;
+            search_done <= report_done && !lockstep_stop;
             state <= IDLE;
           end
         end
--- a/rtl/top/mendipite_acq.sv
+++ b/rtl/top/mendipite_acq.sv
@@ -133,6 +133,13 @@
   logic [3:0]   lockstep_test;
   logic [3:0]   lockstep_valid;
   logic         lockstep_error;
+  logic         lockstep_no_stop;
+  logic         valids_unequal;
+  logic         lockstep_stop;
+  logic         out_of_step;
+  logic         stop_allowed;
+  logic         stop_abort;
+  logic         abort_or_stop;
   logic [79:0]  readout_power;
 
   // Candidates
@@ -271,7 +278,9 @@
     .irq_enable_write    (irq_enable_write),
     .start_rejected      (start_rejected),
     .window_rejected     (window_rejected),
-    .lockstep_test       (lockstep_test)
+    .lockstep_test       (lockstep_test),
+    .lockstep_no_stop    (lockstep_no_stop),
+    .out_of_step         (out_of_step)
   );
 
   acq_interrupt u_interrupt (
@@ -282,7 +291,7 @@
     .start_rejected  (start_rejected),
     .capture_lost    (capture_lost),
     .window_rejected (window_rejected),
-    .lockstep_error  (lockstep_error),
+    .lockstep_error  (lockstep_error || valids_unequal),
     .status_write    (irq_status_write),
     .enable_write    (irq_enable_write),
     .write_data      (access_write_data[5:0]),
@@ -330,7 +339,7 @@
     .clk                 (clk),
     .rst_n               (core_rst_n),
     .search_start        (search_start),
-    .search_abort        (search_abort),
+    .search_abort        (abort_or_stop),
     .prn_first           (prn_first),
     .prn_last            (prn_last),
     .block_first         (block_first),
@@ -361,7 +370,9 @@
     .cell_close          (cell_close),
     .cell_final          (cell_final),
     .candidates_finished (candidates_finished),
-    .link_busy           (link_busy)
+    .link_busy           (link_busy),
+    .lockstep_stop       (lockstep_stop),
+    .stop_allowed        (stop_allowed)
   );
 
   acq_pass_engine u_pass_engine (
@@ -482,13 +493,35 @@
   assign lockstep_valid = readout_valid ^ lockstep_test;
   assign lockstep_error = lockstep_valid != 4'b0000 && lockstep_valid != 4'b1111;
 
+  // Lockstep stop
+  // Valids that really differ stop the block whatever LOCKSTEP_TEST holds, and a
+  // mismatch made by the test inversion stops it unless NO_STOP is set. Only rst_n
+  // clears the stop.
+  assign valids_unequal = readout_valid != 4'b0000 && readout_valid != 4'b1111;
+  assign lockstep_stop = out_of_step || valids_unequal || (lockstep_error && !lockstep_no_stop);
+
+  // The stop acts as ABORT does, through its own register beside the ABORT request's
+  // (search_abort), in every cycle outside DRAIN, whose exit waits for the abort
+  // to fall.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      out_of_step <= 1'b0;
+      stop_abort <= 1'b0;
+    end else begin
+      out_of_step <= lockstep_stop;
+      stop_abort <= lockstep_stop && stop_allowed;
+    end
+  end
+
+  assign abort_or_stop = search_abort || stop_abort;
+
   // Candidate unit and link
   acq_candidate_unit u_candidates (
     .clk              (clk),
     .rst_n            (core_rst_n),
     .scan_en          (scan_en),
     .search_start     (search_start),
-    .search_abort     (search_abort),
+    .search_abort     (abort_or_stop),
     .search_blocks    (search_blocks),
     .search_threshold (search_threshold),
     .cell_valid       (cell_valid),
