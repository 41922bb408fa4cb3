# RELEASE 1.2 EDIT
# On release 1.1's final database (HQS_ECO2_INPUT): the changes of eco/eco2/rtl.patch as gates, a new register and
# moved pins, with every other cell locked. The procedures below the LOAD section repeat those of
# flow/eco1_edit.tcl, which stays as release 1.1 built it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HQS_ECO2_INPUT) $::env(HQS_ECO2_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(HQS_ECO2_SPEF)]} {
    read_spef -corner slow $::env(HQS_ECO2_SPEF)
    read_spef -corner fast $::env(HQS_ECO2_SPEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of the change: RVT at the smallest drive that the flow allows, and a larger buffer or inverter where one
# takes over more than eight loads. The new register is the scan flop of the release's other registers.
set inverter_cell INVx1_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R
set strong_inverter_cell INVx3_ASAP7_75t_R
set strong_buffer_cell BUFx4_ASAP7_75t_R
set or2_cell OR2x2_ASAP7_75t_R
set nand2_cell NAND2x1_ASAP7_75t_R
set nor2_cell NOR2x1_ASAP7_75t_R
set and2_cell AND2x2_ASAP7_75t_R
set ao21_cell AO21x1_ASAP7_75t_R
set aoi21_cell AOI21x1_ASAP7_75t_R
set flop_cell SDFHx1_ASAP7_75t_L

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
    if {![dict exists $::registers $name]} { error "eco2: no register $name" }
    return [dict get $::registers $name]
}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco2: no instance $name" }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "eco2: [$inst getName] drives no net"
}

proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend iterms $iterm }
    }
    return $iterms
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc inverting {inst} {
    return [regexp {^INV} [[$inst getMaster] getName]]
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
            lappend loads {*}[gate_loads [output_net $inst] [expr {$polarity ^ [inverting $inst]}]]
        } else {
            lappend loads [list $iterm $polarity]
        }
    }
    return $loads
}

# The gate or register behind a net through buffers and inverters, as {instance polarity}, or {port polarity} for
# a net that a port drives: the polarity counts the inverters between its output and the net.
proc source_of {net} {
    set polarity 0
    while 1 {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            if {[llength [$net getBTerms]]} { return [list port $polarity] }
            error "eco2: [$net getName] has no driver"
        }
        set inst [$iterm getInst]
        if {[sequential $inst] || ![buffer $inst]} { return [list $inst $polarity] }
        set polarity [expr {$polarity ^ [inverting $inst]}]
        set net [[lindex [input_iterms $inst] 0] getNet]
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slack_at {iterm} {
    set pin [get_pins [pin_name $iterm]]
    return [format "setup %.1f ps, hold %.1f ps" [get_property $pin slack_max] [get_property $pin slack_min]]
}

set added {}
set removed {}
set changed [dict create]
# A net that gained or lost a pin is routed again; the supply nets are the grid's special wires and stay.
proc mark {net} {
    if {[$net getSigType] in {POWER GROUND}} return
    dict set ::changed [$net getName] $net
}

# A gate takes its output net's name with u_ in front, since a Verilog module may not use one name twice.
proc add_gate {master name location} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [string map {eco2_ eco2_u_} $name]]
    if {$inst eq "NULL"} { error "eco2: cannot create $name" }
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

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [location_of [$iterm getInst]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A gate leaves the netlist: its pins' nets are routed again.
proc remove_gate {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            mark $net
            $iterm disconnect
        }
    }
    lappend ::removed [$inst getName]
    odb::dbInst_destroy $inst
}

# RESET ROOTS
# Each reset synchronizer's output is a gate that selects, by test_mode, between the reset pin and the QN of the
# second plain stage (rtl/hqs_reset_sync.sv). Synthesis makes it an AOI21 whose output is the reset itself.
proc reset_root {scope} {
    set qn [[register "$scope.hold\[1\]"] findITerm QN]
    set roots {}
    foreach load [gate_loads [$qn getNet]] {
        lassign $load iterm polarity
        if {[sequential [$iterm getInst]]} continue
        lappend roots [$iterm getInst]
    }
    if {[llength $roots] != 1 || ![string match AOI21* [[[lindex $roots 0] getMaster] getName]]} {
        error "eco2: $scope.hold\[1\] does not drive one AOI21: [lmap inst $roots {$inst getName}]"
    }
    return [lindex $roots 0]
}
set core_reset [reset_root u_core_reset]
set apb_reset [reset_root u_apb_reset]

