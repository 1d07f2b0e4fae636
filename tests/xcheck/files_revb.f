// Top RTL of revision B with the SRAM models, from the project root
-f rtl/files_revb.f
tests/models/sram_models.sv
tests/xcheck/xcheck_tb.sv
