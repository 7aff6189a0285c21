# ============================================================================
# reset_tree.tcl : buffer trees for the reset nets, placed by load
# ============================================================================

# A reset net is any signal net that drives more reset pins than the fanout
# limit allows. Its loads are split by halves along the wider side of their
# spread, in proportion to the buffers each half needs, until a group fits
# one buffer, and each group gets a buffer at its centre. The buffers' inputs then form the next level, up to the driver.
# Slew repair alone leaves such a net as a chain of buffers, whose last
# loads see the sum of every stage, and timing repair chains the branches
# of a tree again unless its buffers and nets are kept from it.

set reset_pin_names {RESET_B}
set reset_group_size 8
set reset_leaf_buffer  sg13g2_buf_4
set reset_upper_buffer sg13g2_buf_8

proc reset_load_xy {iterm} {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most reset_group_size loads, each a list of {iterm x y}
proc reset_groups {loads} {
    if {[llength $loads] <= $::reset_group_size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set count  [llength $sorted]
    set groups [expr {($count + $::reset_group_size - 1) / $::reset_group_size}]
    set half   [expr {($count * ($groups / 2) + $groups / 2) / $groups}]
    return [concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                   [reset_groups [lrange $sorted $half end]]]
}

proc reset_tree_net {net} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set base   [$net getName]
    set level  0
    set added  0

    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            lappend loads [list $iterm {*}[reset_load_xy $iterm]]
        }
        if {[llength $loads] <= $::reset_group_size} {
            break
        }

        set master_name [expr {$level == 0 ? $::reset_leaf_buffer : $::reset_upper_buffer}]
        set master [$db findMaster $master_name]
        set index 0
        foreach group [reset_groups $loads] {
            set name "reset_tree_${level}_${index}_[regsub -all {[^A-Za-z0-9_]} $base _]"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block "${name}_net"]

            set sum_x 0
            set sum_y 0
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
                incr sum_x [lindex $load 1]
                incr sum_y [lindex $load 2]
            }
            set count [llength $group]
            $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            lappend ::reset_tree_cells $buffer
            lappend ::reset_tree_nets $branch
            incr index
            incr added
        }
        incr level
    }
    return [list $level $added]
}

# nets that drive reset pins past the fanout limit, tie cells aside
set reset_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set reset_loads 0
    set tied 0
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq "INPUT" && [lsearch -exact $reset_pin_names $pin] >= 0} {
            incr reset_loads
        }
        if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied && $reset_loads > $reset_group_size} {
        lappend reset_nets $net
    }
}

set reset_tree_cells {}
set reset_tree_nets {}
foreach net $reset_nets {
    set name [$net getName]
    set loads [llength [$net getITerms]]
    lassign [reset_tree_net $net] levels added
    puts "RESET_TREE $name: $loads pins, $levels levels, $added buffers"
}
foreach object [concat $reset_tree_cells $reset_tree_nets] {
    $object setDoNotTouch 1
}
global_connect
