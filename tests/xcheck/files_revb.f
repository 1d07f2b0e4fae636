// Top RTL of revision B with the SRAM models, from the project root
-f build/eco_rtl/revb/files.f
tests/models/sram_models.sv
tests/xcheck/xcheck_tb.sv
