# ---------------------------------------------------------------------
# synth.tcl
# gatesyn script for one level of the hierarchy
# ---------------------------------------------------------------------

proc env_words {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top     $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)
file mkdir $results

# Libraries
# The standard cells come first because the first library sets the time
# unit. Macro views (SRAMs, the hardened lane) follow.
read_liberty -dont_use [env_words SYNTH_DONT_USE] {*}$::env(SYNTH_LIBS)
foreach lib [env_words SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}[env_words SYNTH_CELL_LEFS]

# Sources
set list [open $::env(SYNTH_FILE_LIST)]
set sources [split [string trim [read $list]] "\n"]
close $list

set options {}
foreach module [env_words SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$sources

# Registers
# Every RTL register keeps its own flip-flop and polarity, so the sign-off
# register checks and the scan chains see the names of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs rst_n

set_thread_count $::env(NUM_CORES)

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# The RTL passes each scan input straight to its output until the layout
# stitches the chains, so that path is no target for synthesis.
set_false_path -from [get_ports -quiet scan_in*] -to [get_ports -quiet scan_out*]

# Instantiated clock gates
# An always-enabled gate would otherwise be swept as a plain wire.
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    lappend gates $cell
  }
}
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages \
  -removed $results/synth_removed.txt

# Results
write_netlist $results/synth.v
write_register_record $results/synth_registers.tsv
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_estimate -path_count 4 > $results/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $results/synth_paths.txt
