# Hokitika-RXCFG top level (rxcfg), release 1.3.1: release 1.3's function with
# its fixes, synthesized with clock gating and laid out anew for clk_core at
# 952 ps, with release 1.3's ports, pins, outline, grid and bumps, and the
# partition's views and GDS of its own release 1.3.1 layout
include = "signoff/rxcfg.limits.toml"
name = "rxcfg-131"
design = "eco/fix/design.json"

[files]
synth = "build/fix/rxcfg/synth/synth.v"
def = "build/fix/rxcfg/final/rxcfg.def"
gds = "build/fix/rxcfg/final/rxcfg.gds"

# Chip integration takes release 1.3.1 in place of release 1.3: ports, pins,
# pin order, outline and the M8 and M9 grid are release 1.3's.
[frozen]
start = "build/eco2/rxcfg/final/rxcfg.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 1.3.1 is a drop-in replacement of release 1.3 for chip integration; placement, clock tree and lower wires are new"

# Logic power at least 20% below release 1.1's 27.1 mW for the block, with the
# memories counted at 26.4 mW as before, as in release 1.2
[[goal]]
figure = "power_mw"
max = 48.0

[[mode]]
name = "func"
sdc = ["constraints/fix/rxcfg_func.sdc"]

[[mode]]
name = "func_sc_off"
sdc = ["constraints/fix/rxcfg_func_sc_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fix/rxcfg_scan_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fix/rxcfg_bist.sdc"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/lib/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
lib = { typical = "build/lib/fakeram_32x46.lib" }
model = ["tb/models/fakeram_32x46.v"]

# Lanes 1 to 3, hardened on their own and placed as u_sc
[[macro]]
name = "rxcfg_sc"
lef = "build/fix/rxcfg_sc/abstract/rxcfg_sc.lef"
gds = "build/fix/rxcfg_sc/final/rxcfg_sc.gds"
lib = { slow = "build/fix/rxcfg_sc/abstract/rxcfg_sc_ss.lib", typical = "build/fix/rxcfg_sc/abstract/rxcfg_sc_tt.lib", fast = "build/fix/rxcfg_sc/abstract/rxcfg_sc_ff.lib" }
report = "build/signoff/rxcfg_sc-131/report.json"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "asynchronous pins, each synchronized in assertion and release by two stages of its own clock"

# Register port bridge, clk_cfg to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_cfg.link_req*"]
reason = "the request level of the four-phase link, two stages into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_cfg.link_write*", "u_bridge.u_cfg.link_addr*", "u_bridge.u_cfg.link_wdata*"]
reason = "held from before the request level rises until after the acknowledge falls, and read only behind the synchronized request"

# Register port bridge, clk_core to clk_cfg
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_core.link_ack*", "u_core_reset.logic_rst_n*"]
reason = "the acknowledge level of the link and the core's logic reset, two stages into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_core.link_error*", "u_bridge.u_core.link_rdata*"]
reason = "held under the acknowledge level, and taken only once the synchronized acknowledge is seen"

# Scan inputs
[[crossing]]
scheme = "static"
from = ["scan_in*"]
reason = "a scan input reaches its first flip-flop only through the scan multiplexer, which scan_en holds on the functional input outside scan shift; in scan shift the tester times it on the chain's own clock"

# Scan flip-flops replace the plain ones in the layout and the chains are
# stitched there, so the functional netlist is compared with scan held off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are added in the layout, after synthesis; test_mode selects that scan test, which the scan shift simulation covers, so functional checks hold it at 0"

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
names = ["grant_data[127]", "grant_data[126]", "grant_data[125]", "grant_data[124]", "grant_data[123]", "grant_data[122]", "grant_data[121]", "grant_data[120]", "grant_data[119]", "grant_data[118]", "grant_data[117]", "grant_data[116]", "grant_data[115]", "grant_data[114]", "grant_data[113]", "grant_data[112]", "grant_data[111]", "grant_data[110]", "grant_data[109]", "grant_data[108]", "grant_data[107]", "grant_data[106]", "grant_data[105]", "grant_data[104]", "grant_data[103]", "grant_data[102]", "grant_data[101]", "grant_data[100]", "grant_data[99]", "grant_data[98]", "grant_data[97]", "grant_data[96]", "grant_data[95]", "grant_data[94]", "grant_data[93]", "grant_data[92]", "grant_data[91]", "grant_data[90]", "grant_data[89]", "grant_data[88]", "grant_data[87]", "grant_data[86]", "grant_data[85]", "grant_data[84]", "grant_data[83]", "grant_data[82]", "grant_data[81]", "grant_data[80]", "grant_data[79]", "grant_data[78]", "grant_data[77]", "grant_data[76]", "grant_data[75]", "grant_data[74]", "grant_data[73]", "grant_data[72]", "grant_data[71]", "grant_data[70]", "grant_data[69]", "grant_data[68]", "grant_data[67]", "grant_data[66]", "grant_data[65]", "grant_data[64]", "grant_data[63]", "grant_data[62]", "grant_data[61]", "grant_data[60]", "grant_data[59]"]
reason = "bits 127 to 59 of the grant record are reserved, written as 0 by the sender and ignored by the block (interface specification, grant record)"

# Supply: release 1.1's bumps, which release 1.2's grid stage reads in place
# of a new choice. Each bump feeds every M9 strap of its net whose centre line
# lies under its 14 um footprint, at the bump's centre along the strap
# (build/lp/rxcfg/grid/sources.toml; make supply-check compares the two).
[power]
sources.VDD_SC = [["M9", 105.680, 116.690], ["M9", 105.680, 16.690], ["M9", 111.080, 116.690], ["M9", 111.080, 16.690], ["M9", 154.280, 16.690], ["M9", 154.280, 66.690], ["M9", 159.680, 16.690], ["M9", 159.680, 66.690], ["M9", 165.080, 16.690], ["M9", 165.080, 66.690], ["M9", 202.880, 116.690], ["M9", 202.880, 16.690], ["M9", 208.280, 116.690], ["M9", 208.280, 16.690], ["M9", 213.680, 116.690], ["M9", 213.680, 16.690]]
sources.VSS = [["M9", 102.980, 66.690], ["M9", 108.380, 66.690], ["M9", 11.180, 66.690], ["M9", 113.780, 66.690], ["M9", 151.580, 116.690], ["M9", 156.980, 116.690], ["M9", 162.380, 116.690], ["M9", 205.580, 66.690], ["M9", 210.980, 66.690], ["M9", 254.180, 116.690], ["M9", 254.180, 16.690], ["M9", 259.580, 116.690], ["M9", 259.580, 16.690], ["M9", 264.980, 116.690], ["M9", 264.980, 16.690], ["M9", 5.780, 66.690], ["M9", 54.380, 116.690], ["M9", 54.380, 16.690], ["M9", 59.780, 116.690], ["M9", 59.780, 16.690], ["M9", 65.180, 116.690], ["M9", 65.180, 16.690]]
sources.VDD_AO = [["M9", 13.880, 116.690], ["M9", 13.880, 16.690], ["M9", 256.880, 66.690], ["M9", 262.280, 66.690], ["M9", 3.080, 116.690], ["M9", 3.080, 16.690], ["M9", 51.680, 66.690], ["M9", 57.080, 66.690], ["M9", 62.480, 66.690], ["M9", 8.480, 116.690], ["M9", 8.480, 16.690]]
