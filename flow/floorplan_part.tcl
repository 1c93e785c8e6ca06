source flow/common.tcl
source flow/scan.tcl

load_kit
read_verilog $out/synth/synth.v
link_design $top
read_constraints constraints/$top.func.sdc
apply_dont_use

# buffers from logic mapping; placement buffers again
remove_buffers

swap_scan_flops
connect_test_enables

# outline from the scan netlist: cells, taps and SRAMs at the target utilization
set srams [macro_insts $sram_master]
if {[llength $srams] != $sram_count} { error "found [llength $srams] $sram_master, expected $sram_count" }
set sram_master_obj [[lindex $srams 0] getMaster]
set sram_width [um [$sram_master_obj getWidth]]
set sram_height [um [$sram_master_obj getHeight]]
set sram_area [expr {$sram_count * $sram_width * $sram_height}]
set logic_area [stdcell_area]


proc tap_area {} {
  global tap_master
  set area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_master} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# SRAMs in one row along the north edge, each with its pin side (west) on an escape channel.
# The row starts at the west edge, so that every channel lies between an SRAM and either the
# edge or the pinless side of the SRAM before it, and no logic stands beside the first pins.
proc place_srams {srams} {
  global sram_channel sram_width sram_height
  set core [[block] getCoreArea]
  set pitch [expr {$sram_channel + $sram_width}]
  set left [um [$core xMin]]
  set y [snap_down [expr {[um [$core yMax]] - $sram_height}] 0.048]
  set index 0
  foreach inst $srams {
    set x [snap [expr {$left + $index * $pitch + $sram_channel}] 0.048]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setOrigin [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    incr index
  }
}

proc make_floorplan {width height} {
  global core_margin site kit srams sram_channel sram_halo tap_distance tap_master
  set die [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]]
  set core [list $core_margin $core_margin [expr {$width + $core_margin}] [expr {$height + $core_margin}]]
  initialize_floorplan -die_area $die -core_area $core -site $site
  source $kit/openRoad/make_tracks.tcl
  place_srams $srams
  # rows are cut over the escape channels, so the channels stay free of cells
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_channel -halo_width_y $sram_halo
}

make_floorplan {*}$core_size
set taps [tap_area]

set core [[block] getCoreArea]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($logic_area + $taps + $sram_area) / $core_um2}]
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2, taps %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
  [um [$core dx]] [um [$core dy]] $logic_area $taps $sram_area [expr {100 * $utilization}]]

# pins on the south edge, alternating between the two vertical layers
proc pin_rank {name patterns} {
  set index 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return $index }
    incr index
  }
  error "pin $name is in no group of the pin order"
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return 0
}

set pins {}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lappend pins [list [pin_rank $name $pin_order] [regsub {\[\d+\]$} $name ""] [bit_of $name] $name]
}
set pins [lsort -integer -index 2 $pins]
set pins [lsort -index 1 $pins]
set pins [lsort -integer -index 0 $pins]

set die [[block] getDieArea]
set start [expr {[um [$die xMin]] + $pin_corner}]
set span [expr {[um [$die dx]] - 2 * $pin_corner}]
set step [expr {$span / ([llength $pins] - 1)}]
# pins that would sit under a strap go to the lower layer
proc under_strap {x} {
  global strap_width strap_spacing strap_pitch strap_offset core_margin
  set pair [expr {2 * $strap_width + $strap_spacing}]
  set phase [expr {fmod($x - $core_margin - $strap_offset + 0.1, $strap_pitch)}]
  return [expr {$phase >= 0 && $phase < $pair + 0.2}]
}

set index 0
foreach pin $pins {
  set x [expr {$start + $index * $step}]
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  if {$layer eq $strap_layer && [under_strap $x]} { set layer [lindex $pin_layers 0] }
  lassign [dict get $pin_tracks $layer] offset pitch width
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name [lindex $pin 3] -layer $layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $width $pin_length] -force_to_die_boundary
  incr index
}
puts [format "floorplan: %d pins on the south edge, %.3f um apart" [llength $pins] $step]

source flow/pdn_part.tcl

check_macros
check_supplies
save_stage floorplan
