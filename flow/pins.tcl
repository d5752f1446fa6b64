# Pin placement

source $::env(TRS_LAYOUT_TCL)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_uy [microns [$die yMax]]
lassign [core_box] core_lx core_ly core_ux core_uy
lassign [column_grid] west column

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins of a row alternate between two layers and stand 0.4 um deep.
# A west row is given y positions at the die edge x, a north or south row
# x positions at the die edge y.
proc place_row {pins layers positions edge side} {
  set index 0
  foreach pin $pins position $positions {
    set layer [lindex $layers [expr {$index % 2}]]
    set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    if {$side eq "west"} {
      place_pin -pin_name $pin -layer $layer -location [list $edge $position] \
        -pin_size [list 0.4 $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $position $edge] \
        -pin_size [list $width 0.4] -force_to_die_boundary
    }
    incr index
  }
}

proc spread {count from to} {
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$from + ($to - $from) * ($index + 0.5) / $count}]
  }
  return $positions
}

# Core ports
# Core n's 84 pins sit over column n mod 8, north for cores 0 to 7 and south
# for 8 to 15, over the middle 80% of the column.
for {set core 0} {$core < 16} {incr core} {
  set pins [concat "dispatch_valid\[$core\]" "dispatch_ready\[$core\]" \
    [lrange [bus dispatch_data 1024] [expr {64 * $core}] [expr {64 * $core + 63}]] \
    "complete_valid\[$core\]" "complete_ready\[$core\]" \
    [lrange [bus complete_data 256] [expr {16 * $core}] [expr {16 * $core + 15}]]]
  set centre [expr {$west + ($core % 8 + 0.5) * $column}]
  set positions [spread [llength $pins] [expr {$centre - 0.4 * $column}] [expr {$centre + 0.4 * $column}]]
  if {$core < 8} {
    place_row $pins {M5 M7} $positions $die_uy north
  } else {
    place_row $pins {M5 M7} $positions $die_ly south
  }
}

# West edge
# APB and its clock and reset above the core clock, which sits at
# mid-height, then the core reset, scene intake, ring tail and test ports.
set middle [expr {($core_ly + $core_uy) / 2}]
set upper [concat psel penable pwrite [bus paddr 12] [bus pwdata 32] [bus prdata 32] \
  pready pslverr pclk presetn]
set lower [concat rst_n scene_valid scene_ready [bus scene_data 128] ring_valid ring_ready \
  [bus ring_tail 32] scan_en test_mode [bus scan_in 24] [bus scan_out 24]]
place_row $upper {M4 M6} [lreverse [spread [llength $upper] [expr {$middle + 1}] $core_uy]] $die_lx west
# The clock pin, like every other, is its layer's minimum width: the kit
# allows M6 only at odd multiples of it (rule M6.W.3).
place_row clk {M6} [list $middle] $die_lx west
place_row $lower {M4 M6} [lreverse [spread [llength $lower] $core_ly [expr {$middle - 1}]]] $die_lx west
