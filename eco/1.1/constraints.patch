diff --git a/flow/sdc/tringa.sdc b/flow/sdc/tringa.sdc
index 0c0be16..922317c 100644
--- a/flow/sdc/tringa.sdc
+++ b/flow/sdc/tringa.sdc
@@ -16,7 +16,8 @@ set test_modes [expr {$tringa_mode in {shift capture}}]
 # local bus pads with scan; functional modes hold both controls low. The
 # input pads pass no constant, so the case is set on their core-side pins too.
 # The flow's own mode is functional with scan_en left free, so that placement
-# buffers the scan enable net and repairs hold on the scan paths.
+# buffers the scan enable net and repairs hold on the scan paths. The capture
+# mode file takes the case off scan_en again after sourcing this one.
 if {$test_modes} {
     set test_mode_value 1
 } else {
@@ -128,8 +129,12 @@ set_output_delay -clock clk_rout -min 0.0 $ring_outputs
 # Test access port, clk_tck
 # ----------------------------------------------------------------------------
 
-set_input_delay -clock clk_tck -max 20.0 [get_ports {tms tdi}]
-set_input_delay -clock clk_tck -min 0.0 [get_ports {tms tdi}]
+# The tester and the testbench change tms and tdi at the falling edge of tck,
+# 50 ns after the rising edge, and tester edge placement and board skew may
+# move that by 2 ns either way.
+set_input_delay -clock clk_tck -max 52.0 [get_ports {tms tdi}]
+set_input_delay -clock clk_tck -min 48.0 [get_ports {tms tdi}]
+
 set_output_delay -clock clk_tck -max 20.0 [get_ports tdo]
 set_output_delay -clock clk_tck -min 0.0 [get_ports tdo]
 
diff --git a/flow/sdc/tringa_capture.sdc b/flow/sdc/tringa_capture.sdc
index fea9198..f3b22a7 100644
--- a/flow/sdc/tringa_capture.sdc
+++ b/flow/sdc/tringa_capture.sdc
@@ -4,3 +4,16 @@
 
 set tringa_mode capture
 source flow/sdc/tringa.sdc
+
+# ----------------------------------------------------------------------------
+# Scan enable, clk_core at 25 MHz
+# ----------------------------------------------------------------------------
+
+# scan_en is left free in this mode, so that the shift paths and the scan
+# enable net are timed together with the capture paths. The tester changes
+# it while clk is low, at the falling edge 20 ns after the rising edge, and
+# edge placement and board skew may move that by 2 ns either way.
+unset_case_analysis [get_ports scan_en]
+unset_case_analysis [get_pins u_pad_scan_en/p2c]
+set_input_delay -clock clk_core -max 22.0 [get_ports scan_en]
+set_input_delay -clock clk_core -min 18.0 [get_ports scan_en]
