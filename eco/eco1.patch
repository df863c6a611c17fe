diff --git a/design.json b/design.json
index 26636af..6ae3ed6 100644
--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=ecc",
       "+test=patterns",
       "+test=fabric",
-      "+test=cancel"
+      "+test=cancel",
+      "+test=disable"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/rtl/ifs.sv b/rtl/ifs.sv
index f412a6f..4d7070f 100644
--- a/rtl/ifs.sv
+++ b/rtl/ifs.sv
@@ -281,6 +281,8 @@ module ifs #(
   logic         bist_start;
   logic         service_start;
   logic [17:0]  status_set;
+  logic [3:0]   core_disable;
+  logic         refused_disabled;
   logic [3:0]   status_protocol_cores;
   logic [3:0]   sb_empty;
   logic [3:0]   hold_ack;
@@ -566,7 +568,9 @@ module ifs #(
     .bist_start            (bist_start),
     .service_start         (service_start),
     .status_set            (status_set),
-    .status_protocol_cores (status_protocol_cores)
+    .status_protocol_cores (status_protocol_cores),
+    .core_disable          (core_disable),
+    .refused_disabled      (refused_disabled)
   );
 
   // Register bridge and register file
@@ -630,7 +634,9 @@ module ifs #(
     .misr_last             (misr_last),
     .fail_pattern          (fail_pattern),
     .fail_valid            (fail_valid),
-    .spill_cycles          (spill_cycles)
+    .spill_cycles          (spill_cycles),
+    .core_disable          (core_disable),
+    .refused_disabled      (refused_disabled)
   );
 
 endmodule
diff --git a/rtl/ifs_regs.sv b/rtl/ifs_regs.sv
index 3585b13..e3481aa 100644
--- a/rtl/ifs_regs.sv
+++ b/rtl/ifs_regs.sv
@@ -39,7 +39,9 @@ module ifs_regs (
   input  logic [63:0] misr_last,
   input  logic [15:0] fail_pattern,
   input  logic        fail_valid,
-  input  logic [31:0] spill_cycles
+  input  logic [31:0] spill_cycles,
+  output logic [3:0]  core_disable,
+  input  logic        refused_disabled
 );
 
   // Addresses
