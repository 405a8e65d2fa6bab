rtl/gyrfalcon_pkg.sv
-y rtl
-y tb
+libext+.sv
tests/bank_jobs_tb.sv
