# Bit-accurate reference model of Markab-DESP