@@ -61,12 +63,15 @@ module ifs_regs (
   localparam logic [7:0] A_FAIL_PATTERN  = 8'h0F;
   localparam logic [7:0] A_SCRATCH       = 8'h10;
   localparam logic [7:0] A_CYCLES        = 8'h11;
+  localparam logic [7:0] A_CORE_DISABLE  = 8'h12;
 
-  localparam logic [31:0] ID_VALUE = 32'h4946_5304;
+  // 0x494653, revision 1, LANES 4
+  localparam logic [31:0] ID_VALUE = 32'h4946_5314;
 
   logic        write;
   logic [17:0] status_q;
   logic [3:0]  protocol_cores_q;
+  logic        refused_disabled_q;
   logic [31:0] scratch_q;
   logic [31:0] corrected_q;
   logic [31:0] status_word;
@@ -128,6 +133,15 @@ module ifs_regs (
     end
   end
 
+  // Retired cores, part of the service record's reset: only por_n clears them
+  always_ff @(posedge clk) begin
+    if (rec_rst) begin
+      core_disable <= 4'd0;
+    end else if (write && acc_addr == A_CORE_DISABLE) begin
+      core_disable <= acc_wdata[3:0];
+    end
+  end
+
   // Corrected-error count, saturating
   always_ff @(posedge clk) begin
     if (rst || service_start) begin
@@ -152,8 +166,19 @@ module ifs_regs (
     end
   end
 
+  // Sticky REFUSED_DISABLED, STATUS bit 18, set in the cycle of the refusal
+  always_ff @(posedge clk) begin
+    if (rec_rst) begin
+      refused_disabled_q <= 1'b0;
+    end else if (write && acc_addr == A_STATUS) begin
+      refused_disabled_q <= (refused_disabled_q && !acc_wdata[18]) || refused_disabled;
+    end else begin
+      refused_disabled_q <= refused_disabled_q || refused_disabled;
+    end
+  end
+
   // Read mux
-  assign status_word = {4'd0, protocol_cores_q, 6'd0, status_q};
+  assign status_word = {4'd0, protocol_cores_q, 5'd0, refused_disabled_q, status_q};
   assign state_word = {19'd0, resume_window, |bist_fail, bist_done, lost_any, fenced, image_valid,
                        phase != 4'd0, core, phase};
 
@@ -176,6 +201,7 @@ module ifs_regs (
       A_FAIL_PATTERN: read_word = {fail_valid, 15'd0, fail_pattern};
       A_SCRATCH: read_word = scratch_q;
       A_CYCLES: read_word = spill_cycles;
+      A_CORE_DISABLE: read_word = {28'd0, core_disable};
       default: read_word = 32'd0;
     endcase
   end
diff --git a/rtl/ifs_sequencer.sv b/rtl/ifs_sequencer.sv
index 5c1834a..a1d9eb5 100644
--- a/rtl/ifs_sequencer.sv
+++ b/rtl/ifs_sequencer.sv
@@ -48,7 +48,9 @@ module ifs_sequencer (
   output logic        bist_start,
   output logic        service_start,
   output logic [17:0] status_set,
-  output logic [3:0]  status_protocol_cores
+  output logic [3:0]  status_protocol_cores,
+  input  logic [3:0]  core_disable,
+  output logic        refused_disabled
 );
 
   // Phase codes
@@ -168,10 +170,28 @@ module ifs_sequencer (
 
   logic [3:0]  core_onehot;
 
-  assign do_release = cmd_q[0];
-  assign do_cancel  = cmd_q[1] && !cmd_q[0];
-  assign do_service = cmd_q[2] && (cmd_q[1:0] == 2'b00);
-  assign do_bist    = cmd_q[3] && (cmd_q[2:0] == 3'b000);
+  // Service of a disabled core, refused where it would be accepted
+  // A new SERVICE is judged in IDLE in the cycle in which it is taken, and a held one in the cycle
+  // in which the resume window ends, unless a command still waits to act before it. A refused
+  // command or held service reads as absent to the state machine, which so keeps the phase and
+  // the record and drops it.
+  logic        refuse_new;
+  logic        refuse_held;
+  logic [3:0]  cmd_now;
+  logic        wait_now;
+
+  assign refuse_new  = state_q == S_IDLE && cmd_q[2] && cmd_q[1:0] == 2'b00 && !window_q
+                       && !wait_service_q && core_disable[cmd_core_q];
+  assign refuse_held = state_q == S_IDLE && wait_service_q && !window_q && cmd_q[2:1] == 2'b00
+                       && core_disable[wait_core_q];
+  assign cmd_now = {cmd_q[3], cmd_q[2] && !refuse_new, cmd_q[1:0]};
+  assign wait_now = wait_service_q && !refuse_held;
+  assign refused_disabled = refuse_new || refuse_held;
+
+  assign do_release = cmd_now[0];
+  assign do_cancel  = cmd_now[1] && !cmd_now[0];
+  assign do_service = cmd_now[2] && (cmd_now[1:0] == 2'b00);
+  assign do_bist    = cmd_now[3] && (cmd_now[2:0] == 3'b000);
 
   assign watchdog_zero = (watchdog_q == 32'd0);
 
@@ -180,7 +200,7 @@ module ifs_sequencer (
     if (rst) begin
       cmd_q <= 4'b0000;
     end else begin
-      cmd_q <= (cmd_q & ~{do_bist, do_service, do_cancel, do_release})
+      cmd_q <= (cmd_now & ~{do_bist, do_service, do_cancel, do_release})
              | {cmd_bist, cmd_service, cmd_cancel, cmd_release};
     end
     if (cmd_service) begin
@@ -233,6 +253,7 @@ module ifs_sequencer (
     test_abort <= 1'b0;
     bist_start <= 1'b0;
     service_start <= 1'b0;
+    wait_service_q <= wait_now;
 
     // Collect status from the datapath and the core ports
     commit_status[ST_PROTOCOL_ERROR] <= |protocol_error;
@@ -301,18 +322,18 @@ module ifs_sequencer (
 
       // Wait for a service or a BIST start
       S_IDLE: begin
-        if (do_cancel && wait_service_q) begin
+        if (do_cancel && wait_now) begin
           wait_service_q <= 1'b0;
-        end else if (do_service && (window_q || wait_service_q)) begin
+        end else if (do_service && (window_q || wait_now)) begin
           wait_service_q <= 1'b1;
           wait_core_q <= cmd_core_q;
-        end else if (do_service || (wait_service_q && !window_q)) begin
+        end else if (do_service || (wait_now && !window_q)) begin
           wait_service_q <= 1'b0;
           service_start <= 1'b1;
           commit_phase_we <= 1'b1;
           commit_phase <= PH_CLAMP;
           commit_core_we <= 1'b1;
-          commit_core <= wait_service_q ? wait_core_q : cmd_core_q;
+          commit_core <= wait_now ? wait_core_q : cmd_core_q;
           commit_clamp_we <= 1'b1;
           commit_clamp <= CL_STOP;
           commit_lost_we <= 1'b1;
@@ -326,7 +347,7 @@ module ifs_sequencer (
           count_q <= 5'd7;
           state_q <= S_CLAMP;
         end else if (do_bist) begin
-          if (wait_service_q) begin
+          if (wait_now) begin
             commit_status[ST_REFUSED_BIST] <= 1'b1;
           end else begin
             bist_start <= 1'b1;
diff --git a/tb/README.rst b/tb/README.rst
index e0a4b29..0a2c084 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -40,7 +40,8 @@ Runs
      - An access in the first cycle after each reset, and each reset in each cycle of a
        register transfer, all at the minimum reset length
    * - registers
-     - Reset values, read and write, reserved addresses, sticky status and command order
+     - Reset values (ID 0x49465314 in revision 1), read and write, reserved addresses,
+       sticky status and command order
    * - ecc
      - Single, double and triple errors by ECC_INJECT, readback mismatch, fill gaps,
        ignored fill requests, a tag slot with a non-zero top byte, and a single-bit error
@@ -56,6 +57,12 @@ Runs
        ADMIT, a SERVICE swept across the end of the resume window, RELEASE outside FENCED,
        several command bits in one write, and a SERVICE replaced and withdrawn in the
        resume window
+   * - disable
+     - CORE_DISABLE read and write and each reset alone on it, a SERVICE of a disabled core
+       in IDLE, BIST, DRAIN, TEST and FENCED, with RELEASE, CANCEL or BIST_START in one write,
+       held, replaced and withdrawn in the resume window, and CANCEL with SERVICE swept across
+       CLAMP. CORE_DISABLE is also written while a SERVICE is held and while one runs. A
+       refused SERVICE must leave every core output, the record and ECC_CORRECTED unchanged
 
 Every run starts from a random state and a power-on reset of minimum length.
 
diff --git a/tb/ifs_tb.sv b/tb/ifs_tb.sv
index 93434fe..340f2e8 100644
--- a/tb/ifs_tb.sv
+++ b/tb/ifs_tb.sv
@@ -1216,7 +1216,7 @@ module ifs_tb;
     check_signatures_passed();
   endtask
 
-  localparam logic [31:0] ID_VALUE = 32'h49465304;
+  localparam logic [31:0] ID_VALUE = 32'h49465314;
 
   // Release a reset just before a reg_clk edge and access at once
   task automatic reset_then_access(int kind);
@@ -1413,7 +1413,13 @@ module ifs_tb;
     progress("read-only and reserved addresses");
     for (int address = 18; address < 64; address += 5) begin
       wr(8'(address), 32'hFFFFFFFF);
-      expect_reg(8'(address), 32'h0, 32'hFFFFFFFF, $sformatf("reserved address %02x", address));
+      if (8'(address) == REG_CORE_DISABLE) begin
+        expect_reg(REG_CORE_DISABLE, 32'hF, 32'hFFFFFFFF, "CORE_DISABLE after writing all ones");
+        wr(REG_CORE_DISABLE, 32'h0);
+        expect_reg(REG_CORE_DISABLE, 32'h0, 32'hFFFFFFFF, "CORE_DISABLE after writing 0");
+      end else begin
+        expect_reg(8'(address), 32'h0, 32'hFFFFFFFF, $sformatf("reserved address %02x", address));
+      end
     end
     for (int address = 64; address < 256; address += 23) begin
       wr(8'(address), 32'hFFFFFFFF);
@@ -2048,6 +2054,380 @@ module ifs_tb;
     end
   endtask
 
+  localparam logic [31:0] STATUS_REVISION1 = STATUS_DEFINED | ST_REFUSED_DISABLED;
+
+  // Watch the outputs of the selected cores, which a refused SERVICE must leave alone
+  bit [3:0] quiet_cores = '0;
+  logic [299:0] quiet_pins [4];
+  string quiet_what;
+
+  function automatic logic [299:0] core_pins(int k);
+    return {clamp[k], lost[k], core_reset[k], spill_start[k], spill_ready[k], fill_start[k], fill_valid[k],
+            fill_data[k], test_shift[k], test_capture[k], test_in[k]};
+  endfunction
+
+  always @(posedge clk) begin
+    for (int k = 0; k < 4; k++) begin
+      if (quiet_cores[k] && core_pins(k) != quiet_pins[k]) begin
+        bench_fail($sformatf("%s: an output of core %0d moved (clamp %04b lost %0b)", quiet_what, k, clamp[k], lost[k]));
+      end
+    end
+  end
+
+  task automatic quiet_start(input logic [3:0] cores, input string what);
+    for (int k = 0; k < 4; k++) begin
+      quiet_pins[k] = core_pins(k);
+    end
+    quiet_what = what;
+    quiet_cores = cores;
+  endtask
+
+  task automatic quiet_stop();
+    quiet_cores = '0;
+  endtask
+
+  function automatic bit clamps_unchanged(core_status_t earlier [4]);
+    for (int k = 0; k < 4; k++) begin
+      if (core_status[k].clamp_rises != earlier[k].clamp_rises) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // Send a command with a SERVICE that must be refused in IDLE, then check pins, record and STATUS
+  task automatic refused_service(input logic [31:0] command, input logic [31:0] status_value, input string what);
+    logic [31:0] state;
+    logic [31:0] crc;
+    logic [31:0] corrected;
+    core_status_t earlier [4];
+    rd(REG_STATE, state);
+    rd(REG_IMAGE_CRC, crc);
+    rd(REG_ECC_CORRECTED, corrected);
+    earlier = core_status;
+    clear_status();
+    quiet_start(4'hF, what);
+    wr(REG_COMMAND, command);
+
+    // Read at once, since the bit must be set before the acknowledge
+    expect_status(status_value, STATUS_REVISION1, $sformatf("STATUS after %s", what));
+    wait_cycles(100);
+    quiet_stop();
+    if (!clamps_unchanged(earlier)) begin
+      bench_fail($sformatf("%s raised a clamp", what));
+    end
+    expect_reg(REG_STATE, state, 32'h000003FF, $sformatf("PHASE, CORE, IMAGE_VALID, FENCED and LOST after %s", what));
+    expect_reg(REG_IMAGE_CRC, crc, 32'hFFFFFFFF, $sformatf("IMAGE_CRC after %s", what));
+    expect_reg(REG_ECC_CORRECTED, corrected, 32'hFFFFFFFF, $sformatf("ECC_CORRECTED after %s", what));
+  endtask
+
+  localparam int WINDOW_REFUSED = -1;
+  localparam int WINDOW_WITHDRAWN = -2;
+
+  // Hold SERVICE commands in the window after rst_n alone and check how they are judged at its end
+  task automatic window_case(input string what, input logic [3:0] disabled, input logic [31:0] first, input logic [31:0] second, input int late_disable, input int outcome);
+    core_status_t earlier [4];
+    progress(what);
+    wr(REG_CORE_DISABLE, 32'(disabled));
+    pulse_reset(RESET_CLK, reset_length(RESET_CLK));
+    configure();
+    clear_status();
+    expect_reg(REG_CORE_DISABLE, 32'(disabled), 32'hFFFFFFFF, "CORE_DISABLE after rst_n alone");
+    earlier = core_status;
+    if (outcome < 0) begin
+      quiet_start(4'hF, what);
+    end
+    wr(REG_COMMAND, first);
+    if (second != 0) begin
+      wr(REG_COMMAND, second);
+    end
+    if (late_disable >= 0) begin
+      wr(REG_CORE_DISABLE, 32'(late_disable));
+    end
+    expect_reg(REG_STATE, 32'h00001000, 32'h0000104F, "STATE with a SERVICE held in the window");
+    expect_status(32'h0, STATUS_REVISION1, "STATUS with a SERVICE held in the window");
+    if (outcome >= 0) begin
+      wait_clamp(outcome, 4'b0001, 8000);
+      if (core_status[outcome].clamp_rise_time - release_cycle < longint'(4096)) begin
+        bench_fail($sformatf("held SERVICE of core %0d started %0d cycles after rst_n, inside the window", outcome, core_status[outcome].clamp_rise_time - release_cycle));
+      end
+      end_service(outcome, earlier[outcome], OUT_ADMIT, ST_DONE, STATUS_REVISION1, 1, 1);
+      for (int k = 0; k < 4; k++) begin
+        if (k != outcome && core_status[k].clamp_rises != earlier[k].clamp_rises) begin
+          bench_fail($sformatf("core %0d clamped by a SERVICE held in the window", k));
+        end
+      end
+    end else begin
+      wait_window_end();
+      wait_cycles(100);
+      quiet_stop();
+      if (!clamps_unchanged(earlier)) begin
+        bench_fail($sformatf("%s: a clamp rose", what));
+      end
+      expect_status(outcome == WINDOW_REFUSED ? ST_REFUSED_DISABLED : 32'h0, STATUS_REVISION1, $sformatf("STATUS after %s", what));
+      expect_reg(REG_STATE, 32'h0, 32'h0000104F, "STATE after the window");
+    end
+  endtask
+
+  // Per-core service disable
+  task automatic run_disable();
+    logic [31:0] state;
+    logic [31:0] corrected;
+    core_status_t earlier;
+    core_status_t previous [4];
+    realtime start;
+    int cycles;
+    int cancel_latency;
+    int window_delay;
+    int in_clamp;
+    power_up();
+    load_patterns(2, 1);
+
+    progress("ID and CORE_DISABLE access");
+    expect_reg(REG_ID, 32'h49465314, 32'hFFFFFFFF, "ID of revision 1");
+    expect_reg(REG_CORE_DISABLE, 32'h0, 32'hFFFFFFFF, "CORE_DISABLE after power-on");
+    wr(REG_CORE_DISABLE, 32'hA5A5A5A6);
+    expect_reg(REG_CORE_DISABLE, 32'h6, 32'hFFFFFFFF, "CORE_DISABLE after writing A5A5A5A6");
+    wr(REG_CORE_DISABLE, 32'hFFFFFFF0);
+    expect_reg(REG_CORE_DISABLE, 32'h0, 32'hFFFFFFFF, "CORE_DISABLE after writing FFFFFFF0");
+
+    // Leave a record with IMAGE_VALID, CORE 2 and a corrected count to be kept
+    progress("service of core 2 with one corrected error");
+    wr(REG_ECC_INJECT, inject_word(1, 2, 5));
+    service(2, OUT_ADMIT, ST_DONE | ST_ECC_CORRECTED, STATUS_REVISION1, 1);
+    rd(REG_STATE, state);
+    rd(REG_ECC_CORRECTED, corrected);
+    if (!state[STATE_IMAGE_VALID] || state[5:4] != 2'd2 || corrected == 0) begin
+      bench_fail($sformatf("record after the service of core 2: STATE %08x ECC_CORRECTED %0d", state, corrected));
+    end
+
+    progress("SERVICE of a disabled core in IDLE");
+    wr(REG_CORE_DISABLE, 32'h2);
+    refused_service(CMD_SERVICE | (32'h1 << 4), ST_REFUSED_DISABLED, "a SERVICE of disabled core 1 in IDLE");
+
+    progress("REFUSED_DISABLED cleared by writing 1");
+    wr(REG_STATUS, ~ST_REFUSED_DISABLED);
+    expect_status(ST_REFUSED_DISABLED, 32'hFFFFFFFF, "STATUS after writing 0 to REFUSED_DISABLED");
+    wr(REG_STATUS, ST_REFUSED_DISABLED);
+    expect_status(32'h0, 32'hFFFFFFFF, "STATUS after writing 1 to REFUSED_DISABLED");
+
+    progress("SERVICE of core 3 while core 1 is disabled");
+    service(3, OUT_ADMIT, ST_DONE, STATUS_REVISION1, 1);
+    expect_reg(REG_ECC_CORRECTED, 32'h0, 32'hFFFFFFFF, "ECC_CORRECTED after an accepted SERVICE");
+
+    progress("CORE_DISABLE written in IDLE, then SERVICE of that core");
+    wait_cycles(500);
+    wr(REG_CORE_DISABLE, 32'hA);
+    refused_service(CMD_SERVICE | (32'h3 << 4), ST_REFUSED_DISABLED, "a SERVICE of core 3 after its bit was written in IDLE");
+    expect_reg(REG_CORE_DISABLE, 32'hA, 32'hFFFFFFFF, "CORE_DISABLE written in IDLE");
+    wr(REG_CORE_DISABLE, 32'h2);
+    service(3, OUT_ADMIT, ST_DONE, STATUS_REVISION1, 1);
+
+    progress("CANCEL with SERVICE of a disabled core in IDLE");
+    refused_service(CMD_CANCEL | CMD_SERVICE | (32'h1 << 4), ST_REFUSED_DISABLED, "CANCEL with SERVICE of disabled core 1 in IDLE");
+
+    progress("SERVICE of a disabled core during BIST");
+    previous = core_status;
+    clear_status();
+    wr(REG_COMMAND, CMD_BIST);
+    start = master.ack_time;
+    start_service(1);
+    expect_status(ST_REFUSED_BIST, STATUS_REVISION1, "STATUS after a SERVICE of disabled core 1 during BIST");
+    wait_bist_done(start, cycles);
+    expect_status(ST_REFUSED_BIST, STATUS_REVISION1, "STATUS after BIST with a refused SERVICE");
+    if (!clamps_unchanged(previous)) begin
+      bench_fail("a SERVICE refused during BIST raised a clamp");
+    end
+
+    progress("SERVICE of a disabled core with BIST_START in IDLE");
+    previous = core_status;
+    clear_status();
+    quiet_start(4'hF, "SERVICE of disabled core 1 with BIST_START");
+    wr(REG_COMMAND, CMD_SERVICE | CMD_BIST | (32'h1 << 4));
+    start = master.ack_time;
+    expect_status(ST_REFUSED_DISABLED, STATUS_REVISION1, "STATUS after SERVICE of disabled core 1 with BIST_START");
+    check_bist_running(start);
+    wait_bist_done(start, cycles);
+    quiet_stop();
+    report_bist();
+    expect_status(ST_REFUSED_DISABLED, STATUS_REVISION1, "STATUS after the BIST started with a refused SERVICE");
+    if (!clamps_unchanged(previous)) begin
+      bench_fail("a SERVICE refused with BIST_START raised a clamp");
+    end
+
+    // Slow the fabric so that TEST lasts over several register accesses
+    progress("SERVICE of a disabled core in DRAIN and TEST, and the bit of the serviced core set in TEST");
+    wr(REG_CORE_DISABLE, 32'h1);
+    fabric.latency_min = 200;
+    fabric.latency_max = 400;
+    core_config[2].hold_dones = 1;
+    wait_cycles(40);
+    earlier = core_status[2];
+    previous = core_status;
+    clear_status();
+    start_service(2);
+    wait_clamp(2, 4'b0001, 5000);
+    wait_cycles(30);
+    expect_reg(REG_STATE, {26'b0, 2'd2, PHASE_DRAIN}, 32'h0000003F, "STATE before the SERVICE in DRAIN");
+    wr(REG_COMMAND, CMD_SERVICE);
+    expect_status(ST_REFUSED_BUSY, STATUS_REVISION1, "STATUS after a SERVICE of disabled core 0 in DRAIN");
+    expect_reg(REG_STATE, {26'b0, 2'd2, PHASE_DRAIN}, 32'h0000003F, "STATE after the SERVICE in DRAIN");
+    core_config[2].hold_dones = 0;
+    wait_clamp(2, 4'b1111, 20000);
+    expect_reg(REG_STATE, {26'b0, 2'd2, PHASE_TEST}, 32'h0000003F, "STATE before the SERVICE in TEST");
+    clear_status();
+    wr(REG_COMMAND, CMD_SERVICE);
+    expect_status(ST_REFUSED_BUSY, STATUS_REVISION1, "STATUS after a SERVICE of disabled core 0 in TEST");
+    wr(REG_CORE_DISABLE, 32'h5);
+    expect_reg(REG_STATE, {26'b0, 2'd2, PHASE_TEST}, 32'h0000003F, "STATE after setting the bit of core 2 in TEST");
+    end_service(2, earlier, OUT_ADMIT, ST_DONE | ST_REFUSED_BUSY, STATUS_REVISION1, 1, 1);
+    check_signatures_passed();
+    if (core_status[0].clamp_rises != previous[0].clamp_rises) begin
+      bench_fail("core 0 clamped by a SERVICE refused as busy");
+    end
+    fabric.latency_min = 1;
+    fabric.latency_max = 8;
+
+    progress("SERVICE of a disabled core in FENCED");
+    wr(REG_CORE_DISABLE, 32'h2);
+    core_config[0].flip_response = 1;
+    core_config[0].flip_pattern = 0;
+    core_config[0].flip_shift = 1;
+    core_config[0].flip_channel = 0;
+    service(0, OUT_FENCED, ST_DONE | ST_SIGNATURE_MISMATCH, STATUS_REVISION1, 1);
+    core_config[0].flip_response = 0;
+    wr(REG_CORE_DISABLE, 32'h3);
+    previous = core_status;
+    clear_status();
+    start_service(1);
+    expect_status(ST_REFUSED_BUSY, STATUS_REVISION1, "STATUS after a SERVICE of disabled core 1 in FENCED");
+    clear_status();
+    start_service(0);
+    expect_status(ST_REFUSED_BUSY, STATUS_REVISION1, "STATUS after a SERVICE of the fenced and disabled core 0");
+    expect_reg(REG_STATE, {22'b0, 1'b0, 1'b1, 2'b0, 2'd0, PHASE_FENCED}, 32'h0000033F, "STATE after SERVICE commands in FENCED");
+
+    progress("RELEASE with SERVICE of a disabled core in FENCED");
+    clear_status();
+    quiet_start(4'hE, "RELEASE with SERVICE of disabled core 1");
+    wr(REG_COMMAND, CMD_RELEASE | CMD_SERVICE | (32'h1 << 4));
+    expect_status(ST_REFUSED_DISABLED, STATUS_REVISION1, "STATUS after RELEASE with SERVICE of disabled core 1 in FENCED");
+    wait_cycles(100);
+    quiet_stop();
+    expect_reg(REG_STATE, 32'h0, 32'h0000034F, "STATE after RELEASE with SERVICE of a disabled core");
+    if (clamp[0] != 4'b0000 || lost[0]) begin
+      bench_fail($sformatf("core 0 clamp %04b lost %0b after RELEASE with SERVICE", clamp[0], lost[0]));
+    end
+    if (!clamps_unchanged(previous)) begin
+      bench_fail("RELEASE with SERVICE of a disabled core raised a clamp");
+    end
+
+    progress("CANCEL with SERVICE of a disabled core in DRAIN and SPILL");
+    wr(REG_CORE_DISABLE, 32'h2);
+    for (int pass = 0; pass < 2; pass++) begin
+      earlier = core_status[2];
+      previous = core_status;
+      core_config[2].hold_dones = (pass == 0);
+      wait_cycles(40);
+      clear_status();
+      start_service(2);
+      if (pass == 0) begin
+        wait_clamp(2, 4'b0001, 5000);
+        wait_cycles(30);
+        expect_reg(REG_STATE, {26'b0, 2'd2, PHASE_DRAIN}, 32'h0000003F, "STATE before CANCEL with SERVICE in DRAIN");
+      end else begin
+        wait_count("spill", 2, COUNT_SPILL_BEATS, 400, 20000);
+      end
+      quiet_start(4'hB, "CANCEL with SERVICE of disabled core 1");
+
+      // Time the command to the clamp fall for the sweep across CLAMP below
+      fork
+        wr(REG_COMMAND, CMD_CANCEL | CMD_SERVICE | (32'h1 << 4));
+        begin
+          longint request;
+          wait (reg_req == 1'b1);
+          request = cycle;
+          while (clamp[2] != 4'b0000) begin
+            @(posedge clk);
+          end
+          cancel_latency = int'(cycle - request);
+        end
+      join
+      expect_status(ST_CANCELLED | ST_REFUSED_DISABLED, STATUS_REVISION1, $sformatf("STATUS after CANCEL with SERVICE in %s", pass == 0 ? "DRAIN" : "SPILL"));
+      core_config[2].hold_dones = 0;
+      end_service(2, earlier, OUT_RELEASED, ST_CANCELLED | ST_REFUSED_DISABLED, STATUS_REVISION1, 0, 0);
+      quiet_stop();
+      expect_reg(REG_STATE, {24'b0, 2'b00, 2'd2, PHASE_IDLE}, 32'h000000FF, "STATE after CANCEL with SERVICE");
+      if (core_status[1].clamp_rises != previous[1].clamp_rises) begin
+        bench_fail("CANCEL with SERVICE of disabled core 1 clamped core 1");
+      end
+      if (core_status[2].fills_started != earlier.fills_started) begin
+        bench_fail("fill after CANCEL with SERVICE");
+      end
+    end
+
+    progress("resets on CORE_DISABLE: reg_rst_n alone");
+    wr(REG_CORE_DISABLE, 32'h9);
+    pulse_reset(RESET_REG, reset_length(RESET_REG));
+    expect_reg(REG_CORE_DISABLE, 32'h9, 32'hFFFFFFFF, "CORE_DISABLE after reg_rst_n alone");
+    refused_service(CMD_SERVICE | (32'h3 << 4), ST_REFUSED_DISABLED, "a SERVICE of disabled core 3 after reg_rst_n");
+
+    window_case("rst_n alone keeps CORE_DISABLE, held SERVICE of disabled core 1 refused", 4'h2, CMD_SERVICE | (32'h1 << 4), 32'h0, -1, WINDOW_REFUSED);
+    window_case("held SERVICE of core 1, its bit set before the window end", 4'h0, CMD_SERVICE | (32'h1 << 4), 32'h0, 32'h2, WINDOW_REFUSED);
+    window_case("held SERVICE of disabled core 1, its bit cleared before the window end", 4'h2, CMD_SERVICE | (32'h1 << 4), 32'h0, 32'h0, 1);
+    window_delay = int'(core_status[1].clamp_rise_time - release_cycle);
+    window_case("held SERVICE of core 3 replaced by a SERVICE of disabled core 1", 4'h2, CMD_SERVICE | (32'h3 << 4), CMD_SERVICE | (32'h1 << 4), -1, WINDOW_REFUSED);
+    window_case("held SERVICE of disabled core 1 replaced by a SERVICE of core 3", 4'h2, CMD_SERVICE | (32'h1 << 4), CMD_SERVICE | (32'h3 << 4), -1, 3);
+    window_case("held SERVICE of disabled core 1 withdrawn by CANCEL", 4'h2, CMD_SERVICE | (32'h1 << 4), CMD_CANCEL, -1, WINDOW_WITHDRAWN);
+    window_case("held SERVICE of core 3, then CANCEL with SERVICE of disabled core 1", 4'h2, CMD_SERVICE | (32'h3 << 4), CMD_CANCEL | CMD_SERVICE | (32'h1 << 4), -1, WINDOW_REFUSED);
+
+    // Start CLAMP at a known cycle by holding a SERVICE to the window end
+    progress("CANCEL with SERVICE of a disabled core, swept across CLAMP");
+    core_config[2].hold_delay = 1000000;
+    in_clamp = 0;
+    for (int shift = 0; shift < 10; shift++) begin
+      longint target;
+      int duration;
+      earlier = core_status[2];
+      previous = core_status;
+      @(posedge reg_clk);
+      wait_cycles(shift);
+      pulse_reset(RESET_CLK, reset_length(RESET_CLK));
+      configure();
+      clear_status();
+      start_service(2);
+      target = release_cycle + window_delay + 2 - cancel_latency;
+      while (cycle < target - 1) begin
+        @(posedge clk);
+      end
+      wr(REG_COMMAND, CMD_CANCEL | CMD_SERVICE | (32'h1 << 4));
+      wait_cycles(40);
+      if (core_status[2].clamp_rises != earlier.clamp_rises + 1 || clamp[2] != 4'b0000 || core_status[1].clamp_rises != previous[1].clamp_rises) begin
+        bench_fail($sformatf("CANCEL with SERVICE near CLAMP: core 2 clamp %04b after %0d rises, core 1 %0d rises", clamp[2], core_status[2].clamp_rises - earlier.clamp_rises, core_status[1].clamp_rises - previous[1].clamp_rises));
+      end
+      duration = int'(core_status[2].clamp_fall_time - core_status[2].clamp_rise_time);
+      expect_status(ST_CANCELLED | ST_REFUSED_DISABLED, STATUS_REVISION1, $sformatf("STATUS after CANCEL with SERVICE %0d cycles into the service", duration));
+      if (duration < 8) begin
+        in_clamp++;
+      end
+    end
+    progress($sformatf("%0d of 10 commands landed in CLAMP", in_clamp));
+    if (in_clamp == 0) begin
+      bench_fail("no CANCEL with SERVICE landed in CLAMP");
+    end
+    core_config[2].hold_delay = 2;
+
+    progress("resets on CORE_DISABLE: por_n");
+    wr(REG_CORE_DISABLE, 32'hF);
+    refused_service(CMD_SERVICE | (32'h0 << 4), ST_REFUSED_DISABLED, "a SERVICE of disabled core 0 before por_n");
+    pulse_reset(RESET_POR, reset_length(RESET_POR));
+    configure();
+    expect_reg(REG_CORE_DISABLE, 32'h0, 32'hFFFFFFFF, "CORE_DISABLE after por_n");
+    expect_status(32'h0, 32'hFFFFFFFF, "STATUS after por_n");
+    service(1, OUT_ADMIT, ST_DONE, STATUS_REVISION1, 1);
+    check_signatures_passed();
+    expect_reg(REG_ID, 32'h49465314, 32'hFFFFFFFF, "ID at the end");
+  endtask
+
   // Kit SRAM instance of each BIST_FAIL bit, named below the design
   function automatic string macro_site(int index);
     if (index < 10) begin
@@ -2540,6 +2920,7 @@ module ifs_tb;
       "patterns": watchdog_cycles = 400000;
       "fabric": watchdog_cycles = 400000;
       "cancel": watchdog_cycles = 600000;
+      "disable": watchdog_cycles = 400000;
       "bist_results": watchdog_cycles = 100000;
       "bist_plant": watchdog_cycles = 400000;
       "readback": watchdog_cycles = 800000;
@@ -2628,6 +3009,14 @@ module ifs_tb;
     end
   end
 
+  initial begin
+    #2;
+    if (test_name == "disable") begin
+      run_disable();
+      finish_run();
+    end
+  end
+
   initial begin
     #2;
     if (test_name == "bist_results") begin
diff --git a/tb/ifs_tb_pkg.sv b/tb/ifs_tb_pkg.sv
index 09d9981..ee98780 100644
--- a/tb/ifs_tb_pkg.sv
+++ b/tb/ifs_tb_pkg.sv
@@ -36,6 +36,7 @@ package ifs_tb_pkg;
   localparam logic [7:0] REG_FAIL_PATTERN = 8'h0F;
   localparam logic [7:0] REG_SCRATCH = 8'h10;
   localparam logic [7:0] REG_CYCLES = 8'h11;
+  localparam logic [7:0] REG_CORE_DISABLE = 8'h12;
   localparam logic [7:0] REG_BRIDGE_STATUS = 8'h3F;
 
   // Command bits
@@ -72,6 +73,7 @@ package ifs_tb_pkg;
   localparam logic [31:0] ST_RESET_RELEASE = 32'h1 << 15;
   localparam logic [31:0] ST_RESET_RESUME = 32'h1 << 16;
   localparam logic [31:0] ST_CANCEL_IGNORED = 32'h1 << 17;
+  localparam logic [31:0] ST_REFUSED_DISABLED = 32'h1 << 18;
   localparam logic [31:0] ST_PROTOCOL_CORES = 32'hF << 24;
 
   // Core model settings, one entry per core
