# Hand-off constraints of one mode

source flow/util.tcl
source $::env(SETTINGS)
source flow/corners.tcl
source flow/checks.tcl
set out_dir $::env(OUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Read the final layout and its extraction at both corners
# The budgets count from the register nearest the mean clock arrival, and the wires decide which
# register that is, so the layout is read as the final stage times it.
read_db $out_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# Write the mode's constraints as the final layout resolves them
# One session a mode, because constraints read later add to those read before.
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set sdc $handoff_dir/${design}_$mode.sdc
write_sdc -no_timestamp $sdc

# Drop the library from the input drivers, so that each corner drives with its own cell
# With two corners loaded the writer names the slow library, which would drive every corner.
set handle [open $sdc]
set text [read $handle]
close $handle
set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
puts "handoff: wrote ${design}_$mode.sdc, $drivers input drivers left to the corner's library"
