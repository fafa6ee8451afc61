# Natron-VCA top level, revision C: CTRL bit 12 on revision B's top and partition
include = "signoff/natron_vca.limits.toml"
design = "designs/natron_vca_revision_c.json"

[files]
synth = "build/revision_c/natron_vca/1_synth.v"
odb = "build/revision_c/natron_vca/6_final.odb"
gds = "build/revision_c/natron_vca/6_final.gds"

# Revision C starts from revision B's routed top. Only its cells and nets
# may change: three registers join their domains' clock leaves and scan
# chains, and their logic is placed in free sites.
[frozen]
start = "build/revision_b/natron_vca/5_3_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_registers.ctrl[12]$_SDFFE_PN0P_",
  "u_settings_cdc.snap_settings[224]$_DFFE_PP_",
  "u_settings_cdc.core_settings[224]$_DFFE_PP_",
]
reason = "the revision's three registers are new sinks on existing clock leaves (the tree's buffers and places stay)"

[[mode]]
name = "func"
sdc = ["constraints/natron_vca.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/natron_vca.sdc"]

# The partition, hardened once and placed four times
[[macro]]
name = "vca_stripe"
lef = "build/revision_b/vca_stripe/vca_stripe.lef"
gds = "build/revision_b/vca_stripe/6_final.gds"
lib = { slow = "build/revision_b/vca_stripe/vca_stripe_slow.lib", typical = "build/revision_b/vca_stripe/vca_stripe_typical.lib", fast = "build/revision_b/vca_stripe/vca_stripe_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["build/revision_c/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/revision_c/src/rtl/models/fakeram7_64x28.sv"]

# SRAMs inside the partition
[[macro]]
name = "fakeram7_256x32"
model = ["build/revision_c/src/rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/revision_c/src/rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for an SDFH and stitches the top's four chains after global placement"

# Ports in shift mode keep their functional budgets; scan has 30% of the
# period of its clock
[[timing.port]]
name = ["pix*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["cand*"]
modes = ["shift"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["ring*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Reset inputs carry a zero delay as the start of their bound
[[timing.port]]
name = ["rst_n", "ring_rst_n"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cdc.req", "u_settings_cdc.ack", "u_settings_cdc.wants",
        "u_status_cdc.req", "u_status_cdc.ack",
        "u_mailbox_cdc.req", "u_mailbox_cdc.ack",
        "u_core_status.core_ready"]
reason = "four-phase handshakes of the settings copy, the status copy and the mailbox, and the core's ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.snap_*", "u_status_cdc.snap", "u_mailbox_cdc.snap_*"]
reason = "snapshots held stable from request until acknowledge, taken on the synchronized request"
