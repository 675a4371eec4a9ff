# Hand-off constraints
source $::env(SETUP)

set mode $::env(MODE)
set handoff $::env(HANDOFF)
set output $handoff/${design}_$mode.sdc

# Read the final layout at both corners with its extracted parasitics
set timing_corners {slow fast}
set ::clock_tree_built 1
puts "handoff: reading $build/final.odb"
read_db $build/final.odb
read_timing_views
foreach corner $timing_corners {
  read_spef -corner $corner $handoff/${design}_$corner.spef
}

# Read the mode's constraints and stop on any warning, which would be lost in the written file
# A mode's exceptions file, where there is one, is read after the mode's constraints, as sign-off reads it
foreach sdc [list flow/$design/$mode.sdc flow/$design/${mode}_exceptions.sdc] {
  if {![file exists $sdc] && [string match *_exceptions.sdc $sdc]} {
    continue
  }
  tee -variable sdc_log [list read_sdc $sdc]
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $sdc_log]
  if {$warnings > 0} {
    error "handoff: $sdc gave $warnings warnings"
  }
}

# Write every constraint as resolved in this session
write_sdc -no_timestamp -digits 4 $output
puts "handoff: wrote $output for $mode, [llength [all_clocks]] clocks"
