source scripts/check_common.tcl
set block [read_design $::env(CHECK_DESIGN)]
set slvt_limit_pct 28.0
# The flow keeps SLVT under 20% of the cells in every grade, to leave room
# under the limit for later ECOs.
set slvt_flow_aim_pct 20.0

# standard cells by threshold flavour
array set cells {LVT 0 RVT 0 SLVT 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  switch -regexp -- $name {
    {_SL$} { incr cells(SLVT) }
    {_L$} { incr cells(LVT) }
    {_R$} { incr cells(RVT) }
    default { lappend unknown $name }
  }
}
set total [expr {$cells(LVT) + $cells(RVT) + $cells(SLVT) + [llength $unknown]}]
judge flavours [expr {![llength $unknown] && $total > 0}] {} \
  "$total standard cells, [llength $unknown] of no known flavour [lrange [lsort -unique $unknown] 0 4]"
if {!$total} { conclude check_vt }

figure std_cells $total
foreach flavour {LVT RVT SLVT} {
  set share($flavour) [expr {100.0 * $cells($flavour) / $total}]
  figure [string tolower $flavour]_share_pct [format %.2f $share($flavour)]
}
judge slvt_share [expr {$share(SLVT) <= $slvt_limit_pct}] slvt_share \
  [format "%d SLVT cells, %.2f%% of the standard cells, against at most %.0f%%" $cells(SLVT) $share(SLVT) $slvt_limit_pct]
judge slvt_flow_aim [expr {$share(SLVT) <= $slvt_flow_aim_pct}] slvt_flow_aim \
  [format "%.2f%% SLVT cells, against the flow's aim of at most %.0f%%" $share(SLVT) $slvt_flow_aim_pct]

conclude check_vt