# A net's relation to a reset: 1 if it carries the reset, 0 if its complement, -1 if neither.
proc reset_polarity {net root} {
    lassign [source_of $net] inst polarity
    if {$inst ne $root} { return -1 }
    return [expr {1 - $polarity}]
}

# DROPPED RESET TERMS
# A two-input gate that combines a signal with a reset, where the change removes the reset: the reset input must be
# the non-controlling one when the reset is off (the reset itself on OR2 and NOR2, its complement on AND2 and NAND2),
# so the gate then passes the signal, inverted or not. When every register input that the gate reaches is one that
# the change names (allowed, as glob patterns), the gate is replaced at its place by a buffer or an inverter of the
# signal, which drives its output net. Otherwise the gate stays for its other loads, and the target pin alone takes
# a new buffer or inverter of the signal, in the polarity that it saw, and a driver left without loads goes.
proc drop_reset_term {target root what name allowed} {
    lassign [source_of [$target getNet]] gate polarity
    set master [[$gate getMaster] getName]
    if {![regexp {^(OR2|NOR2|AND2|NAND2)x} $master -> kind]} {
        error "eco2: $what comes from [$gate getName] ($master), not a two-input gate"
    }
    set signal {}
    set reset_inputs 0
    foreach iterm [input_iterms $gate] {
        set relation [reset_polarity [$iterm getNet] $root]
        if {$relation < 0} {
            lappend signal [$iterm getNet]
        } elseif {$relation != ($kind in {OR2 NOR2})} {
            error "eco2: $what: [pin_name $iterm] carries the reset in the controlling polarity"
        } else {
            incr reset_inputs
        }
    }
    if {$reset_inputs != 1 || [llength $signal] != 1} {
        error "eco2: $what: [$gate getName] has $reset_inputs reset inputs"
    }
    set inverts [expr {$kind in {NOR2 NAND2}}]
    set output [output_net $gate]
    set others {}
    foreach pin [reach $output] {
        set known 0
        foreach pattern $allowed {
            if {[string match $pattern $pin]} { set known 1 }
        }
        if {!$known} { lappend others $pin }
    }
    if {[llength $others] == 0} {
        puts "eco2: $what: [$gate getName] ($master) loses its reset input"
        set location [location_of $gate]
        remove_gate $gate
        set replacement [add_gate [expr {$inverts ? $::inverter_cell : $::buffer_cell}] $name $location]
        connect $replacement A [lindex $signal 0]
        connect $replacement Y $output
        return $replacement
    }
    # The gate's loads, through buffers and inverters as long as a buffer's loads reach both kinds of pin: each load
    # that reaches only allowed pins moves, with the buffers behind it, to a new driver of the signal, one for each
    # polarity; those that reach none stay.
    set moves [dict create]
    set pending [list [list $output 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net seen
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pins [expr {[sequential $inst] ? [list "[rtl_name [$inst getName]]/[[$iterm getMTerm] getName]"] : \
                [reach [output_net $inst]]}]
            set inside 0
            foreach pin $pins {
                foreach pattern $allowed {
                    if {[string match $pattern $pin]} { incr inside; break }
                }
            }
            if {$inside == 0} continue
            if {$inside == [llength $pins]} {
                dict lappend moves $seen $iterm
            } elseif {![sequential $inst] && [buffer $inst]} {
                lappend pending [list [output_net $inst] [expr {$seen ^ [inverting $inst]}]]
            } else {
                error "eco2: $what: [pin_name $iterm] reaches allowed and other pins: $pins"
            }
        }
    }
    if {[dict size $moves] == 0} { error "eco2: $what: no load of [$gate getName] reaches the allowed pins" }
    puts "eco2: $what: [$gate getName] ($master) also reaches [lrange $others 0 3], so its loads that reach\
        only $allowed take the signal alone"
    set replacements {}
    dict for {seen iterms} $moves {
        set net_name [expr {[dict size $moves] > 1 ? "${name}_$seen" : $name}]
        set strong [expr {[llength $iterms] > 8 ? "strong_" : ""}]
        set replacement [add_gate [set ::${strong}[expr {$inverts ^ $seen ? "inverter_cell" : "buffer_cell"}]] \
            $net_name [place_of $iterms]]
        set net [add_net $net_name]
        connect $replacement A [lindex $signal 0]
        connect $replacement Y $net
        foreach iterm $iterms {
            puts "eco2: $what: [pin_name $iterm] moves to $net_name"
            move_load $iterm $net
        }
        lappend replacements $replacement
    }
    remove_dead $output
    return [lindex $replacements 0]
}

