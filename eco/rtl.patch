--- a/rtl/top/apb_regs.v
+++ b/rtl/top/apb_regs.v
@@ -70,6 +70,8 @@
     reg         status_answer_toggle;
 
     reg         irq_enable;
+    reg         irq_overflow_enable;
+    reg         irq_axi_error_enable;
     reg [39:6]  list_addr;
     reg [39:6]  table_addr;
     reg         cmd_waiting;
@@ -133,7 +135,7 @@
     always @(*) begin
         case (word)
             WORD_ID: read_data = BLOCK_ID;
-            WORD_IRQ_EN: read_data = {31'd0, irq_enable};
+            WORD_IRQ_EN: read_data = {29'd0, irq_axi_error_enable, irq_overflow_enable, irq_enable};
             WORD_STATUS: read_data = {23'd0, core_in_reset, 2'd0, axi_error_copy, overflow_copy, 1'b0, state_copy};
             WORD_LIST_ADDR_LO: read_data = {list_addr[31:6], 6'd0};
             WORD_LIST_ADDR_HI: read_data = {24'd0, list_addr[39:32]};
@@ -180,11 +182,17 @@
     always @(posedge pclk) begin
         if (!apb_rst_n) begin
             irq_enable <= 1'b0;
+            irq_overflow_enable <= 1'b0;
+            irq_axi_error_enable <= 1'b0;
             list_addr <= 34'd0;
             table_addr <= 34'd0;
         end else if (start && apb_pwrite) begin
             case (word)
-                WORD_IRQ_EN: irq_enable <= apb_pwdata[0];
+                WORD_IRQ_EN: begin
+                    irq_enable <= apb_pwdata[0];
+                    irq_overflow_enable <= apb_pwdata[1];
+                    irq_axi_error_enable <= apb_pwdata[2];
+                end
                 WORD_LIST_ADDR_LO: list_addr[31:6] <= apb_pwdata[31:6];
                 WORD_LIST_ADDR_HI: list_addr[39:32] <= apb_pwdata[7:0];
                 WORD_TABLE_ADDR_LO: table_addr[31:6] <= apb_pwdata[31:6];
@@ -253,11 +261,16 @@
     end
 
     // interrupt
+    // every cause is read from the status copies, so a STATUS read after irq rises shows it
+    wire done_cause = irq_enable && ((state_copy == STATE_DONE1) || (state_copy == STATE_DONE2));
+    wire overflow_cause = irq_overflow_enable && overflow_copy;
+    wire axi_error_cause = irq_axi_error_enable && axi_error_copy;
+
     always @(posedge pclk) begin
         if (!apb_rst_n) begin
             irq <= 1'b0;
         end else begin
-            irq <= irq_enable && ((state_copy == STATE_DONE1) || (state_copy == STATE_DONE2));
+            irq <= done_cause || overflow_cause || axi_error_cause;
         end
     end
 
