# Clock tree setup

# Clock wire estimate
# The tree builder sizes its branches and delay buffers on the same
# estimate that the balancing after it uses (macro_clocks.tcl gives the
# reason for it).
set_wire_rc -clock -resistance 0.008 -capacitance 0.18

# Macro clock pins
# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the flops. Their clock pins are taken off here and get drivers of
# their own on the built tree (macro_clocks.tcl).
set ::trs_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::trs_macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::report "Took [llength $::trs_macro_clocks] macro clock pins off the tree"
