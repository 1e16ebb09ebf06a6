rtl/voq_pkg.sv
-y rtl
-y models
+libext+.sv+.v
tb/voq_ref_pkg.sv
tb/voq_sender.sv
tb/voq_ring_driver.sv
tb/voq_tb.sv
