# ------------------------------------------------------------------
# eq_lane.toml
# Sign-off configuration of the equalizer lane partition
# ------------------------------------------------------------------

include = "signoff/eq_lane.limits.toml"
design  = "designs/eq_lane.json"

# ------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------
[vars]
build = "build"

[files]
synth = "$build/eq_lane/synth.v"
def   = "$build/eq_lane/final.def"
gds   = "$build/eq_lane/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/eq_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eq_lane.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# The lane holds no macro, but its bench runs inside the top level,
# whose history and buffer memories need their models.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Lane bench
# ------------------------------------------------------------------
# The top's bench sees dmrs_busy only through the distributor's fence
# and cannot set a history word at will. This bench drives the lane's
# own ports, checks dmrs_busy every cycle and reads full-scale histories.
[[extra_bench]]
top      = "lane_port_tb"
files    = ["tests/unit/lane/lane_port_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Derived from the worst of the four mirrored lane placements
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.3, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"
