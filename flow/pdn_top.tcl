add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the partitions' grid in the channels and margins, M8 and M9 above all; supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $upper_spacing -pitch $m8_pitch -offset $upper_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $upper_spacing -pitch $m9_pitch -offset $upper_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
# the kit's default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# via stacks from M8 onto the partitions' M5 straps
define_pdn_grid -name partition -macro -cells $partition -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partition -layers [list $strap_layer M8] -cut_pitch 0.08

pdngen
