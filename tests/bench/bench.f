../../tb/sram_probe_pkg.sv
../../tb/bench_pkg.sv
-y ../../rtl/common
-y ../../rtl/front_end
-y ../../rtl/bin_slice
-y ../../rtl/top
-y ../../tb/models
-y .
+libext+.v+.sv
../../tb/apb_master.sv
../../tb/axi_write_memory.sv
../../tb/record_source.sv
../../tb/uelzen_bin_tb.sv
