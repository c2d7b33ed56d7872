# Hokitika-RXCFG switched partition (rxcfg_sc), release 1.3.1: release 1.3's
# function with its fixes, synthesized with clock gating and laid out anew for
# clk_core at 952 ps, with release 1.3's ports, pins and outline
include = "signoff/rxcfg_sc.limits.toml"
name = "rxcfg_sc-131"
design = "eco/fix/rxcfg_sc.json"

[files]
synth = "build/fix/rxcfg_sc/synth/synth.v"
def = "build/fix/rxcfg_sc/final/rxcfg_sc.def"
gds = "build/fix/rxcfg_sc/final/rxcfg_sc.gds"

# Chip integration takes release 1.3.1 in place of release 1.3, so the
# partition's ports, pins, pin order and outline are release 1.3's.
[frozen]
start = "build/eco2/rxcfg_sc/final/rxcfg_sc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3.1 is a drop-in replacement of release 1.3 for chip integration; placement, clock tree and wires are new"

# Logic power at least 20% below release 1.1's 17.2 mW on the workload, with
# the memories counted at 19.8 mW as before, as in release 1.2
[[goal]]
figure = "power_mw"
max = 33.5

# Commit time and strobe latency of the bench, as at the top
[[goal]]
figure = "bench_commit_cycles"
max = 412

[[goal]]
figure = "bench_strobe_latency_cycles"
min = 8
max = 8

[[mode]]
name = "func"
sdc = ["constraints/fix/rxcfg_sc_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fix/rxcfg_sc_scan_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fix/rxcfg_sc_bist.sdc"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/lib/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
lib = { typical = "build/lib/fakeram_32x46.lib" }
model = ["tb/models/fakeram_32x46.v"]

# Port budgets from the top's floorplan, derived in the partition's constraints:
# the top takes 380 ps ahead of an input pin and 570 ps behind an output pin.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_sc_n", "grant_valid*", "grant_data*", "strobe_*", "reg_valid", "reg_write", "reg_lane*", "reg_addr*", "reg_wdata*", "scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["grant_ready*", "dmap_*", "dscr_*", "ldpc_*", "reg_ack", "reg_error", "reg_rdata*", "lane_available*", "lane_idle*", "scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.570]

# Scan shift: the tester's quarter of the 10 ns period and up to 1.5 ns of the
# top's wiring and clamps lie outside each pin.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan flip-flops replace the plain ones in the layout and the chains are
# stitched there, so the functional netlist is compared with scan held off.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are added in the layout, after synthesis"

# Coverage: code that no input reaches
[[coverage.exclude]]
module = "rxcfg_remap_pack"
text = ["end else if (level[4]) begin"]
reason = "level is fill + W, which is 16 or more with W = 16, so every valid cycle completes a word and the arm that only buffers classes is never taken"

[[coverage.exclude]]
module = "rxcfg_remap"
text = ["if (check && total != closed_form[total_symbol]) begin"]
reason = "the RE-map count and the closed form of the symbol plan apply the same rules to the same grant snapshot (PTRS PRBs at k_ref modulo K_PTRS from prb_start, 12 - dmrs_re REs in a DMRS PRB), so the totals agree for every grant and only a hardware fault sets the mismatch"

[[coverage.exclude]]
module = "rxcfg_lane_regs"
text = ["if (mismatch_event)"]
reason = "the event is the RE-map generator's totals mismatch, which the exclusion above shows no grant can raise"

# Structure
[[allow]]
what = "unread_input"
names = ["grant_data[1]", "grant_data[0]", "reg_wdata[30]", "reg_wdata[29]"]
reason = "grant_data[1:0] is the lane field, which the ingress has already used to steer the record, and no lane register has a field at bits 30 and 29"
