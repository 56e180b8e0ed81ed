source [file join [file dirname [info script]] edit_database.tcl]
set block [open_case]

# SKIPPED REGISTER
# The first scan flop found whose two chain predecessors are scan flops takes
# its scan input from the earlier one, so one register drops out of a chain.
# The shift must then find that chain one register short of the flow's
# report.
proc chain_predecessor {inst} {
  set net [[$inst findITerm SI] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set skipped ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set previous [chain_predecessor $inst]
  if {$previous eq ""} {
    continue
  }
  set earlier [chain_predecessor $previous]
  if {$earlier eq ""} {
    continue
  }
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$earlier findITerm QN] getNet]
  set skipped [$previous getName]
  break
}
if {$skipped eq ""} {
  error "no scan flop with two scan flops ahead of it"
}
puts "skipped $skipped"
write_case
