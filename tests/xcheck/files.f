// Top RTL with the SRAM models, from the project root
-f rtl/files.f
tests/models/sram_models.sv
tests/xcheck/xcheck_tb.sv
