include = "signoff/cpr_slice.limits.toml"
design = "design_eco2.json"  # the released RTL with the patched configuration unit

[files]
synth = "build/flow_eco2/1_synth/cpr_slice.v"
def = "build/flow_eco2/6_final.def"
gds = "build/flow_eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.meta", "u_ring_reset.meta"]
modes = ["shift"]
reason = "shift mode leaves scan_en free, so each reset synchronizer's first stage also takes its scan input, and the raw resets still reach only those first stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request*"]
reason = "the ring's update request is a level that the core synchronizes before it loads the staging register"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack*", "u_config.late_pilot*", "u_config.overflow*", "u_config.short_block*", "u_config.refused*", "u_config.defaults*"]
reason = "the core's acknowledge and sticky status bits are levels that the ring synchronizes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold*"]
reason = "the hold registers stay frozen while a request is open, and the staging register loads them only after the request has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after a first global placement"

[[retimed]]
registers = ["u_test_rotator.*", "u_metric.*", "u_window.*", "u_min_select.*", "u_output.*"]
reason = "the RTL check pairs the next states of none of these units' registers (R6, R7), while the equivalence check proves the whole placed netlist equal to the RTL and the bench passes on the synthesized and final netlists from random starts"


# METAL-ONLY ECO
# The released layout's routed DEF is the start. Only V1 to V6 and M2 to M7 may change. M1 is not
# listed, because the frozen check counts the V1 cuts of the signal wires on M1, and every used spare
# output and every input taken off its tie changes a V1 cut. The GDS comparison holds M1 and the cells'
# layers instead.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on the spare cells of the released base layers, which are on wafers"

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

# The ten nets whose pins the patch changes: start_accepted and its complement, the three literals of
# the term, the spare cluster's tie net and the four new nets.
[[goal]]
figure = "nets_rerouted"
max = 10

# POWER
# Set at the power of R38, the ECO's record run (26.207 mW on the workload at 941 ps, the released
# layout's figure).
[[goal]]
figure = "power_mw"
max = 26.21
