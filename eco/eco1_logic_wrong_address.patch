# CORE_DISABLE decoded at 0x13 in the ECO logic, a case for the proof of the mapped logic
--- a/eco1_logic.v
+++ b/eco1_logic.v
@@ -47,7 +47,7 @@
   // Early terms of each access
   // They hold no access strobe, which comes late through the reset logic and so meets them only
   // in the last gate before each flop and read data pin. The keep attribute holds that cut.
-  wire at_disable = addr == 8'h12;
+  wire at_disable = addr == 8'h13;
   wire at_id = addr == 8'h00;
   wire at_status = addr == 8'h03;
   (* keep *) wire [3:0] disable_next = (!acc_we_n && at_disable) ? ~acc_wdata_n : core_disable;
