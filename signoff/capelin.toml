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
# Extra benches
# ------------------------------------------------------------------
# The release's eleven runs stay as design.json lists them, and sign-off
# leaves these benches out at a release.
[[extra_bench]]
top      = "capelin_tb"
files    = ["tb/hist_monitor.sv", "tb/capelin_tb.sv"]
plusargs = ["+test=wrap +seed=12"]

# The second bench repeats each release run and fails it unless it ends
# in the cycle that the RTL of release 1.0 (commit 6ca1a8d) reaches in
# sign-off's simulation, which release 1.1 must keep. Another simulator
# may order the bench's random stalls differently and count otherwise.
[[extra_bench]]
top      = "capelin_cycles_tb"
files    = ["tb/hist_monitor.sv", "tb/capelin_tb.sv", "tb/capelin_cycles_tb.sv"]
plusargs = ["+test=workload +cycles=136794",
            "+test=latency +cycles=24241",
            "+test=reset +seed=3 +cycles=38284",
            "+test=config +seed=4 +cycles=54864",
            "+test=users +seed=5 +cycles=62628",
            "+test=sizes +seed=6 +cycles=77340",
            "+test=repeat +seed=7 +cycles=85396",
            "+test=backpressure +seed=8 +cycles=70467",
            "+test=cut +seed=9 +cycles=66356",
            "+test=resets +seed=10 +cycles=98294",
            "+test=extremes +seed=11 +cycles=47451"]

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
