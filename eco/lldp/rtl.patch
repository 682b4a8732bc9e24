diff -ru a/rtl/common/nac_pkg.sv b/rtl/common/nac_pkg.sv
--- a/rtl/common/nac_pkg.sv
+++ b/rtl/common/nac_pkg.sv
@@ -88,6 +88,8 @@
   localparam logic [1:0] STATUS_ERROR = 2'd2;
 
   localparam logic [15:0] ETHERTYPE_EAPOL = 16'h888E;
+  // LLDP (IEEE 802.1AB), punted beside EAPOL from release 1.3
+  localparam logic [15:0] ETHERTYPE_LLDP = 16'h88CC;
   localparam int unsigned PORTS = 13;
   localparam int unsigned SLICE_CREDITS = 8;
 
diff -ru a/rtl/slice/nac_slice_lookup.sv b/rtl/slice/nac_slice_lookup.sv
--- a/rtl/slice/nac_slice_lookup.sv
+++ b/rtl/slice/nac_slice_lookup.sv
@@ -94,7 +94,8 @@
   always_ff @(posedge clk) begin
     if (lookup_valid) begin
       read_tag <= descriptor.tag;
-      read_eapol <= descriptor.ethertype == ETHERTYPE_EAPOL;
+      // policy row 2 punts EAPOL and LLDP; the flag keeps its name
+      read_eapol <= descriptor.ethertype == ETHERTYPE_EAPOL || descriptor.ethertype == ETHERTYPE_LLDP;
       read_vid <= descriptor.vid;
       read_port <= descriptor.port;
       read_mac <= descriptor.smac;
