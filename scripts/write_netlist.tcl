set input $::env(CHECK_DB)
set output $::env(NETLIST)

if {![file exists $input]} {
  error "missing database $input"
}
read_db $input

# Taps, fill and decap have no simulation model and no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* $name] || [string match FILLER* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $output.new
file rename -force $output.new $output
