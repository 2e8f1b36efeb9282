# ------------------------------------------------------------------
# capelin.toml
# Sign-off configuration of the Capelin-MUD top level
# ------------------------------------------------------------------

include = "signoff/capelin.limits.toml"
design  = "design.json"
patience = 4

# ------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------
# The lane's own sign-off run must pass on the same GDS for the check
# of levels; by default it is the one under build/signoff.
[vars]
build       = "build"
lane_report = "build/signoff/eq_lane/report.json"

[files]
synth = "$build/capelin/synth.v"
def   = "$build/capelin/final.def"
gds   = "$build/capelin/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/capelin_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/capelin_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name   = "eq_lane"
lef    = "$build/eq_lane/eq_lane.lef"
gds    = "$build/eq_lane/final.gds"
lib    = { slow = "$build/eq_lane/eq_lane_slow.lib", typical = "$build/eq_lane/eq_lane_typ.lib", fast = "$build/eq_lane/eq_lane_fast.lib" }
report = "$lane_report"

# ------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------
# The release's eleven runs stay as design.json lists them, and sign-off
# leaves this one out at a release.
[[extra_bench]]
top      = "capelin_tb"
files    = ["tb/hist_monitor.sv", "tb/capelin_tb.sv"]
plusargs = ["+test=wrap +seed=12"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset input, released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronizer, so the tester drives every reset pin directly"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------
# The die is 11.4 mm2, where the kit's extra rules take over an hour.
# They are left out as in a release run, and every run prints so.
[decks]
extra_rules = false
