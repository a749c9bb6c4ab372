../../tb/sram_probe_pkg.sv
../../tb/bench_pkg.sv
../../rtl/common/clock_gate.v
../../rtl/common/reset_synchronizer.v
../../rtl/common/sram_128x64.v
../../rtl/common/sram_64x64.v
../../rtl/common/synchronizer.v
../../rtl/front_end/fe_expander.v
../../rtl/front_end/fe_link_input.v
../../rtl/front_end/fe_record_fifo.v
../../rtl/front_end/fe_update_lane.v
../../rtl/front_end/front_end.v
../../rtl/bin_slice/bin_slice.v
../../rtl/bin_slice/slice_bank_pipe.v
../../rtl/bin_slice/slice_evict_port.v
../../rtl/bin_slice/slice_lane_fifo.v
../../rtl/bin_slice/slice_list_port.v
../../rtl/bin_slice/slice_wcb_half.v
../../rtl/top/apb_regs.v
../../rtl/top/beat_buffer.v
../../rtl/top/cdc_command_receiver.v
../../rtl/top/cdc_status_sender.v
../../rtl/top/center_merge.v
../../rtl/top/event_counter.v
../../rtl/top/list_station.v
../../rtl/top/pass_sequencer.v
../../rtl/top/reset_control.v
../../rtl/top/reset_pipeline.v
../../rtl/top/scan_engine.v
../../rtl/top/uelzen_bin.v
../../rtl/top/update_station.v
../../rtl/top/write_master.v
../../tb/models/fakeregfile_128x64.v
../../tb/models/fakeregfile_64x64.v
ICGx1_ASAP7_75t_L.sv
../../tb/apb_master.sv
../../tb/axi_write_memory.sv
../../tb/record_source.sv
../../tb/uelzen_bin_tb.sv
