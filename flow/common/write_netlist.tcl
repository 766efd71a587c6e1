set build $::env(BUILD_DIR)
read_db $build/$::env(NETLIST_STAGE).odb

# ports that the copy leaves out, such as scan outputs that the RTL ties low
set block [ord::get_db_block]
foreach pattern $::env(NETLIST_DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# taps, fill and decaps have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
