# the ECO's own checks on its final layout: new cells in hub_south and the new
# registers' clocks free of clock gates
source $::env(ECO1_SCRIPTS)/checks.tcl
read_db $::env(ECO1_CHECK_DB)
set block [ord::get_db_block]

set new_cells {}
foreach inst [$block getInsts] { if {[string match eco1_* [$inst getName]]} { lappend new_cells [$inst getName] } }
lappend new_cells {*}$::env(ECO1_NEW_REGISTERS)

set faults [eco_outside_region $new_cells hub_south]
foreach name $::env(ECO1_NEW_REGISTERS) { lappend faults {*}[eco_clock_trace $name] }
foreach fault $faults { puts "FAIL: $fault" }
if {[llength $faults]} { exit 1 }
puts "pass: [llength $new_cells] new cells in hub_south, [llength $::env(ECO1_NEW_REGISTERS)] new clocks free of clock gates"
