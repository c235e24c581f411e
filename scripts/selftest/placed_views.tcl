# Netlist and estimated parasitics of a placed database, laid out as a sign-off run's OUT folder
# Usage: VIEW_ODB=3_place.odb VIEW_OUT=dir VIEW_LIBS="..." VIEW_RC=flow/tile/setup.tcl openroad -exit placed_views.tcl

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# setup.tcl sources the platform's figures through PLATFORM_DIR
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(VIEW_RC)

# Taps, fill and decap have no timing view and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}

file mkdir $::env(VIEW_OUT)/layout $::env(VIEW_OUT)/parasitics
write_verilog -remove_cells $physical $::env(VIEW_OUT)/layout/final.v

# ASAP7 has one set of wire figures, so both corners get the same estimate.
estimate_parasitics -placement -spef_file $::env(VIEW_OUT)/parasitics/SS.spef
file copy -force $::env(VIEW_OUT)/parasitics/SS.spef $::env(VIEW_OUT)/parasitics/FF.spef
