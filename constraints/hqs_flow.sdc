# The implementation flow reads this mode. scan_en, test_mode and the BIST select are left free, so that one
# set of repairs closes functional, BIST and shift paths (hold on the chains included) at the core period.
set hqs_mode flow
source constraints/hqs_clocks.sdc
source constraints/hqs_ports.sdc
source constraints/hqs_crossings.sdc

# FANOUT (implementation flow only)
# Repair before routing estimates a net from its length, and the router can string a large net's far pins along a
# chain of series wire: rel-3's scan-enable leaf of 86 pins and rel-4's net12989 (a BUFx10 to 103 pins) met the
# slew limit at global route and missed it once routed (0.39 ns at SS; 0.352 ns in rel-4's swap round). The flow's
# repair splits every net over 32 sinks. Sign-off sets no fanout limit.
set_max_fanout 32 [current_design]

# MACRO HOLD MARGIN (implementation flow only)
# Hold into a macro's inputs lost 21 ps from the flow's last repair to the extracted sign-off at FF (run rel-3:
# repair aimed 30 ps above the limit, and a path into a store macro's write data kept 8.6 ps), against about 13 ps
# on paths between registers (run rel-2: a 20 ps aim left 7.0 ps in bist and shift). So the flow's repair aims
# macro_hold_margin more above the limit on every path into a macro, and the flow's hold margin stays 20 ps for the
# rest: the macros' clock pins carry that much more hold uncertainty than the clock, and the clock's own setup
# uncertainty, since a pin's uncertainty replaces the clock's. The sign-off modes do not read this file.
set macro_hold_margin 20.0
set macro_clock_pins 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach name {clk rclk wclk} {
        set pin [get_pins -quiet "[get_full_name $cell]/$name"]
        if {[llength $pin]} {
            set_clock_uncertainty -setup $clk_setup_uncertainty $pin
            set_clock_uncertainty -hold [expr {$clk_hold_uncertainty + $macro_hold_margin}] $pin
            incr macro_clock_pins
        }
    }
}
# 16 store and 2 tracker macros with one clock pin, 2 register files with a read and a write clock
if {$macro_clock_pins != 22} {
    error "hqs_flow.sdc: expected 22 macro clock pins, found $macro_clock_pins"
}
