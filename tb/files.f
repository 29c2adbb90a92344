sim/fakeram_256x128.v
sim/fakeram_256x64.v
rtl/dwb_sram_256x128.sv
rtl/dwb_sram_256x64.sv
rtl/dwb_clock_gate.sv
rtl/dwb_ingest.sv
rtl/dwb_fp_engine.sv
rtl/dwb_slot_table.sv
rtl/dwb_buf_bank.sv
rtl/dwb_buf_xbar.sv
rtl/dwb_drain.sv
rtl/dwb_fp_bank.sv
rtl/dwb_fp_xbar.sv
rtl/dwb_descriptor.sv
rtl/dwb_config.sv
rtl/dwb.sv
model/dwb_model_pkg.sv
tb/dwb_tb_pkg.sv
tb/dwb_tb.sv
