--- a/tb/cjt_four_state_tb.sv
+++ b/tb/cjt_four_state_tb.sv
@@ -240,7 +240,9 @@
     apb_paddr = '0;
     apb_pwdata = '0;
     apb_pstrb = '0;
-    apb_pprot = '0;
+
+    // Make every access privileged, since unprivileged writes are refused
+    apb_pprot = 3'b001;
 
     // Release the resets at their minimum lengths, in the order asked for
     $display("four-state: power-up, release order %s", order);
--- a/tb/cjt_reconstructor_tb.sv
+++ b/tb/cjt_reconstructor_tb.sv
@@ -26,6 +26,9 @@
   // An event still crossing to the APB domain may be lost when a reset starts within this time
   localparam real EVENT_MARGIN_NS = 1000.0;
 
+  // A refused write is followed by a report that must finish within this time
+  localparam int PRIVILEGE_REPORT_CYCLES = 5000;
+
   localparam int PROGRESS_LIMIT_CYCLES = 20000;
   localparam longint RUN_LIMIT_CYCLES = 400000;
 
@@ -150,6 +153,7 @@
   bit programmed_enable;
   bit enable_expected_zero;
   bit apb_busy;
+  real apb_complete_time;
   longint enable_write_cycle;
   longint core_release_cycle;
   longint transfer_worst;
@@ -633,9 +637,10 @@
   endtask
 
   // A caller that holds the bus passes locked; first_cycle starts the setup phase at once
+  // Writes are privileged unless prot gives apb_pprot, and reads take any apb_pprot
   task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             input logic [3:0] strobe, output logic [31:0] rdata, output logic slverr,
-                            input bit locked = 0, input bit first_cycle = 0);
+                            input bit locked = 0, input bit first_cycle = 0, input int prot = -1);
     int waits;
     bit waits_allowed;
     if (!locked) take_apb();
@@ -650,6 +655,8 @@
     apb_pwdata = write ? wdata : $urandom();
     apb_pstrb = write ? strobe : 4'b0000;
     apb_pprot = 3'($urandom_range(7, 0));
+    if (write) apb_pprot[0] = 1;
+    if (prot >= 0) apb_pprot = 3'(prot);
     @(negedge apb_pclk);
     apb_penable = 1;
     waits = 0;
@@ -662,6 +669,7 @@
         break;
       end
     end
+    apb_complete_time = $realtime;
     rdata = apb_prdata_sampled;
     slverr = apb_pslverr_sampled;
     if (waits > 0 && !waits_allowed) note_error($sformatf("APB access to %h took %0d wait states", addr, waits));
@@ -674,24 +682,33 @@
   endtask
 
   task automatic apb_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF,
-                           bit expect_error = 0, bit locked = 0);
+                           bit expect_error = 0, bit locked = 0, int prot = -1);
     logic [31:0] rdata;
     logic slverr;
-    apb_access(1, addr, data, strobe, rdata, slverr, locked);
+    apb_access(1, addr, data, strobe, rdata, slverr, locked, 0, prot);
     assert (slverr == expect_error)
-    else note_error($sformatf("write to %h: PSLVERR %0d, expected %0d", addr, slverr, expect_error));
+    else note_error($sformatf("write to %h (PPROT %0d): PSLVERR %0d, expected %0d", addr, apb_pprot, slverr,
+                              expect_error));
   endtask
 
-  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
+  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0,
+                          input int prot = -1);
     logic slverr;
-    apb_access(0, addr, '0, 4'h0, data, slverr);
+    apb_access(0, addr, '0, 4'h0, data, slverr, 0, 0, prot);
     assert (slverr == expect_error)
-    else note_error($sformatf("read of %h: PSLVERR %0d, expected %0d", addr, slverr, expect_error));
+    else note_error($sformatf("read of %h (PPROT %0d): PSLVERR %0d, expected %0d", addr, apb_pprot, slverr,
+                              expect_error));
   endtask
 
-  task automatic apb_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
+  // Draw apb_pprot with bit 0 clear, for an unprivileged access
+  function automatic int user_prot();
+    return 2 * $urandom_range(3, 0);
+  endfunction
+
+  task automatic apb_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1, string what = "",
+                           int prot = -1);
     logic [31:0] data;
-    apb_read(addr, data);
+    apb_read(addr, data, 0, prot);
     assert ((data & mask) == (expected & mask))
     else note_error($sformatf("register %h%s: read %h, expected %h under mask %h", addr, what, data, expected, mask));
   endtask
@@ -767,6 +784,21 @@
                               expected));
   endtask
 
