# Wire resistance and capacitance as the flow's extraction reads them
#
#   TRS_DB=<any database of the block> openroad -no_init -exit scripts/wire_rc_probe.tcl
#
# Draws one straight 100 um wire on each of M4 to M7 at the layer's default
# width, and one beside it, 10 um away, at the width of a non-default rule
# (0.12 um on M4 and M5, 0.16 um on M6 and M7), extracts them with the
# platform's extraction rules, and prints each wire's resistance and ground
# capacitance per um. The wires stand alone, so the capacitance has no
# coupling in it. Nothing is written back.

read_db $::env(TRS_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

create_ndr -name probe_wide -width {M4 0.12 M5 0.12 M6 0.16 M7 0.16}
set ndr [$block findNonDefaultRule probe_wide]

# Each wire starts at 20 um from the core's lower left corner, the layers
# side by side, 10 um apart, in their preferred direction.
set probes {}
set offset 20
foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  foreach kind {default wide} {
    set net [odb::dbNet_create $block "probe_${layer_name}_$kind"]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    if {$kind eq "wide"} {
      $net setNonDefaultRule $ndr
      $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    set across [expr {$offset * $units}]
    set from [expr {20 * $units}]
    set to [expr {120 * $units}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      $encoder addPoint $from $across
      $encoder addPoint $to $across
    } else {
      $encoder addPoint $across $from
      $encoder addPoint $across $to
    }
    $encoder end
    lappend probes [list $layer_name $kind "probe_${layer_name}_$kind"]
    incr offset 10
  }
}

source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join [pwd] wire_rc_probe.spef]
write_spef -nets [get_nets probe_*] $spef

# The SPEF names nets by index: read the name map, then each net's total
# capacitance and the sum of its resistors.
set names [dict create]
set resistance [dict create]
set capacitance [dict create]
set section ""
set net ""
set file [open $spef]
while {[gets $file line] >= 0} {
  if {[regexp {^\*NAME_MAP} $line]} {
    set section map
  } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> index total]} {
    set net [dict get $names $index]
    dict set capacitance $net $total
    dict set resistance $net 0.0
    set section net
  } elseif {[regexp {^\*RES} $line]} {
    set section res
  } elseif {[regexp {^\*(CAP|CONN|END)} $line]} {
    set section [expr {$section eq "map" ? "map" : "net"}]
  } elseif {$section eq "map" && [regexp {^(\*\d+) (\S+)} $line -> index name]} {
    dict set names $index $name
  } elseif {$section eq "res" && [regexp {^\d+ \S+ \S+ (\S+)} $line -> value]} {
    dict set resistance $net [expr {[dict get $resistance $net] + $value}]
  }
}
close $file
file delete $spef

puts "layer  width      ohm/um   fF/um (ground only)"
foreach probe $probes {
  lassign $probe layer_name kind net
  if {![dict exists $resistance $net]} {
    error "wire_rc_probe: $net is missing from the extraction"
  }
  puts [format "%-6s %-8s %8.2f %7.4f" $layer_name $kind \
    [expr {[dict get $resistance $net] / 100.0}] [expr {[dict get $capacitance $net] * 1000 / 100.0}]]
}
