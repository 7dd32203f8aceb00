--- a/rtl/slice/pqs_bank_pointer_next.sv
+++ b/rtl/slice/pqs_bank_pointer_next.sv
@@ -10,7 +10,7 @@
   output logic [LANES-1:0] pointer_next
 );
 
-  // Base rule: one place further every cycle, whatever the bank granted
-  assign pointer_next = {pointer[LANES-2:0], pointer[LANES-1]};
+  // ECO rule: one past the granted lane, held when the bank granted none
+  assign pointer_next = (|grant) ? {grant[LANES-2:0], grant[LANES-1]} : pointer;
 
 endmodule
