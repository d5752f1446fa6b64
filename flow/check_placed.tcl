# Placed-design check: constraints, macros and supplies
#   TRS_PLACED_DB=<odb> [TRS_SDC=constraints/func.sdc] openroad -no_init -exit flow/check_placed.tcl

set failures {}

# Slow-corner libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(TRS_PLACED_DB)
set block [ord::get_db_block]

# Constraints
# The project's SDC is read again, because the flow's own copy has already
# dropped any name that matched nothing. Every warning counts.
set sdc [expr {[info exists ::env(TRS_SDC)] ? $::env(TRS_SDC) : "constraints/func.sdc"}]
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {$code} {
  lappend failures "$sdc: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "$sdc: $line"
  }
}

# Unconstrained endpoints and inputs
if {![check_setup -verbose]} {
  lappend failures "check_setup is not clean"
}

# Macros
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid at $x $y"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }

  # Signal pins on their layer's routing tracks
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set on_track [expr {$centre in [$tracks getGridY]}]
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set on_track [expr {$centre in [$tracks getGridX]}]
    }
    if {!$on_track} {
      lappend failures "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# Before legalization no cell sits on a rail, so the grid check then covers
# the grid, macros and taps only.
set grid_scope {}
if {[catch {check_placement} message]} {
  puts "Cells are not legalized ($message), so standard cells are left out of the grid check"
  set grid_scope -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] {*}$grid_scope} message]} {
      lappend failures "[$net getName]: $message"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "Placed-design check failed: [llength $failures] problems"
  exit 1
}
puts "Placed-design check passed: constraints, [llength $macros] macros and supplies"
