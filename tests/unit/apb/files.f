../../../rtl/common/synchronizer.v
../../../rtl/common/reset_synchronizer.v
../../../rtl/top/reset_control.v
../../../rtl/top/apb_regs.v
../../../rtl/top/cdc_command_receiver.v
../../../rtl/top/cdc_status_sender.v
apb_tb.sv
