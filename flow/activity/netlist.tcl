# -----------------------------------------------------------------------------
# netlist.tcl
# Simulation netlist of a database
# -----------------------------------------------------------------------------

read_db $::env(ODB)

# Fill, decap and antenna cells carry no logic and only slow the simulation.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^sg13g2_(fill|decap|antenna)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
