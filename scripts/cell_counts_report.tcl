# ============================================================================
# cell_counts_report.tcl : cell table by unit of both levels
# ============================================================================

source [file join [file dirname [file normalize [info script]]] report_table.tcl]

set levels {lane_slice volume_assembler}
set flow_rows {"clock tree" "port buffers" "scan lockup latches" "spare cells" "spare cells in use"}
set spare_reach 150.0
set spare_kinds {flop mux nand nor inv buf aoi oai}
set ties_per_group 3
set failures {}

# ----------------------------------------------------------------------------
# Counts of one session
# ----------------------------------------------------------------------------

proc read_counts {file} {
    set counts {}
    set header {}
    foreach line [split [read_file $file] \n] {
        if {$line eq ""} {
            continue
        }
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            source - instances - partitions {
                dict set header [lindex $fields 0] [lindex $fields 1]
            }
            spares {
                if {[llength $fields] != 4} {
                    error "$file: line not understood: $line"
                }
                dict set header spares [lrange $fields 1 3]
            }
            unit {
                if {[llength $fields] != 5} {
                    error "$file: line not understood: $line"
                }
                dict set counts [lindex $fields 1] [lrange $fields 2 4]
            }
            spare_kind {
                if {[llength $fields] != 5} {
                    error "$file: line not understood: $line"
                }
                dict set header kinds [lindex $fields 1] [lrange $fields 2 4]
            }
            spare_fault {
                if {[llength $fields] != 3} {
                    error "$file: line not understood: $line"
                }
                dict lappend header faults [lrange $fields 1 2]
            }
            default {
                error "$file: line not understood: $line"
            }
        }
    }
    foreach key {source instances partitions spares} {
        if {![dict exists $header $key]} {
            error "$file: no $key line"
        }
    }
    return [list $header $counts]
}

# The spare kinds in the order of a group, then the ties and any other
proc kind_order {first second} {
    set order [concat $::spare_kinds tie]
    set a [lsearch -exact $order $first]
    set b [lsearch -exact $order $second]
    if {$a < 0 && $b < 0} {
        return [string compare $first $second]
    }
    if {$a < 0 || $b < 0} {
        return [expr {$a < 0 ? 1 : -1}]
    }
    return [expr {$a - $b}]
}

# Cells, registers and macros summed over the units
proc totals {counts} {
    set sums {0 0 0}
    foreach {unit figures} $counts {
        set index 0
        foreach value $figures {
            lset sums $index [expr {[lindex $sums $index] + $value}]
            incr index
        }
    }
    return $sums
}

# Total of the synthesis cell report, less macros and partitions
proc synthesis_cells {file level} {
    set total ""
    set boxes 0
    foreach line [split [read_file $file] \n] {
        if {[regexp {^\s+(\d+)\s+[\d.]+\s+cells$} $line -> count]} {
            set total $count
        } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+(RM_\w+|lane_slice)$} $line -> count]} {
            incr boxes $count
        }
    }
    if {$total eq ""} {
        error "$file: no cell total"
    }
    return [expr {$total - $boxes}]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set text [report_head $::env(REPORT_OUT) "synthesized and placed cells by unit" "Cell Counts"]