# Buffers and inverters behind a net that are left without loads go, with their output nets.
proc remove_dead {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential $inst] || ![buffer $inst]} continue
        set out [output_net $inst]
        remove_dead $out
        set loads 0
        foreach load [$out getITerms] {
            if {[$load isInputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$out getBTerms]] == 0} {
            puts "eco2: [$inst getName] is left without loads and goes"
            remove_gate $inst
            dict unset ::changed [$out getName]
            odb::dbNet_destroy $out
        }
    }
}

# RESPONSE GATE
# The clock gate of core_rdata and core_err opens only when an access ends (enable finish, no reset term).
set response_icg [instance "u_apb_regs.u_response_gate.u_icg"]
drop_reset_term [$response_icg findITerm ENA] $core_reset "response gate enable" eco2_response_enable \
    [list "u_apb_regs.u_response_gate.u_icg/ENA"]

# BIST RESULT GATE
# The clock gate of the BIST results opens only at the end of a run (enable end_q, no reset term).
set result_icg [instance "u_mbist.u_result_gate.u_icg"]
drop_reset_term [$result_icg findITerm ENA] $core_reset "BIST result gate enable" eco2_result_enable \
    [list "u_mbist.u_result_gate.u_icg/ENA"]

# BIST DONE
# done leaves the result gate for the ungated core clock of end_q, with done <= ~rst & (done | end_q): a NAND2 of
# the two QN outputs, and an AND2 with the complement of the reset that its D had before.
set done [register "u_mbist.done"]
set end_q [register "u_mbist.bist_end"]
set done_d [$done findITerm D]
set done_reset [$done_d getNet]
if {[reset_polarity $done_reset $core_reset] != 0} {
    error "eco2: u_mbist.done/D is not the core reset's complement"
}
puts "eco2: done, [pin_name $done_d]: [slack_at $done_d]"
set done_or_end [add_gate $nand2_cell "eco2_done_or_end" [place_of [list [$done findITerm QN] [$end_q findITerm QN]]]]
set done_or_end_net [add_net "eco2_done_or_end"]
connect $done_or_end A [[$done findITerm QN] getNet]
connect $done_or_end B [[$end_q findITerm QN] getNet]
connect $done_or_end Y $done_or_end_net
set done_next [add_gate $and2_cell "eco2_done_next" [place_of [list $done_d]]]
set done_next_net [add_net "eco2_done_next"]
connect $done_next A $done_reset
connect $done_next B $done_or_end_net
connect $done_next Y $done_next_net
move_load $done_d $done_next_net
set core_clock [[$end_q findITerm CLK] getNet]
lassign [source_of $core_clock] clock_driver clock_polarity
if {$clock_driver ne "port" || $clock_polarity} {
    error "eco2: end_q's clock net [$core_clock getName] is not an ungated leaf of clk"
}
move_load [$done findITerm CLK] $core_clock
puts "eco2: done moves to [$core_clock getName]"

# done's scan successor stays behind the BIST result gate, whose branch of the tree arrives later than the ungated
# leaf, so the scan link from done's QN missed hold by 9.3 ps at FF in every mode (run eco2-2). The link takes a chain
# of three more buffers of the slowest flavour at the successor's scan input; done's other loads are as before.
set hold_buffers 3
set links {}
foreach load [gate_loads [[$done findITerm QN] getNet]] {
    set iterm [lindex $load 0]
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend links $iterm }
}
if {[llength $links] != 1} { error "eco2: done's QN reaches [llength $links] scan inputs" }
set link [lindex $links 0]
set source [$link getNet]
for {set stage 1} {$stage <= $hold_buffers} {incr stage} {
    set delay [add_gate $buffer_cell "eco2_done_scan_$stage" [place_of [list $link]]]
    set delayed [add_net "eco2_done_scan_$stage"]
    connect $delay A $source
    connect $delay Y $delayed
    set source $delayed
}
move_load $link $source
puts "eco2: done's scan link to [pin_name $link] through $hold_buffers buffers"

