../../../tb/sram_probe_pkg.sv
../../../tb/models/fakeregfile_128x64.v
ICGx1_ASAP7_75t_L.sv
../../../rtl/common/clock_gate.v
../../../rtl/common/sram_128x64.v
../../../rtl/front_end/fe_link_input.v
../../../rtl/front_end/fe_record_fifo.v
../../../rtl/front_end/fe_expander.v
../../../rtl/front_end/fe_update_lane.v
../../../rtl/front_end/front_end.v
front_end_tb.sv
