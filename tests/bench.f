rtl/gyrfalcon_pkg.sv
-y rtl
-y tb
+libext+.sv
tb/gyrfalcon_tb.sv