# RESULT COPY
# The pclk copy of the BIST results is cleared by ~core_up alone, no longer by the APB reset: the OR2 that joined
# them becomes a buffer of the synchronizer's QN (~core_up).
set p_done [register "u_apb_regs.p_done"]
set up_sync [register "u_apb_regs.u_pclk_sync.q\[2\]"]
set busy_sync [register "u_apb_regs.u_pclk_sync.q\[1\]"]
set done_sync [register "u_apb_regs.u_pclk_sync.q\[0\]"]
set up_n [[$up_sync findITerm QN] getNet]
set busy_n [[$busy_sync findITerm QN] getNet]
set done_n [[$done_sync findITerm QN] getNet]
set clear [drop_reset_term [$p_done findITerm D] $apb_reset "result copy clear" eco2_copy_clear \
    [list "u_apb_regs.p_done/D" "u_apb_regs.p_pass/D" "u_apb_regs.p_fail*/D" "u_apb_regs.p_cycles*/D" \
    "u_apb_regs.u_result_gate.u_icg/ENA"]]
if {[source_of [[$clear findITerm A] getNet]] ne [list $up_sync 0]} {
    error "eco2: the result copy's clear keeps [[[$clear findITerm A] getNet] getName], not ~core_up"
}

# STATUS LOADS
# The STATUS multiplexer's inputs behind the synchronized busy flag, p_done and p_pass: each gate input that leads
# only to its apb_prdata bit. Found before the new gates load the same nets.
proc status_loads {net bit what} {
    set found {}
    set target "u_apb_regs.apb_prdata\[$bit\]/D"
    foreach load [gate_loads $net] {
        lassign $load iterm polarity
        if {[sequential [$iterm getInst]]} continue
        set targets [reach [output_net [$iterm getInst]]]
        if {$target ni $targets} continue
        if {[llength $targets] != 1} {
            error "eco2: $what reaches $target through [pin_name $iterm] and also $targets"
        }
        lappend found $load
        puts "eco2: STATUS \[$bit\] ($what), [pin_name $iterm]: [slack_at $iterm]"
    }
    if {[llength $found] == 0} { error "eco2: $what does not reach $target" }
    return $found
}
set p_pass [register "u_apb_regs.p_pass"]
set busy_loads [status_loads $busy_n 1 "core_busy"]
set done_loads [status_loads [[$p_done findITerm QN] getNet] 2 "p_done"]
set pass_loads [status_loads [[$p_pass findITerm QN] getNet] 3 "p_pass"]

# P_BUSY
# p_busy <= core_up & (core_busy | (p_busy & ~core_done)), which is the RTL's core_up & (core_busy | (p_busy & ~copy))
# with copy = core_up & core_done & ~core_busy: an OR2 of ~p_busy and core_done (an inverter on the done flag's QN),
# and an AOI21 with ~core_busy and ~core_up. A scan flop on the busy synchronizer's clock net, with the name that
# synthesis gives it.
set near_sync [place_of [list [$up_sync findITerm QN] [$busy_sync findITerm QN] [$done_sync findITerm QN]]]
set p_busy [odb::dbInst_create $block [[ord::get_db] findMaster $flop_cell] "u_apb_regs.p_busy\$_DFF_P_"]
if {$p_busy eq "NULL"} { error "eco2: cannot create p_busy" }
lappend added [list $p_busy $near_sync]
set p_busy_n [add_net "eco2_p_busy_n"]
connect $p_busy QN $p_busy_n
connect $p_busy CLK [[$busy_sync findITerm CLK] getNet]
set done_true [add_gate $inverter_cell "eco2_core_done" $near_sync]
set done_true_net [add_net "eco2_core_done"]
connect $done_true A $done_n
connect $done_true Y $done_true_net
set kept [add_gate $or2_cell "eco2_p_busy_kept_n" $near_sync]
set kept_net [add_net "eco2_p_busy_kept_n"]
connect $kept A $p_busy_n
connect $kept B $done_true_net
connect $kept Y $kept_net
set next [add_gate $aoi21_cell "eco2_p_busy_next" $near_sync]
set next_net [add_net "eco2_p_busy_next"]
connect $next A1 $busy_n
connect $next A2 $kept_net
connect $next B $up_n
connect $next Y $next_net
connect $p_busy D $next_net

