# Unit test of the scan-enable leaf grouping (hqs_se_groups in flow/scan_stitch.tcl) on flops made up here.
# usage: tclsh tests/scan/se_groups.tcl [limit|axis]
# The procedure is read from the flow script itself, not copied. With a mutant named, the procedure is changed
# before it is defined, and the test must then fail (make se-groups-selftest): "limit" doubles the group limit,
# "axis" halves a group across its shorter side instead of its longer one.
set here [file dirname [info script]]
set source [file join $here .. .. flow scan_stitch.tcl]
set mutant [lindex $argv 0]

# Each procedure's text, from its first line to the line that completes it.
proc read_proc {file name} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set start [lsearch -regexp $lines "^proc $name "]
    if {$start < 0} {
        error "$file has no procedure $name"
    }
    set text ""
    foreach line [lrange $lines $start end] {
        append text $line \n
        if {[info complete $text]} {
            return $text
        }
    }
    error "$file: procedure $name does not end"
}
set groups_text [read_proc $source hqs_se_groups]
switch -- $mutant {
    "" {}
    limit { set pattern {<= \$limit}; set replacement {<= 2 * $limit} }
    axis { set pattern {\? 0 : 1}; set replacement {? 1 : 0} }
    default { error "no mutant $mutant: limit or axis" }
}
if {$mutant ne ""} {
    set count [regsub $pattern $groups_text $replacement groups_text]
    if {$count != 1} {
        error "mutant $mutant matched $count places in hqs_se_groups, not one"
    }
}
eval $groups_text

# MADE-UP FLOPS
# An instance is a command that answers getLocation and getName, as an odb instance does.
set made 0
proc flop {x y} {
    global made
    set name flop_[incr made]
    proc $name {method} [format {
        switch -- $method {
            getLocation { return {%d %d} }
            getName { return %s }
            default { error "flop: no method $method" }
        }
    } $x $y $name]
    return $name
}

# 0 to n - 1
proc range {n} {
    set values {}
    for {set i 0} {$i < $n} {incr i} {
        lappend values $i
    }
    return $values
}

set failures 0
proc check {name ok detail} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

# Every flop in exactly one group, no group over the limit, and no more groups than halving needs.
proc check_groups {name insts limit} {
    set groups [hqs_se_groups $insts $limit]
    set sizes [lmap group $groups { llength $group }]
    set all [lsort [concat {*}$groups]]
    check "$name/partition" [expr {$all eq [lsort $insts] && [llength [lsort -unique $all]] == [llength $insts]}] \
        "[llength $insts] flops in [llength $groups] groups"
    check "$name/limit" [expr {[tcl::mathfunc::max {*}$sizes] <= $limit}] "largest group [tcl::mathfunc::max {*}$sizes], limit $limit"
    check "$name/nonempty" [expr {[tcl::mathfunc::min {*}$sizes] > 0}] "smallest group [tcl::mathfunc::min {*}$sizes]"
    # Halving stops at the first level where every part fits, so the groups number at most twice the least.
    set least [expr {([llength $insts] + $limit - 1) / $limit}]
    check "$name/count" [expr {[llength $groups] >= $least && [llength $groups] <= 2 * $least}] \
        "[llength $groups] groups for at least $least"
    return $groups
}

# Groups that lie along one axis: the coordinate ranges of the groups must not overlap.
proc check_bands {name groups axis} {
    set ranges {}
    foreach group $groups {
        set values [lmap inst $group { lindex [$inst getLocation] $axis }]
        lappend ranges [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set ranges [lsort -integer -index 0 $ranges]
    set overlap 0
    for {set i 1} {$i < [llength $ranges]} {incr i} {
        if {[lindex $ranges $i 0] < [lindex $ranges [expr {$i - 1}] 1]} {
            incr overlap
        }
    }
    check "$name/bands" [expr {$overlap == 0}] "[llength $ranges] groups, $overlap overlapping ranges along [lindex {x y} $axis]"
}

# CASES
# At or under the limit: one group, the flops as given.
set few [lmap i [range 5] { flop [expr {$i * 540}] 0 }]
set one [hqs_se_groups $few 24]
check few/one [expr {[llength $one] == 1 && [lindex $one 0] eq $few}] "[llength $one] group of [llength [lindex $one 0]]"
set exact [lmap i [range 24] { flop [expr {$i * 270}] 1080 }]
check exact/one [expr {[llength [hqs_se_groups $exact 24]] == 1}] "24 flops at a limit of 24"

# A row of 100 flops 12 um wide and 1 um tall splits along x into bands.
set row [lmap i [range 100] { flop [expr {$i * 120}] [expr {($i % 4) * 270}] }]
check_bands row [check_groups row $row 24] 0

# A column, 2 um wide and 50 um tall, splits along y.
set column [lmap i [range 60] { flop [expr {($i % 3) * 500}] [expr {$i * 830}] }]
check_bands column [check_groups column $column 16] 1

# rel-3's worst leaf: 86 flops in 12 x 8 um, at random places (fixed seed), and a full 25 um tile of 300.
expr {srand(11)}
set cluster [lmap i [range 86] { flop [expr {int(rand() * 12000)}] [expr {int(rand() * 8000)}] }]
check_groups cluster $cluster 24
set tile [lmap i [range 300] { flop [expr {int(rand() * 25000)}] [expr {int(rand() * 25000)}] }]
check_groups tile $tile 24

# Equal places: 50 flops on one point still split by name.
set stack [lmap i [range 50] { flop 5000 5000 }]
check_groups stack $stack 24

# The order of the input does not change the groups.
set shuffled [lmap item [lsort -index 0 [lmap inst $cluster { list [expr {rand()}] $inst }]] { lindex $item 1 }]
set a [lmap group [hqs_se_groups $cluster 24] { lsort $group }]
set b [lmap group [hqs_se_groups $shuffled 24] { lsort $group }]
check order [expr {$a eq $b}] "the same [llength $a] groups from the flops in another order"

set tag [expr {$mutant ne "" ? " (mutant $mutant)" : ""}]
if {$failures} {
    puts "SE GROUPS FAIL: $failures checks failed$tag"
    exit 1
}
puts "SE GROUPS PASS$tag"
