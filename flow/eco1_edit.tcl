# LOAD
# Release 1.0's final database (HQS_ECO1_INPUT) with its extracted parasitics for the slack readings.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HQS_ECO1_INPUT) $::env(HQS_ECO1_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(HQS_ECO1_SPEF)
read_spef -corner fast $::env(HQS_ECO1_SPEF)
set block [ord::get_db_block]

# Gates of the change. The enable gating has at least 486 ps of setup slack (read below), so it takes RVT. The
# clear compare lies on a single-cycle path from the doorbell index registers through the QSTATUS multiplexer to
# the overrun flags, which missed by 17 ps at SS in RVT and LVT x1 gates (run eco1-2), so it takes SLVT in larger
# drives. The RVT XNOR2 would also lack fast-corner arcs (STA-1111).
set inverter_cell INVx1_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R
set or2_cell OR2x2_ASAP7_75t_R
set and2_cell AND2x2_ASAP7_75t_R
set xnor_cell XNOR2x2_ASAP7_75t_SL
set or4_cell OR4x2_ASAP7_75t_SL
set or3_cell OR3x4_ASAP7_75t_SL

# REGISTERS BY RTL NAME
# The database escapes the brackets of bus bits in names, which the RTL names here leave out.
proc rtl_name {name} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] {} name
    return $name
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {\$_[A-Z0-9_]+_$} [$inst getName]]} {
        dict set registers [rtl_name [$inst getName]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco1: no register $name" }
    return [dict get $::registers $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "eco1: [$inst getName] drives no net"
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers that a net reaches through logic, as INSTANCE/PIN, with the instance named as in the RTL.
set reach_memo [dict create]
proc reach {net} {
    set key [$net getName]
    if {[dict exists $::reach_memo $key]} { return [dict get $::reach_memo $key] }
    dict set ::reach_memo $key {}
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential $inst]} {
            lappend found "[rtl_name [$inst getName]]/[[$iterm getMTerm] getName]"
        } else {
            lappend found {*}[reach [output_net $inst]]
        }
    }
    set found [lsort -unique $found]
    dict set ::reach_memo $key $found
    return $found
}

# Gate inputs behind a register's output, through buffers and inverters: each as {iterm polarity}, the polarity
# counted in inverters from the register's QN.
proc gate_loads {net {polarity 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![sequential $inst] && [buffer $inst]} {
            set inverts [regexp {^INV} [[$inst getMaster] getName]]
            lappend loads {*}[gate_loads [output_net $inst] [expr {$polarity ^ $inverts}]]
        } else {
            lappend loads [list $iterm $polarity]
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slack_at {iterm} {
    set pin [get_pins [pin_name $iterm]]
    return [format "setup %.1f ps, hold %.1f ps" [get_property $pin slack_max] [get_property $pin slack_min]]
}

set added {}
set changed [dict create]
proc mark {net} { dict set ::changed [$net getName] $net }

# A gate takes its output net's name with u_ in front, since a Verilog module may not use one name twice.
proc add_gate {master name location} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [string map {eco1_ eco1_u_} $name]]
    if {$inst eq "NULL"} { error "eco1: cannot create $name" }
    lappend ::added [list $inst $location]
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    mark $net
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    mark $net
}

