Release 1.4.1 change against rtl/ of the release 1.4 RTL (branch revision at 168c309), made with diff -ru

diff -ru a/rtl/dfe_core_regs.sv b/rtl/dfe_core_regs.sv
--- a/rtl/dfe_core_regs.sv
+++ b/rtl/dfe_core_regs.sv
@@ -179,7 +179,7 @@
         status_rdata[10:0] = peak_fill;
       end
       ADDRESS_FREQ_CORR: begin
-        status_rdata = freq_corr;
+        status_rdata = settings.enable ? freq_corr : '0;
       end
       ADDRESS_TIME_OFFSET: begin
         status_rdata[15:0] = time_offset;
diff -ru a/rtl/dfe_pkg.sv b/rtl/dfe_pkg.sv
--- a/rtl/dfe_pkg.sv
+++ b/rtl/dfe_pkg.sv
@@ -3,7 +3,7 @@
 package dfe_pkg;
 
   // Metal revision, moved by a metal-only change of the layout
-  localparam logic [3:0] METAL_REVISION = 4'h0;
+  localparam logic [3:0] METAL_REVISION = 4'h1;
 
   // committed settings, as held in the core
   typedef struct packed {
