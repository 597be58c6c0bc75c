# netlist and estimated parasitics of a placed database, for development runs only
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(DEV_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# taps, fill and decap have no Liberty view, as in the final netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(DEV_NETLIST)
estimate_parasitics -placement -spef_file $::env(DEV_SPEF)
