# settings come from the make include beside this script
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "synthesis: $name is not set"
}

set top [setting DESIGN]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

set_thread_count [setting THREADS 8]

# libraries
foreach library [setting SYNTH_LIBS] {
  read_liberty $library
}
set_dont_use [setting SYNTH_DONT_USE]

# registers stay as written, so the sign-off register check and the scan swap see every one
# Kept registers still get clock gates; without set_keep_registers the tile lost 172 register bits (run gating-1).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates in place of the hold multiplexers of register groups that share an enable
if {[setting SYNTH_CLOCK_GATING 0]} {
  set_clock_gating -cells [setting SYNTH_CLOCK_GATE_CELLS] -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS]
}

# sources
foreach box [setting SYNTH_BLACKBOXES none] {
  if {$box ne "none"} { read_rtl -blackbox $box }
}
read_rtl -top $top {*}[setting SYNTH_RTL]

# constraints
read_sdc -read_dir [setting SDC_HELPER_DIR] [setting SYNTH_SDC]

set options [list -effort [setting SYNTH_EFFORT medium]]

# the workload's activity at the ports, by which the gated groups are chosen
set activity [setting SYNTH_ACTIVITY none]
if {$activity ne "none"} {
  read_activity -scope [setting SYNTH_ACTIVITY_SCOPE] $activity
  lappend options -power [setting SYNTH_POWER_WEIGHT]
}

# inner stages, for the equivalence check
set stages [setting SYNTH_STAGES none]
if {$stages ne "none"} {
  file delete -force $stages
  lappend options -stages $stages
}
synthesize {*}$options

# hints for the equivalence check, which take the clock gates as enables
set hints [setting SYNTH_HINTS none]
if {$hints ne "none"} {
  file delete -force $hints
  write_hints $hints
}

report_results > $reports/results.txt
report_checks -path_count 20 > $reports/paths.txt
report_cell_usage -flat > $reports/cells.txt
report_self_check > $reports/self_check.txt
write_register_record -flat $reports/registers.tsv
write_netlist [setting SYNTH_NETLIST]
