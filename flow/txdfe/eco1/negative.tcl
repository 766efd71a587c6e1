# two damaged copies of the ECO's final layout, for the checks to catch: a new
# cell 40 um west of hub_south, and the new sum register clocked behind the
# coefficient synthesizer's clock gate
read_db $::env(ECO1_CHECK_DB)
set block [ord::get_db_block]

set inst [$block findInst eco1_cell0]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - 40 * [$block getDbUnitsPerMicron]}] $y
write_db $::env(BUILD_DIR)/negative/outside.odb
$inst setLocation $x $y

set gate NULL
foreach cell [$block getInsts] {
  if {[string match ICG* [[$cell getMaster] getName]] && [string match u_coef_synth* [$cell getName]]} { set gate $cell }
}
if {$gate eq "NULL"} { error "no clock gate in u_coef_synth" }
set gated [[$gate findITerm GCLK] getNet]
set clock [[$block findInst {u_sum6.sum_clipped$_SDFF_PP0_}] findITerm CLK]
$clock disconnect
$clock connect $gated
write_db $::env(BUILD_DIR)/negative/gated.odb
