# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STORE OUTLINE
# The M8 and M9 straps are widest over the store, found here by its macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set store_x [expr {[$core xMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set store_x [expr {min($store_x, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
set core_x [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 takes the M2 rails up through via stacks at every crossing, which block M3 and M4 tracks beside each strap.
# It is at 10.8 um over the cells, twice the pitch of route-3, where 28% of the router's violations after its
# second pass lay within 0.75 um of an M5 strap. M6 stays at 5.4 um: it has no stacks to the pin layers, and it
# feeds the macros' own M5 straps below. The derivation is in the plan (section Power and clock tree).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0

# M9 is the bump layer: 1.0 um straps over the control logic, 1.6 um over the store, both at the M7 pitch.
set pitch 10.8
set west_straps [expr {int(($store_x - $core_x - 1.0) / $pitch)}]
set east_offset [expr {1.0 + $west_straps * $pitch}]
set east_straps [expr {int(($core_width - $east_offset - 1.6 - 3.8) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 4.4 -pitch $pitch -offset 1.0 -number_of_straps $west_straps
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch $pitch -offset $east_offset -number_of_straps $east_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays put cuts 34 nm apart, under the 45 nm that the deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 arrays break the stream of wires into the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Every macro's supplies are horizontal M4 bars. Each macro has its own M5 straps at 5.4 um, which drop vias
# onto the bars under them and join the core grid's M6 straps; the core grid's M5 straps also cross the macros.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
