# Stripe partition, revision C: revision B's partition, unchanged, against
# revision C's sources
include = "signoff/vca_stripe.limits.toml"
design = "designs/vca_stripe_revision_c.json"

[files]
synth = "build/revision_b/vca_stripe/1_synth.v"
odb = "build/revision_b/vca_stripe/6_final.odb"
gds = "build/revision_b/vca_stripe/6_final.gds"

# Revision C changes the top alone, so nothing of the partition may differ
[frozen]
start = "build/revision_b/vca_stripe/5_3_eco.odb"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/vca_stripe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vca_stripe.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/revision_c/src/rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/revision_c/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/revision_c/src/rtl/models/fakeregfile_128x64.sv"]

# the top's class SRAM, needed only by the top's bench in which the partition is tested
[[macro]]
name = "fakeram7_64x28"
model = ["build/revision_c/src/rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for an SDFH and stitches four chains after global placement"

# Bits 29:28 of a queued record hold the bank's own number, which is a
# constant, and the contact is rebuilt from them at the queue's head. The
# queue registers have no reset, and synthesis ties off those that hold a 1
# (banks 1 to 3), as in the base. They differ from the RTL only before their
# first write, and no record is read before then.
[[retimed]]
registers = [
  "u_accumulator.g_bank[1].u_bank.queue_head[28]",
  "u_accumulator.g_bank[1].u_bank.u_queue.entries[66]",
  "u_accumulator.g_bank[2].u_bank.queue_head[29]",
  "u_accumulator.g_bank[2].u_bank.u_queue.entries[67]",
  "u_accumulator.g_bank[3].u_bank.queue_head[28]",
  "u_accumulator.g_bank[3].u_bank.queue_head[29]",
  "u_accumulator.g_bank[3].u_bank.u_queue.entries[66]",
  "u_accumulator.g_bank[3].u_bank.u_queue.entries[67]",
]
reason = "synthesis folds the constant bank bits of the bank queues, which are unreset and read only once written"

# Port budgets as for the base partition
[[timing.port]]
name = ["pix_*"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["rst_n", "ofs_*", "cfg_*", "drn_*", "corr_*", "sts_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
