../../../rtl/sync_2ff.sv
../../../rtl/reset_sync.sv
../../../rtl/reg_port.sv
core_stand_in.sv
reg_port_tb.sv
