# DEF of a saved stage, for the picture and the floorplan check

read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
