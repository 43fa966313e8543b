# The instances whose outputs start the paths into an SRAM's inputs (its clock pin and
# unconnected pins aside), as full names. The flow's clock tree aims each SRAM's clock
# from their arrivals, and the clock check measures the SRAM's lead over them.
proc sram_driver_owners {sram} {
  set name [get_full_name [get_cells [$sram getName]]]
  set inputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs "$name/[[$iterm getMTerm] getName]"
    }
  }
  set owners {}
  foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    set pin [get_full_name $start]
    lappend owners [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  return $owners
}
