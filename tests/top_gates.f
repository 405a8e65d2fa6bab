rtl/gyrfalcon_pkg.sv
-y rtl
-y tb
+libext+.sv
tests/gate_checks.sv
tests/top_gates_tb.sv
