# One tie cell for each queue macro's write mask
# Every queue writes whole words, so the 64 wmask_in pins of each
# fakeregfile_128x64 are tied high. The floorplan's tie repair gives each
# pin a TIEHI of its own, 1,024 cells in release 1.0 (run record Cells,
# area and power of route-h), which were 1.7% of the placed cells. A tie
# has no Liberty limit on its load, and the 64 pins lie along one edge of
# the macro, so one tie a macro serves them all.

set block [ord::get_db_block]
set kept 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set shared ""
  foreach iterm [$inst getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match TIEHI* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie cell of its own"
    }
    if {$shared eq ""} {
      set shared $net
      incr kept
      continue
    }
    $iterm disconnect
    $iterm connect $shared
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
if {$kept != 16 || $removed != 16 * 63} {
  error "write-mask ties: kept $kept and removed $removed, where 16 and 1,008 were expected"
}
utl::report "Write-mask ties: $kept kept, one a queue macro, and $removed removed"
