# Sign-off configuration of the respin: the base revision's routed database with the
# round-half-even change (variant one), the slicer-overload change (two) or both, each
# against its own patched copy of the RTL and the netlist synthesized from it
include = "signoff/ouray_mer.limits.toml"
design = "designs/ouray_mer_respin_$variant.json"
patience = 4

[vars]
variant = "both"

[files]
synth = "build/flow/results/sky130hd/ouray_mer/respin_$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ouray_mer/respin_$variant/6_final.odb"
gds = "build/flow/results/sky130hd/ouray_mer/respin_$variant/6_final.gds"

# Metal-only change
# Everything through li1 stays as the base revision built it, so only mcon, met1 to met5
# and their vias may differ. The respin's logic comes from spare cells already placed.
[frozen]
start = "build/flow/results/sky130hd/ouray_mer/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["li1"]
reason = "both revisions ship, and the respin may change only mcon, met1 to met5 and their vias"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, with our own quiet simulation models
# The layout is made with the flow's copy of each LEF, which gives every input pin a gate
# area so that antenna repair protects the nets into it (flow/scripts/sram_views.tcl).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The SRAM address and mask pins carry a 0.04 ns slew limit in their Liberty that no
# sky130hd cell meets. The flow's copy of the view holds them to 0.5 ns, the limit of the
# macro's other inputs, and sign-off to the SDC's 1.5 ns, since OpenSTA takes no limit
# on a pin.
[[timing.macro_pin]]
name = ["u_*/macro/addr0*", "u_*/macro/addr1*", "u_*/macro/wmask0*"]
reason = "the OpenRAM view's 0.04 ns max_transition is below any cell's output slew"

# Scan flops and their chains are inserted by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after floorplan and nine chains are stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_demod_n"]
to = ["u_clear_demod.other_reset_sync.stage1", "u_clear_core.other_reset_sync.stage1"]
modes = ["func"]
reason = "each reset enters the other domain at the data input of clear_sync, both edges through two stages, and acts there as a synchronous clear"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_demod_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.write_gray*", "u_cdc_fifo.read_gray*"]
stages = 4
reason = "the sample FIFO's Gray-coded pointers, one bit changes per step; two stages more than the reset clears, so a pointer that the other side's reset jumps to zero shows no earlier than the clear"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.storage*"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

# Activity for power from the sustained workload
# No run is named here. Each variant's design file has one workload run, whose cases
# folder follows the variant, and sign-off takes the run named *workload* by default.
[power]
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
