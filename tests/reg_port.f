-y rtl
-y tb
+libext+.sv
tests/reg_port_tb.sv
