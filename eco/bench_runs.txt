# Bench runs of the ECO's testbench, one run a line
+test=workload
+test=edges
+test=annex
+test=plain
+test=tiny
+test=cfg_change
+test=bad_header
+test=reset_core
+test=reset_ifc
+test=backpressure
+test=pause
+test=margins
