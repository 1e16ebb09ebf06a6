rtl/voq_pkg.sv
-y rtl
-y models
+libext+.sv+.v
scripts/four_state/four_state_tb.sv
