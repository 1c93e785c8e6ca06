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
# The kit's default via arrays above M6 break the cut spacing rules. The channels' stacks are
# held to three cut rows, since a stack as tall as the M8 strap holds eight M6 tracks at every
# crossing, and the router's last violations in the channels lay against those pads. They carry
# only the channel cells' current (VDD 1.71% against 1.67%, run ir-r3).
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch 0.08 -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# via stacks from M8 onto the partitions' M5 straps
define_pdn_grid -name partition -macro -cells $partition -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partition -layers [list $strap_layer M8] -cut_pitch 0.08

pdngen
