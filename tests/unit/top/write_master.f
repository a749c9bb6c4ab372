ICGx1_ASAP7_75t_L.sv
../../../rtl/common/clock_gate.v
../../../rtl/top/beat_buffer.v
../../../rtl/top/center_merge.v
../../../rtl/top/write_master.v
tb_write_master.sv
