# Layout tool hooks. The flow scripts keep to OpenROAD's commands and call
# these procs for the steps that the layout tool does with commands of its
# own, so another tool changes only this file.

# wiring faults by metal alone (opens, dead ends, rings), as a count
proc count_wiring_faults {} {
  check_wiring
}

# Timing and limit repair on extracted wires, with routing and extraction
# again after each round. A round that makes things worse is undone.
proc repair_on_extracted_wires {setup_margin hold_margin rules args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] {*}$args
}

# Limits alone (slew, capacitance) on extracted wires. Setup and hold are
# left as they stand: the setup target lies far below any slack.
proc repair_limits_on_extracted_wires {rules} {
  repair_routed_timing -setup_margin -1000 -skip_hold \
    -extract_args [list -ext_model_file $rules]
}

# Hold alone on extracted wires, setup left as it stands.
proc repair_hold_on_extracted_wires {hold_margin rules} {
  repair_routed_timing -setup_margin -1000 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# worst late paths by register or port, as a table
proc write_failing_paths {file count} {
  report_failing_paths -format tsv -max_count $count -file $file
}

# Hold repair of the ends that miss the margin alone; ends that meet it get
# no padding.
proc repair_missed_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair that finds its worst end out of reach goes on with the ends
# within reach, instead of stopping and leaving all of them. The setting is
# kept in the design, so later stages repair the same way.
proc repair_reachable_ends {} {
  set_opt_config -close_reachable 1
}

# A netlist change on a placed design: registers, blocks and ports take the
# signals of the new netlist, cells that still serve stay, and new cells
# stand near their pins, not yet legal.
proc take_netlist_change {file} {
  update_netlist $file
}
