// Top RTL of revision D of the 115 MHz grade with the SRAM models, from the project root
-f build/eco_rtl/revd/files_115.f
tests/models/sram_models.sv
tests/xcheck/xcheck_tb.sv
