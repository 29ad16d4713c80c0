# Commands and options of the place-and-route tool that OpenROAD does not have, behind procedures that the layout
# scripts of flow/ call. The make include exports this file's path as LAYOUT_HOOKS.

# clock_tree_synthesis options: no skew on purpose, which also keeps the tree through timing repair
proc tree_builder_options {} {
  list -max_skew 0
}

# repair_timing -hold options: only the ends that miss the margin are padded, none is padded further in hand
proc hold_repair_options {} {
  list -hold_missed_only
}

# a trial of edits that can be taken back with its wiring and parasitics
proc layout_trial_begin {} {
  begin_trial
}

proc layout_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# placing, routing and extracting what small edits of a routed design changed; the first call opens the session
# that global_route -end_incremental closes
proc layout_edits_open {} {
  follow_edits
}

proc layout_edits_route {route_args extract_args} {
  follow_edits -detailed -route_args $route_args -extract_args $extract_args
}