# STATUS [3:1]
# status_busy = (core_busy | p_busy) & core_up, status_done = p_done & core_up, status_pass = p_pass & core_up, in the
# polarity that each multiplexer input saw before: ~status_busy = AO21(~core_busy, ~p_busy, ~core_up) and
# ~status_x = OR2(~x, ~core_up), or their AOI21 and NOR2 for a true input.
proc status_gate {loads name cells inputs} {
    foreach polarity {0 1} {
        set iterms {}
        foreach load $loads {
            lassign $load iterm seen
            if {$seen == $polarity} { lappend iterms $iterm }
        }
        if {[llength $iterms] == 0} continue
        set net_name [expr {$polarity ? "eco2_$name" : "eco2_${name}_n"}]
        set gate [add_gate [lindex $cells $polarity] $net_name [place_of $iterms]]
        set net [add_net $net_name]
        foreach {pin source} $inputs {
            connect $gate $pin $source
        }
        connect $gate Y $net
        foreach iterm $iterms {
            move_load $iterm $net
        }
    }
}
status_gate $busy_loads status_busy [list $ao21_cell $aoi21_cell] [list A1 $busy_n A2 $p_busy_n B $up_n]
status_gate $done_loads status_done [list $or2_cell $nor2_cell] [list A [[$p_done findITerm QN] getNet] B $up_n]
status_gate $pass_loads status_pass [list $or2_cell $nor2_cell] [list A [[$p_pass findITerm QN] getNet] B $up_n]

