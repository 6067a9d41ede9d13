include = "signoff/cpr_slice_rect.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/cpr_slice.v"
def = "build/flow_rect/6_final.def"
gds = "build/flow_rect/6_final.gds"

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

# POWER
# Set at the power of R42, the rectangle's record run (26.336 mW on the workload at 941 ps), as the
# other layouts' goals were set.
[[goal]]
figure = "power_mw"
max = 26.34
