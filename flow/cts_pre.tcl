# CLOCK WIRES
# The platform estimates clock wires at its average layer. The tree is routed on M4 to M7, so it is estimated on M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# Each macro's clock pin is the only load of its collar's clock gate, so the tree builder balances it with the
# registers through that gate. An ICGx1 drives the 25 fF pin with 400 ps of slew, so these gates become ICGx4.
set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set macro_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            set gate [$driver getInst]
            if {[$driver isOutputSignal] && [string match ICGx1_* [[$gate getMaster] getName]]} {
                $gate swapMaster $strong_gate
                incr macro_gates
            }
        }
    }
}
puts "cts_pre: $macro_gates macro clock gates set to ICGx4"
if {$macro_gates != 22} {
    error "cts_pre: expected 22 macro clock gates (20 macros, the register files with two), found $macro_gates"
}
