// Top RTL of revision D with the SRAM models, from the project root
-f build/eco_rtl/revd/files.f
tests/models/sram_models.sv
tests/xcheck/xcheck_tb.sv
