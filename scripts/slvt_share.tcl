set input $::env(CHECK_DB)
set limit_pct 25.0

if {![file exists $input]} {
  error "missing database $input"
}
read_db $input
set block [ord::get_db_block]

# CELL COUNT
# Taps, fill and decap carry no logic and are left out of both counts.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no placed cells in $input"
}

# VERDICT
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s slvt_share: %.1f %% (%d of %d cells), limit %.0f %%, on %s" $verdict $share $slvt $cells $limit_pct $input]
if {$verdict ne "PASS"} {
  exit 1
}
