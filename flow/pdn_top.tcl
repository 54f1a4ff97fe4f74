# Top power grid

# Connect supplies, the banks' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails and straps for the hub and the spine
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins

# Put an M5 pair just inside the west end of the hub's rows
# The rails are fed only where an M5 strap crosses them. On the die's own pitch the first pair
# lay 4.4 um into the hub, beside bank 1, and the clock tree roots at the row ends drew their
# capture current along rails fed from one side.
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m5_pitch [dict get $strap_m5 pitch]
set m5_offset [expr {fmod([lindex $hub_box 0] + $m5_hub_inset - $core_x, $m5_pitch)}]
add_pdn_stripe -grid core -layer M5 {*}[dict_options $strap_m5] -offset $m5_offset
add_pdn_stripe -grid core -layer M6 {*}[dict_options $strap_m6]

# Run straps over everything up to the bumps
add_pdn_stripe -grid core -layer M7 {*}[dict_options $strap_m7]
add_pdn_stripe -grid core -layer M8 {*}[dict_options $strap_m8]
add_pdn_stripe -grid core -layer M9 {*}[dict_options $strap_m9]

# Add each rail's straps between its bump rows and columns
foreach {layer nets} $straps_between {
  foreach {net strap} $nets {
    add_pdn_stripe -grid core -layer $layer -nets $net {*}[dict_options $strap]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6-M7 and M8-M9 cuts as the rule deck wants, which pdngen's own pitch breaks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Join the banks' M6 pins to the M7 straps
set bank_masters [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_masters -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