# SCAN
# p_busy joins chain 15, the pclk chain, between the two neighbours where it adds the least wire, and never right
# after a synchronizer's first stage. It takes its successor's scan input net and SE net, and the successor takes
# p_busy's QN. The chain list is written again with the new stage, and every later stage of the chain counts one
# more inversion, since an SDFH stage inverts.
set chains_in [open $::env(HQS_ECO2_CHAINS_IN)]
set header [gets $chains_in]
set rows {}
while {[gets $chains_in line] >= 0} {
    if {$line ne ""} { lappend rows [split $line ","] }
}
close $chains_in
set chain 15
set members {}
foreach row $rows {
    if {[lindex $row 0] == $chain} { lappend members $row }
}
if {[llength $members] < 2} { error "eco2: chain $chain has [llength $members] stages" }
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set best {}
for {set i 0} {$i < [llength $members] - 1} {incr i} {
    set from [instance [lindex [lindex $members $i] 2]]
    set to [instance [lindex [lindex $members [expr {$i + 1}]] 2]]
    if {[regexp {\.(stage1(\[[0-9]+\])?|hold\[0\]|release_n\[0\])$} [rtl_name [$from getName]]]} continue
    set cost [expr {[distance [location_of $from] $near_sync] + [distance $near_sync [location_of $to]] \
        - [distance [location_of $from] [location_of $to]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $i $from $to]
    }
}
lassign $best cost index from to
set to_si [$to findITerm SI]
connect $p_busy SI [$to_si getNet]
connect $p_busy SE [[$to findITerm SE] getNet]
move_load $to_si $p_busy_n
puts [format "eco2: p_busy joins chain %d after %s, before %s (%.1f um more wire)" $chain [$from getName] \
    [$to getName] [expr {double($cost) / $dbu}]]
set chains_out [open $::env(HQS_ECO2_CHAINS_OUT) w]
puts $chains_out $header
set position 0
foreach row $rows {
    lassign $row row_chain row_position row_name row_clock row_inversions
    if {$row_chain != $chain} {
        puts $chains_out [join $row ","]
        continue
    }
    incr position
    if {$row_name eq [$to getName]} {
        puts $chains_out [join [list $chain $position [$p_busy getName] pclk $row_inversions] ","]
        incr position
        set shifted 1
    }
    if {[info exists shifted]} { incr row_inversions }
    puts $chains_out [join [list $chain $position $row_name $row_clock $row_inversions] ","]
}
close $chains_out

# PLACEMENT
# New cells start at the middle of the pins they serve and are legalized alone: every other cell is locked. Clock
# wires on M1 and M2, widened by 0.04 um, are blocked for them meanwhile, as in release 1.1.
remove_fillers
foreach entry $added {
    lassign $entry inst location
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set new_insts [lmap entry $added {lindex $entry 0}]

# Shapes of a net's wire on the given layers, as {layer xMin yMin xMax yMax}, a via on its bottom layer
proc wire_boxes {net layers} {
    set boxes {}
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
            if {[$layer getName] ni $layers} continue
            lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

set margin [expr {$dbu * 4 / 100}]
set keepouts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    foreach box [wire_boxes $net {M1 M2}] {
        lassign $box layer x1 y1 x2 y2
        lappend keepouts [odb::dbBlockage_create $block [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
            [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
}
puts "eco2: [llength $keepouts] clock shapes on M1 and M2 blocked for the new cells"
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
    puts [format "eco2: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# NETS BESIDE THE NEW REGISTER AND THE CHANGED CLOCK NETS
# flow/eco_hold_wires.py frees the nets that pass within 0.04 um of a new gate's pins on M1 or M2, for the gates
# that its --pins-of names (eco2_u_*). The new register keeps its synthesis name, so the same rule is applied to its
# pins here: such a net loses its wires and is routed again, and a clock net there stops the script.
# The router keeps only a layer's own spacing from a held (special) wire, while a clock net with a non-default rule
# asks for twice that. So a signal net with a shape on M2 or above within the changed clock net's spacing (the
# rule's, or the layer's for a net without one) and 0.1 um of its old wires, on the same layer, is routed again with
# it. The three clock nets that this change routes again are leaves, which carry no rule in this tree, so the 95
# signal nets that this frees beside them (run eco2-3) keep the layer's spacing from them, as the held wires would
# have: the freeing is needed only for a changed clock net with a rule. flow/ndr_spacing.py measures the result.
set pin_boxes {}
foreach iterm [$p_busy getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend pin_boxes [list M1 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lappend pin_boxes [list M2 {*}[lrange [lindex $pin_boxes end] 1 end]]
}
set tech [[ord::get_db] getTech]
set bin [expr {2 * $dbu}]
set near_bins [dict create]
proc add_near {layer x1 y1 x2 y2 kind} {
    for {set column [expr {$x1 / $::bin}]} {$column <= $x2 / $::bin} {incr column} {
        for {set row [expr {$y1 / $::bin}]} {$row <= $y2 / $::bin} {incr row} {
            dict lappend ::near_bins [list $layer $column $row] [list $x1 $y1 $x2 $y2 $kind]
        }
    }
}
foreach box $pin_boxes {
    add_near {*}$box pin
}
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} { lappend routing_layers [$layer getName] }
}
set clock_reach [dict create]
dict for {name net} $changed {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set rule [$net getNonDefaultRule]
    foreach layer_name $routing_layers {
        set layer [$tech findLayer $layer_name]
        set spacing [$layer getSpacing]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
            set spacing [[$rule getLayerRule $layer] getSpacing]
        }
        dict set clock_reach [$net getName] $layer_name [expr {$spacing + $dbu / 10}]
    }
    foreach box [wire_boxes $net $routing_layers] {
        lassign $box layer x1 y1 x2 y2
        set reach [dict get $clock_reach [$net getName] $layer]
        add_near $layer [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}] clock
    }
}
set freed_pin {}
set freed_clock {}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} continue
    set kinds {}
    foreach box [wire_boxes $net [concat M1 $routing_layers]] {
        lassign $box layer x1 y1 x2 y2
        for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
            for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
                if {![dict exists $near_bins [list $layer $column $row]]} continue
                foreach near [dict get $near_bins [list $layer $column $row]] {
                    lassign $near a1 b1 a2 b2 kind
                    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { dict set kinds $kind 1 }
                }
            }
        }
    }
    if {[dict exists $kinds pin]} {
        if {[$net getSigType] eq "CLOCK"} {
            error "eco2: clock net [$net getName] passes within 0.04 um of a pin of p_busy"
        }
        lappend freed_pin [$net getName]
        mark $net
    } elseif {[dict exists $kinds clock] && [$net getSigType] ne "CLOCK"} {
        lappend freed_clock [$net getName]
        mark $net
    }
}
puts "eco2: [llength $freed_pin] nets beside p_busy's pins routed again: $freed_pin"
puts "eco2: [llength $freed_clock] signal nets beside the changed clock nets' wires routed again with them"

# PIN ACCESS
# Computed here for every cell, before the routed nets are held as fixed shapes for the route, so that no held wire
# hides an access point of a pin.
pin_access

# CHANGED NETS
# Every net that gained or lost a pin loses its wires and guides, and is routed again: among them the clock nets
# that gained p_busy and done, and the BIST result gate's clock net that lost done.
set names [lsort [dict keys $changed]]
set clock_names {}
foreach name $names {
    set net [dict get $changed $name]
    if {[$net getSigType] eq "CLOCK"} { lappend clock_names $name }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
set listing [open $::env(RESULTS_DIR)/eco2_changed_nets.txt w]
puts $listing [join $names "\n"]
close $listing
puts "eco2: [llength $new_insts] cells added, [llength $removed] removed ($removed), [llength $names] nets to route,\
    of them clock nets: $clock_names"
orfs_write_db $::env(RESULTS_DIR)/eco2_placed.odb
