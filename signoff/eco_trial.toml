# Track ambiguity solver: sign-off of a metal-only change
# The settings are those of signoff/ambiguity_solver.toml, whose folder
# variable an include could not change. Keep both files in step.
include = "signoff/ambiguity_solver.limits.toml"
design = "design.json"

# Tool time-outs doubled for a block of about 190,000 cells
patience = 2

# The change's folder (make eco) and the release it starts from
[vars]
eco = "build/eco"
release = "build/pnr"

[files]
synth = "build/synth/ambiguity_solver.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# A metal-only change keeps every cell in its place, the pins and the outline
[frozen]
start = "$release/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: spare cells that stand in the release are wired, and only the changed nets are routed again"

# Scan ports in functional mode. The limits budget them only in shift, but in
# functional mode the chains' last flops still drive scan_out and scan_in
# still reaches the scan inputs, so they keep the budgets of their chain's
# clock: the ingress budget on core_clk, and the APB budget for chain 15.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, simulated by the project's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Scan chains, stitched after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the router's scripts swap the flip-flops for scan flip-flops and stitch the chains by location after placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset pin goes only to the first flip-flop of its own two-flop reset synchronizer"

# The commit and snapshot requests enter the core through the two flip-flops of
# a sync_2ff, and the answers and core status enter the APB side alike.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.commit_request$*", "u_apb_regs.snapshot_request$*"]
reason = "the commit and snapshot requests enter the core through the two flip-flops of a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.commit_answer_core$*", "u_config_sync.config_valid$*", "u_config_sync.snapshot_answer_core$*", "u_config_sync.snapshot_taken$*"]
reason = "the answers and the core status enter the APB side through the two flip-flops of a sync_2ff"

# The data words are held still by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.committed_set*"]
reason = "the committed set stays still while the commit request is up, and the core loads it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot[*"]
reason = "the snapshot loads only at a frame boundary while the synchronized snapshot request is up, and keeps its value through a core reset, and the APB access that asked for it waits for the synchronized answer"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
  "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
  "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
  "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
  "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]", "hit_tdata[48]", "hit_tdata[49]", "hit_tdata[50]", "hit_tdata[51]",
  "hit_tdata[52]", "hit_tdata[53]", "hit_tdata[54]", "hit_tdata[55]", "hit_tdata[56]",
  "hit_tdata[57]", "hit_tdata[58]", "hit_tdata[59]", "hit_tdata[60]", "hit_tdata[61]",
  "hit_tdata[62]", "hit_tdata[63]"
]
reason = "bits 1:0 of the APB address and bits 31:8 of the APB write data select or carry nothing, and bits 63:48 of the hit beat are reserved"

[power]
workload = "test=workload"
