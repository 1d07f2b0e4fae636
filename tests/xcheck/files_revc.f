// Top RTL of revision C with the SRAM models, from the project root
-f build/eco_rtl/revc/files.f
tests/models/sram_models.sv
tests/xcheck/xcheck_tb.sv
