# Liberty of one process corner for the project's own timing scripts
#   source scripts/read_libraries.tcl; read_libraries SS|TT|FF
# The LVT and SLVT libraries that synthesis and the flow map to, the SRAM
# flavour's buffers, whose HB delay cells the hold repair uses (flow/config.mk),
# and the macros' typical views, which serve at every corner. The calling
# script defines give_up, which stops it as failed.
proc read_libraries {process} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]]
    if {[llength $libs] != 5} {
      give_up "found [llength $libs] $vt $process libraries in $lib_dir, not 5"
    }
    foreach lib $libs {
      read_liberty $lib
    }
  }
  set buffers [glob -nocomplain $lib_dir/asap7sc7p5t_INVBUF_SRAM_${process}_nldm_2*.lib*]
  if {[llength $buffers] != 1} {
    give_up "found [llength $buffers] SRAM-flavour $process buffer libraries in $lib_dir, not 1"
  }
  read_liberty [lindex $buffers 0]
  foreach macro {fakeregfile_128x64 fakeram7_256x32} {
    if {![file readable $lib_dir/$macro.lib]} {
      give_up "$lib_dir/$macro.lib is missing"
    }
    read_liberty $lib_dir/$macro.lib
  }
}