set provenance {}
set sections {}
set section_number 0
set spare_tables {}
foreach level $levels {
    lassign [read_counts $::env(COUNT_DIR)/${level}_synth.tsv] synth_header synth
    lassign [read_counts $::env(COUNT_DIR)/${level}_final.tsv] final_header final
    set own "$level own logic"
    set shared "logic shared by several units"

    # each session must account for every instance it read
    foreach {name header counts} [list synthesis $synth_header $synth "final layout" $final_header $final] {
        lassign [totals $counts] cells registers macros
        set partitions [llength [dict get $header partitions]]
        if {$cells + $macros + $partitions != [dict get $header instances]} {
            lappend failures "$level $name: [expr {$cells + $macros + $partitions}] counted of\
                              [dict get $header instances] instances"
        }
    }
    set reported [synthesis_cells $::env(COUNT_SYNTH_REPORTS)/$level/synth/cells.rpt $level]
    set synthesized [lindex [totals $synth] 0]
    if {$synthesized != $reported} {
        lappend failures "$level: $synthesized synthesized cells counted, the synthesis report gives $reported"
    }

    # units by synthesized size, then the level's own rows and the flow's
    set units {}
    foreach unit [dict keys [dict merge $synth $final]] {
        if {[string match u_* $unit]} {
            set size [expr {[dict exists $synth $unit] ? [lindex [dict get $synth $unit] 0] : 0}]
            lappend units [list $unit $size]
        }
    }
    set order [lmap entry [lsort -integer -decreasing -index 1 [lsort -index 0 $units]] {lindex $entry 0}]
    lappend order $own $shared {*}$flow_rows

    set rows {}
    set synth_sum 0
    set final_sum 0
    set macro_sum 0
    foreach unit $order {
        lassign {0 0 0} synth_cells registers macros
        lassign {0 0 0} final_cells final_registers final_macros
        if {[dict exists $synth $unit]} {
            lassign [dict get $synth $unit] synth_cells registers macros
        }
        if {[dict exists $final $unit]} {
            lassign [dict get $final $unit] final_cells final_registers final_macros
        }
        if {$synth_cells == 0 && $final_cells == 0 && $macros == 0 && $final_macros == 0} {
            continue
        }
        if {$macros != $final_macros} {
            lappend failures "$level $unit: $macros macros synthesized, $final_macros placed"
        }
        set label [expr {[string match u_* $unit] ? "``$unit``" : $unit}]
        lappend rows [list $label [grouped $registers] [grouped $synth_cells] [grouped $final_cells] \
                          [grouped [expr {$final_cells - $synth_cells}]] [expr {$final_macros ? $final_macros : ""}]]
        incr synth_sum $synth_cells
        incr final_sum $final_cells
        incr macro_sum $final_macros
    }
    lassign [totals $synth] - register_sum
    lappend rows [list "total" [grouped $register_sum] [grouped $synth_sum] [grouped $final_sum] \
                      [grouped [expr {$final_sum - $synth_sum}]] $macro_sum]
    set physical [expr {[dict exists $final physical] ? [lindex [dict get $final physical] 0] : 0}]

    set synth_file $::env(COUNT_SYNTH_REPORTS)/$level/synth/$level.v
    set run [expr {[dict exists $::env(REPORT_RUNS) $level] ? [dict get $::env(REPORT_RUNS) $level] : "unnamed"}]
    lappend provenance "run $run (netlist [digest $synth_file], layout [digest [dict get $final_header source]])"

    incr section_number
    set title "$section_number ``$level``"
    set section "[string repeat = [string length $title]]\n$title\n[string repeat = [string length $title]]\n\n"
    if {$level eq "volume_assembler"} {
        append section [paragraph "The top's own cells are below. The four placements of
            ``lane_slice`` ([join [dict get $final_header partitions] {, }]) are counted in
            section 1."]
    } else {
        append section [paragraph "The partition's cells are below, for one placement."]
    }
    append section [rst_table {Unit Registers Synthesized "Final layout" Added Macros} $rows]
    append section "\n\n"
    append section [paragraph "The final layout also holds [grouped $physical] fill and antenna
        cells, which are not counted. The registers are those of the synthesized netlist."]
    append sections $section

    # reach of the spare groups
    lassign [dict get $final_header spares] groups reach farthest
    if {$groups > 0} {
        lappend spare_rows [list "``$level``" $groups "``$farthest``" $reach]
        if {$reach > $spare_reach} {
            lappend failures "$level: $farthest is $reach um from the nearest spare group, over $spare_reach um"
        }
    }

    # Spare cells by kind: one of each kind and three ties a group, and the
    # free and used ones those of the unit table's two spare rows
    set kinds [expr {[dict exists $final_header kinds] ? [dict get $final_header kinds] : {}}]
    if {$groups > 0 && [dict size $kinds] == 0} {
        lappend failures "$level: $groups spare groups, no spare cells counted by kind"
    }
    set kind_rows {}
    set used_sum 0
    set free_sum 0
    foreach kind [lsort -unique -command kind_order [concat $spare_kinds tie [dict keys $kinds]]] {
        lassign {{} 0 0} masters used free
        if {[dict exists $kinds $kind]} {
            lassign [dict get $kinds $kind] masters used free
        }
        set expected [expr {$kind eq "tie" ? $ties_per_group * $groups : $groups}]
        if {$kind ni $spare_kinds && $kind ne "tie"} {
            lappend failures "$level: spare cells of an unknown kind, $kind"
        } elseif {$used + $free != $expected} {
            lappend failures "$level: [expr {$used + $free}] spare cells of kind $kind in $groups groups,\
                              $expected expected"
        }
        lappend kind_rows [list $kind [join [lmap master $masters {string cat ``$master``}] {, }] \
                               [expr {$used + $free}] [expr {$kind eq "tie" ? "" : $used}] $free]
        incr used_sum $used
        incr free_sum $free
    }
    foreach {row figure} [list "spare cells" $free_sum "spare cells in use" $used_sum] {
        set counted [expr {[dict exists $final $row] ? [lindex [dict get $final $row] 0] : 0}]
        if {$counted != $figure} {
            lappend failures "$level: $counted cells in the row $row, $figure by kind"
        }
    }
    if {[dict exists $final_header faults]} {
        foreach fault [dict get $final_header faults] {
            lappend failures "$level [lindex $fault 0]: [lindex $fault 1]"
        }
    }
    if {$groups > 0} {
        lappend kind_rows [list total "" [expr {$used_sum + $free_sum}] $used_sum $free_sum]
        dict set spare_tables $level $kind_rows
    }
}

if {[info exists spare_rows]} {
    incr section_number
    set title "$section_number Spare cells"
    append sections "[string repeat = [string length $title]]\n$title\n[string repeat = [string length $title]]\n\n"
    append sections [paragraph "The logic cell farthest from a spare group in each final layout is
        given below. Its distance to the centre of the nearest group, the mean of the group's cell
        centres, must not exceed [format %.0f $spare_reach] um. Logic here is every counted cell
        but the spare cells, the tie cells, the clock tree and the port buffers, which stand where
        their loads, sinks and pins put them."]
    append sections [rst_table {Level Groups "Farthest logic cell" "Distance (um)"} $spare_rows]
    append sections "\n\n"
    append sections [paragraph "A spare cell is free while every pin that it has connected is on a
        net of its level's spare tie cells, and in use once a metal-only ECO has moved one of them.
        Each group holds one cell of each kind below and $ties_per_group tie cells. Every input of a
        spare cell must be driven, and a spare cell in use must drive a load."]
    foreach level [dict keys $spare_tables] {
        set name [expr {$level eq "volume_assembler" ? "top" : "partition"}]
        append sections [paragraph "The spare cells of the $name, ``$level``, are given below."]
        append sections [rst_table {Kind Cell Placed "In use" Free} [dict get $spare_tables $level]]
        append sections "\n\n"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

append text [paragraph "Generated by ``$::env(REPORT_COMMAND)`` (``scripts/cell_counts.tcl``,
    table by ``scripts/cell_counts_report.tcl``) at checkout [checkout {rtl scripts}], from the
    synthesized netlists (``LEVEL/synth/LEVEL.v``) and final layouts (``LEVEL/6_final.def``) of
    [join $provenance { and }]."]
append text [paragraph "Cells are counted as the specification counts its sizes, standard cells
    without macros and partitions. Synthesis keeps each instance path in the names of the
    registers and instantiated cells, and in the layout in the names of the ties added beside
    them, so those cells are counted with their unit. Every other cell is counted with the unit
    whose registers or named cells it feeds. A cell that feeds several units goes to the unit
    that feeds it, or to the shared row where that is not one unit either, and a cell that
    feeds only ports goes to the level's own logic. The flow's clock buffers, port buffers and
    scan lockup latches have rows of their own, and its other buffers and ties are counted with
    the units they serve. The reset synchronizer rows hold the buffer trees of their resets.
    Spare cells that a metal-only ECO has put to use are counted in the row spare cells in use
    rather than with the unit whose logic they join, because a spare flop's clock, reset and
    scan pins reach other units. The spare cells row holds the free spare cells and the tie
    cells of every group."]
append text "\n$sections"
if {[llength $failures]} {
    append text "The report fails on the items below.\n\n"
    foreach failure $failures {
        append text "* $failure\n"
    }
}
write_file $::env(REPORT_OUT) [string trimright $text]\n

puts "cell counts report: [llength $failures] failures, $::env(REPORT_OUT)"
foreach failure $failures {
    puts "FAIL $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
