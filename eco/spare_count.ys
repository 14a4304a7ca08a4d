# Each module of eco/spare_logic.v in the spare types: NAND2, NOR2, XOR2, MUX2 and inverter
read_verilog eco/spare_logic.v
hierarchy -check
synth -run :fine
opt -full
techmap
opt -fast
abc -g NAND,NOR,XOR,MUX
opt_clean -purge
