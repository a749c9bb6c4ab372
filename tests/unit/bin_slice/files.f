../../../tb/sram_probe_pkg.sv
../../../tb/models/fakeregfile_128x64.v
../../../tb/models/fakeregfile_64x64.v
ICGx1_ASAP7_75t_L.sv
../../../rtl/common/clock_gate.v
../../../rtl/common/sram_128x64.v
../../../rtl/common/sram_64x64.v
../../../rtl/bin_slice/slice_lane_fifo.v
../../../rtl/bin_slice/slice_bank_pipe.v
../../../rtl/bin_slice/slice_wcb_half.v
../../../rtl/bin_slice/slice_evict_port.v
../../../rtl/bin_slice/slice_list_port.v
../../../rtl/bin_slice/bin_slice.v
bin_slice_tb.sv