+  // Release at a falling APB edge and start an unprivileged write in that same cycle
+  task automatic apb_reset_then_user_write(logic [11:0] addr, logic [31:0] data);
+    logic [31:0] rdata;
+    logic slverr;
+    take_apb();
+    @(negedge apb_pclk);
+    apb_presetn = 0;
+    repeat (APB_RESET_CYCLES) @(negedge apb_pclk);
+    apb_presetn = 1;
+    apb_access(1, addr, data, 4'hF, rdata, slverr, 1, 1, user_prot());
+    apb_busy = 0;
+    assert (slverr)
+    else note_error($sformatf("unprivileged write to %h in the first cycle after APB reset: PSLVERR 0", addr));
+  endtask
+
   task automatic both_resets_pulse(int variant);
     fork
       begin
@@ -1450,11 +1482,172 @@
     end
   endtask
 
+  // Read every register back with one apb_pprot
+  task automatic check_registers(string what, logic [31:0] ctrl, logic [31:0] config_word, logic [31:0] status,
+                                 logic [31:0] irq_enable, logic [31:0] reports, logic [31:0] malformed,
+                                 int prot = -1);
+    apb_check(ADDR_ID, {24'h434A54, 8'(lanes)}, '1, what, prot);
+    apb_check(ADDR_CTRL, ctrl, '1, what, prot);
+    apb_check(ADDR_CONFIG, config_word, '1, what, prot);
+    apb_check(ADDR_STATUS, status, '1, what, prot);
+    apb_check(ADDR_IRQ_ENABLE, irq_enable, '1, what, prot);
+    apb_check(ADDR_REPORTS, reports, '1, what, prot);
+    apb_check(ADDR_MALFORMED, malformed, '1, what, prot);
+  endtask
+
+  // Follow an unprivileged write at once with a privileged CONFIG write, and present a report so that its first
+  // word moves at the first clk edge after the idle handshake bound (1 apb_pclk and 3 clk cycles). A transfer
+  // started by the refused write would keep the CONFIG word from the core until well after that edge, and the
+  // report would then run on the old configuration, which has another TRP count and drops it as malformed.
+  task automatic refused_write_then_config(int s, logic [11:0] addr, logic [31:0] data);
+    logic [31:0] old_config;
+    real bound;
+    old_config = segment_config(s) ^ 32'h1;
+    wait_traffic_done();
+    wait_core_idle();
+    configure(old_config);
+
+    // Hold the report back while the two writes complete
+    rearm_segment(s);
+    driver_hold = 1;
+    push_segment(s);
+    take_apb();
+    apb_write(addr, data, 4'hF, 1, 1, user_prot());
+    apb_write(ADDR_CONFIG, segment_config(s), 4'hF, 0, 1);
+    programmed_config = segment_config(s);
+    bound = apb_complete_time + 2.0 * APB_HALF_PERIOD_NS + 3.0 * period_ns;
+    apb_busy = 0;
+
+    // Release the driver before the falling clk edge at which it presents the first word
+    do @(posedge clk); while ($realtime + period_ns <= bound);
+    #(period_ns * 0.25);
+    driver_hold = 0;
+    repeat (2) @(posedge clk);
+    if (!segment_started[s] || start_times[s] > bound + period_ns)
+      note_error($sformatf("segment %0d not accepted at the first clk edge after %0.1f ns", s, bound));
+
+    // Wait for every beat, checked against the report's own configuration
+    repeat (PRIVILEGE_REPORT_CYCLES) begin
+      if (report_done[s]) break;
+      @(posedge clk);
+    end
+    if (!report_done[s])
+      finish_now($sformatf("segment %0d after an unprivileged write to %h did not run on the new CONFIG", s, addr));
+    progress($sformatf("write to %h refused, CONFIG reached the core by %0.1f ns", addr, bound));
+  endtask
+
+  task automatic run_privilege();
+    logic [31:0] config_word;
+    logic [31:0] irq_enable;
+    logic [31:0] flags;
+    logic [31:0] reports;
+    logic [31:0] malformed;
+    logic [31:0] data;
+
+    // Set every STATUS flag with a malformed report, a discarded word and a zero-power layer
+    progress("STATUS flags set by traffic");
+    for (int s = 0; s < 4; s++) push_segment(s);
+    wait_traffic_done();
+    wait_core_idle();
+    config_word = 32'h0025_0501;
+    irq_enable = 32'hA;
+    flags = STATUS_MALFORMED | STATUS_DISCARDED | STATUS_ZERO_POWER;
+    reports = 32'(completed_reports);
+    malformed = 32'(expected_malformed);
+    configure(config_word);
+    apb_write(ADDR_IRQ_ENABLE, irq_enable);
+    check_registers(" before unprivileged writes", 32'h1, config_word, flags, irq_enable, reports, malformed);
+
+    // Unprivileged writes that would change each writable bit
+    progress("unprivileged writes to CTRL, CONFIG, IRQ_ENABLE and STATUS");
+    for (int i = 0; i < 4; i++) begin
+      logic [11:0] addr;
+      case (i)
+        0: begin
+          addr = ADDR_CTRL;
+          data = 32'hFFFF_FFFE;
+        end
+        1: begin
+          addr = ADDR_CONFIG;
+          data = ~config_word;
+        end
+        2: begin
+          addr = ADDR_IRQ_ENABLE;
+          data = ~irq_enable;
+        end
+        default: begin
+          addr = ADDR_STATUS;
+          data = 32'hFFFF_FFFF;
+        end
+      endcase
+      apb_write(addr, data, 4'hF, 1, 0, user_prot());
+      check_registers($sformatf(" after an unprivileged write to %h", addr), 32'h1, config_word, flags, irq_enable,
+                      reports, malformed);
+      assert (apb_irq) else note_error($sformatf("apb_irq fell after an unprivileged write to %h", addr));
+    end
+
+    // Addresses that refuse every write
+    progress("unprivileged writes to read-only, unmapped and misaligned addresses");
+    for (int i = 0; i < 9; i++) begin
+      logic [11:0] addr;
+      case (i)
+        0: addr = ADDR_ID;
+        1: addr = ADDR_REPORTS;
+        2: addr = ADDR_MALFORMED;
+        3: addr = 12'h01C;
+        4: addr = 12'hFFC;
+        5: addr = ADDR_CTRL + 12'h1;
+        6: addr = ADDR_CONFIG + 12'h2;
+        7: addr = ADDR_STATUS + 12'h3;
+        default: addr = ADDR_IRQ_ENABLE + 12'h1;
+      endcase
+      apb_write(addr, 32'hFFFF_FFFF, 4'hF, 1, 0, user_prot());
+      check_registers($sformatf(" after an unprivileged write to %h", addr), 32'h1, config_word, flags, irq_enable,
+                      reports, malformed);
+    end
+
+    // Reads under every apb_pprot value
+    progress("reads with apb_pprot 0 to 7");
+    for (int prot = 0; prot < 8; prot++) begin
+      check_registers($sformatf(" (PPROT %0d)", prot), 32'h1, config_word, flags, irq_enable, reports, malformed,
+                      prot);
+      apb_read(12'h01C, data, 1, prot);
+      assert (data == 0) else note_error($sformatf("unmapped read with PPROT %0d returned %h", prot, data));
+      apb_read(ADDR_CONFIG + 12'h1, data, 1, prot);
+      assert (data == 0) else note_error($sformatf("misaligned read with PPROT %0d returned %h", prot, data));
+    end
+
+    // Refused writes with the same and with other values, each followed by a CONFIG write
+    progress("unprivileged CTRL and CONFIG writes start no configuration transfer");
+    refused_write_then_config(0, ADDR_CONFIG, segment_config(0) ^ 32'h1);
+    refused_write_then_config(4, ADDR_CTRL, 32'h1);
+    refused_write_then_config(0, ADDR_CONFIG, ~segment_config(0));
+    refused_write_then_config(4, ADDR_CTRL, 32'h0);
+
+    // Unprivileged writes in the first cycle after an APB reset
+    progress("unprivileged writes in the first cycle after APB reset");
+    wait_traffic_done();
+    wait_core_idle();
+    apb_reset_then_user_write(ADDR_CONFIG, config_word);
+    check_registers(" after APB reset and an unprivileged write", 32'h0, CONFIG_RESET, 32'h0, 32'h0, 32'h0, 32'h0);
+    apb_reset_then_user_write(ADDR_CTRL, 32'h1);
+    check_registers(" after APB reset and an unprivileged write", 32'h0, CONFIG_RESET, 32'h0, 32'h0, 32'h0, 32'h0);
+
+    // No report may start on the refused enable
+    configure_hold = 1;
+    enable_expected_zero = 1;
+    rearm_segment(0);
+    push_segment(0);
+    repeat (1000) @(posedge clk);
+    configure_hold = 0;
+  endtask
+
   // Main sequence
 
   task automatic load_cases();
     string base;
-    base = {"tests/cases/", test_name};
+    // Reuse the register run's cases for the privilege run
+    base = {"tests/cases/", test_name == "privilege" ? "apb" : test_name};
     foreach (segment_table[i]) segment_table[i] = '1;
     $readmemh({base, "_segments.hex"}, segment_table);
     $readmemh({base, "_words.hex"}, word_table);
@@ -1549,6 +1742,7 @@
       "both_resets": run_both_resets();
       "config_change": run_config_change();
       "zero_power": run_zero_power();
+      "privilege": run_privilege();
       default: finish_now({"unknown test ", test_name});
     endcase
     finish_run();
