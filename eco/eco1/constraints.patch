--- a/constraints/flow.sdc
+++ b/constraints/flow.sdc
@@ -18,8 +18,10 @@
 set_max_delay 20.0 -from [get_ports {scan_en test_mode}]
 
 # The TAP's SCAN select joins test_mode in test_mode_active and is set before
-# a scan load in the same way, so its paths take the same bound
-set_max_delay 20.0 -from [get_cells {u_tap.select_scan*}]
+# a scan load in the same way, so its paths take the same bound. Synthesis
+# keeps the units as hierarchy and the layout is flat, so the register is
+# found by its leaf name in both
+set_max_delay 20.0 -from [get_cells -hierarchical {*select_scan*}]
 
 # With test_mode free, each reset also reaches every register of its domain
 # through the synchronizer bypass, which acts only at the 40 ns scan period.
