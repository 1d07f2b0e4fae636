// Top RTL of revision B of the 115 MHz grade with the SRAM models, from the project root
-f rtl/files_115_revb.f
tests/models/sram_models.sv
tests/xcheck/xcheck_tb.sv