proc move_load {iterm net} {
    mark [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    mark $net
}

proc place_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# SERVE
# serve = enable & ~overrun feeds both branches of the eligible bit: the ordinary check and the granted-queue
# multiplexer of the refill branch. The enable register's gate inputs that reach only eligible bits are moved to the
# gated value; the descriptor read-back and the BIST start check keep the enable itself. A load that sees ~enable
# takes ~serve = ~enable | overrun (an inverter on the overrun register's QN and an OR2); one that sees enable takes
# serve = enable & ~overrun (an AND2 with the QN). The QN reaches them through a BUFx2 beside the register: the
# register is an SDFHx1, and driving the new gates across the queue's logic itself took its net to 0.312 ns of the
# 0.32 ns slew limit at SS (run eco1-3), where release 1.0 had 0.299 ns at worst.
set queues 0
set moved_loads 0
while {[dict exists $registers "u_descriptors.enable\[$queues\]"]} {
    set q $queues
    incr queues
    set enable [register "u_descriptors.enable\[$q\]"]
    set overrun [register "u_queue_state.overrun\[$q\]"]
    set overrun_qn [$overrun findITerm QN]
    set repeater [add_gate $buffer_cell "eco1_overrun_n_$q" [place_of [list $overrun_qn]]]
    set overrun_n [add_net "eco1_overrun_n_$q"]
    connect $repeater A [$overrun_qn getNet]
    connect $repeater Y $overrun_n
    set groups [dict create]
    foreach load [gate_loads [[$enable findITerm QN] getNet]] {
        lassign $load iterm polarity
        if {[sequential [$iterm getInst]]} continue
        set targets [reach [output_net [$iterm getInst]]]
        set eligible [lsearch -all -inline -glob $targets "u_queue_state.eligible\\\[*\\\]/D"]
        if {[llength $eligible] == 0} continue
        if {[llength $eligible] != [llength $targets]} {
            error "eco1: [pin_name $iterm] of enable\[$q\] reaches eligible bits and [lindex [lsearch -all -inline -not -glob $targets "u_queue_state.eligible*"] 0]"
        }
        dict lappend groups $polarity $iterm
    }
    if {[dict size $groups] == 0} { error "eco1: enable\[$q\] reaches no eligible bit" }
    dict for {polarity iterms} $groups {
        set source [[lindex $iterms 0] getNet]
        foreach iterm $iterms {
            puts "eco1: queue $q, [pin_name $iterm] ([expr {$polarity ? {enable} : {~enable}}]): [slack_at $iterm]"
        }
        if {$polarity == 0} {
            set gate [add_gate $or2_cell "eco1_serve_n_$q" [place_of $iterms]]
            set inverter [add_gate $inverter_cell "eco1_overrun_$q" [place_of [list $overrun_qn [lindex $iterms 0]]]]
            set overrun_true [add_net "eco1_overrun_$q"]
            connect $inverter A $overrun_n
            connect $inverter Y $overrun_true
            connect $gate A $source
            connect $gate B $overrun_true
        } else {
            set gate [add_gate $and2_cell "eco1_serve_$q" [place_of $iterms]]
            connect $gate A $source
            connect $gate B $overrun_n
        }
        set gated [add_net [expr {$polarity ? "eco1_serve_$q" : "eco1_serve_n_$q"}]]
        connect $gate Y $gated
        foreach iterm $iterms {
            move_load $iterm $gated
            incr moved_loads
        }
    }
}
puts "eco1: $queues queues, $moved_loads eligibility loads moved to the gated enable"

# QSTATUS CLEAR
# The clear request reaches each queue's overrun register only when the write data [7:0] equal the selected queue's
# doorbell index, which is the status multiplexer's output status_word[7:0] ahead of status_q. A request register
# drives ~request into gates that all lead to overrun registers; the new root drives ~(request & match) =
# ~request | any bit mismatched in that net, and the register's QN moves to the new root's input. The write data
# registers give ~data on QN, so XNOR(~data, index) is high on a mismatch. The scan chain's next flop stays on the
# register's QN.
set request [register "u_apb_regs.qs_clear_overrun"]
set request_net [[$request findITerm QN] getNet]
set scan_loads {}
foreach load [gate_loads $request_net] {
    lassign $load iterm polarity
    if {[sequential [$iterm getInst]]} {
        if {[[$iterm getMTerm] getName] ne "SI" || [$iterm getNet] ne $request_net} {
            error "eco1: the clear request drives [pin_name $iterm]"
        }
        lappend scan_loads $iterm
        continue
    }
    set targets [reach [output_net [$iterm getInst]]]
    if {[llength [lsearch -all -inline -not -glob $targets "u_queue_state.overrun\\\[*\\\]/D"]]} {
        error "eco1: the clear request reaches [lsearch -all -inline -not -glob $targets "u_queue_state.overrun*"]"
    }
    puts "eco1: clear request, [pin_name $iterm]: [slack_at $iterm]"
}
set mismatches {}
for {set bit 0} {$bit < 8} {incr bit} {
    set data [register "u_apb_regs.desc_wdata\[$bit\]"]
    set status [register "u_queue_state.status_q\[$bit\]"]
    set index_net [[$status findITerm D] getNet]
    if {[string map {\\ ""} [$index_net getName]] ne "u_queue_state.status_word\[$bit\]"} {
        error "eco1: status_q\[$bit\] loads [$index_net getName]"
    }
    puts "eco1: doorbell index bit $bit, [pin_name [$status findITerm D]]: [slack_at [$status findITerm D]]"
    set gate [add_gate $xnor_cell "eco1_clear_mismatch_$bit" [place_of [list [$data findITerm QN] [$status findITerm D]]]]
    set mismatch [add_net "eco1_clear_mismatch_$bit"]
    connect $gate A [[$data findITerm QN] getNet]
    connect $gate B $index_net
    connect $gate Y $mismatch
    lappend mismatches $gate $mismatch
}
set halves {}
foreach half {0 1} {
    set inputs [lrange $mismatches [expr {8 * $half}] [expr {8 * $half + 7}]]
    set gate [add_gate $or4_cell "eco1_clear_mismatch_any_$half" \
        [place_of [lmap {inst net} $inputs {$inst findITerm Y}]]]
    set any [add_net "eco1_clear_mismatch_any_$half"]
    foreach pin {A B C D} {inst net} $inputs {
        connect $gate $pin $net
    }
    connect $gate Y $any
    lappend halves $gate $any
}
set request_n [add_net "eco1_clear_request_n"]
set root [add_gate $or3_cell "eco1_clear_n" [place_of [list [$request findITerm QN] [[lindex $halves 0] findITerm Y]]]]
set request_qn [$request findITerm QN]
move_load $request_qn $request_n
foreach iterm $scan_loads {
    move_load $iterm $request_n
}
connect $root A [lindex $halves 1]
connect $root B [lindex $halves 3]
connect $root C $request_n
connect $root Y $request_net

# PLACEMENT
# New gates start at the middle of the pins they serve and are legalized alone: every other cell is locked.
remove_fillers
set dbu [$block getDbUnitsPerMicron]
foreach entry $added {
    lassign $entry inst location
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set new_insts [lmap entry $added {lindex $entry 0}]

# Clock wires on M1 and M2, widened by 0.04 um, are blocked for the new gates while they are legalized, and the
# blockages are removed after: a net with a shape that close to a new gate's pin would lose its wires and be routed
# again (flow/eco_hold_wires.py, which stops on a clock net there), and the clock tree keeps its wires. Run eco1-3
# routed six clock nets again so.
set margin [expr {$dbu * 4 / 100}]
set keepouts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
        set item [odb::dbWirePathShape]
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [$via getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getName] ni {M1 M2}} continue
            lappend keepouts [odb::dbBlockage_create $block [expr {[$shape xMin] - $margin}] \
                [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
        }
    }
}
puts "eco1: [llength $keepouts] clock shapes on M1 and M2 blocked for the new gates"
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach keepout $keepouts {
    odb::dbBlockage_destroy $keepout
}
check_placement -verbose
global_connect
foreach inst $new_insts {
    set box [$inst getBBox]
    puts [format "eco1: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# PIN ACCESS
# Computed here for every cell, before the routed nets are held as fixed shapes for the route, so that no held wire
# hides an access point of a pin.
pin_access

# CHANGED NETS
# Every net that gained or lost a pin loses its wires and guides, and is routed again.
set names [lsort [dict keys $changed]]
foreach name $names {
    set net [dict get $changed $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
set listing [open $::env(RESULTS_DIR)/eco1_changed_nets.txt w]
puts $listing [join $names "\n"]
close $listing
puts "eco1: [llength $new_insts] cells added, [llength $names] nets to route"
orfs_write_db $::env(RESULTS_DIR)/eco1_placed.odb
