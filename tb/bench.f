rtl/common/rxr_pkg.sv
-y rtl/common
-y rtl/place
-y rtl/slice
-y rtl/top
-y sim/models
+libext+.sv+.v
tb/rxr_tb_pkg.sv
tb/tb.sv
