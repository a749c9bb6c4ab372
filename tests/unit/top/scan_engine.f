ICGx1_ASAP7_75t_L.sv
../../../rtl/common/clock_gate.v
../../../rtl/top/beat_buffer.v
../../../rtl/top/list_station.v
../../../rtl/top/scan_engine.v
tb_scan_engine.sv
