--- a/rtl/pdl_pkg.sv
+++ b/rtl/pdl_pkg.sv
@@ -41,6 +41,6 @@
   localparam int D_START = start_lead(LANES);
   localparam int D_KEEP = keep_lead(LANES);
 
-  localparam logic [31:0] CHIP_ID = 32'h5044_4C31;
+  localparam logic [31:0] CHIP_ID = 32'h5044_4C32;
 
 endpackage
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -80,11 +80,11 @@
   logic                  write_strobe;
   logic                  read_strobe;
   logic                  ctrl_write;
-  logic [3:0]            irq_status;
-  logic [3:0]            irq_status_next;
-  logic [3:0]            irq_enable;
-  logic [3:0]            irq_enable_next;
-  logic [3:0]            irq_events;
+  logic [4:0]            irq_status;
+  logic [4:0]            irq_status_next;
+  logic [4:0]            irq_enable;
+  logic [4:0]            irq_enable_next;
+  logic [4:0]            irq_events;
   logic [4:0]            soft_count;
   logic [CHANNELS-1:0]   clear_pending;
   logic [31:0]           outcome_count [CHANNELS][OUTCOMES];
@@ -197,13 +197,15 @@
     irq_events[1] = |cal_event;
     irq_events[2] = |hist_clear_done;
     irq_events[3] = |hist_sat;
+    // revision 1.2: a record accepted for sending, in the cycle in which RECORDS advances
+    irq_events[4] = record_accepted & ~dp_rst;
     irq_status_next = irq_status;
     irq_enable_next = irq_enable;
     if (write_strobe && bus_addr == ADDR_IRQ_STATUS) begin
-      irq_status_next = irq_status & ~bus_wdata[3:0];
+      irq_status_next = irq_status & ~bus_wdata[4:0];
     end
     if (write_strobe && bus_addr == ADDR_IRQ_ENABLE) begin
-      irq_enable_next = bus_wdata[3:0];
+      irq_enable_next = bus_wdata[4:0];
     end
     irq_status_next = irq_status_next | irq_events;
   end
@@ -290,8 +292,8 @@
       ADDR_CONFIG2: register_data = CONFIG2_VALUE;
       ADDR_CTRL: register_data = {25'd0, cal_mode, 1'b0, channel_enable};
       ADDR_STATUS: register_data = {15'd0, dp_rst, 1'b0, hist_clear_busy, 3'd0, search_busy, 3'd0, queue_occupancy};
-      ADDR_IRQ_STATUS: register_data = {28'd0, irq_status};
-      ADDR_IRQ_ENABLE: register_data = {28'd0, irq_enable};
+      ADDR_IRQ_STATUS: register_data = {27'd0, irq_status};
+      ADDR_IRQ_ENABLE: register_data = {27'd0, irq_enable};
       ADDR_THRESHOLD: register_data = {22'd0, threshold[0]};
       ADDR_THRESHOLD + 15'd1: register_data = {22'd0, threshold[1]};
       ADDR_THRESHOLD + 15'd2: register_data = {22'd0, threshold[2]};
