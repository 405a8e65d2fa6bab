rtl/gyrfalcon_pkg.sv
-y rtl
-y tb
+libext+.sv
tests/xbar_tb.sv
