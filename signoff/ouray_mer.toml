# Sign-off configuration of ouray_mer, the flat MER analyzer block
include = "signoff/ouray_mer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/ouray_mer/base/1_synth.v"
odb = "build/flow/results/sky130hd/ouray_mer/base/6_final.odb"
gds = "build/flow/results/sky130hd/ouray_mer/base/6_final.gds"

# Functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, with our own quiet simulation models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_demod_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.write_gray*", "u_cdc_fifo.read_gray*"]
reason = "the sample FIFO's Gray-coded pointers, one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.storage*"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

# Activity for power from the sustained workload
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
