../../../rtl/common/synchronizer.v
../../../rtl/common/reset_bypass.v
../../../rtl/top/pin_view_synchronizer.v
../../../rtl/top/reset_control.v
../../../rtl/top/apb_regs.v
../../../rtl/top/cdc_command_receiver.v
../../../rtl/top/cdc_status_sender.v
INVx1_ASAP7_75t_L.sv
AO22x1_ASAP7_75t_L.sv
apb_tb.sv
