../../../rtl/sync_2ff.sv
../../../rtl/reset_sync.sv
reset_sync_tb.sv
