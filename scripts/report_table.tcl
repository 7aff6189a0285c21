# ============================================================================
# report_table.tcl : tables and provenance lines of generated reports
# ============================================================================

# Simple reStructuredText table, columns as wide as their widest entry
proc rst_table {header rows} {
    set widths {}
    foreach title $header {
        lappend widths [string length $title]
    }
    foreach row $rows {
        if {[llength $row] != [llength $header]} {
            error "table row of [llength $row] entries under [llength $header] columns: $row"
        }
        set index 0
        foreach entry $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $entry])}]
            incr index
        }
    }
    set rule {}
    foreach width $widths {
        lappend rule [string repeat = $width]
    }
    set rule [join $rule "  "]
    set lines [list $rule [table_line $header $widths] $rule]
    foreach row $rows {
        lappend lines [table_line $row $widths]
    }
    lappend lines $rule
    return [join $lines \n]
}

proc table_line {row widths} {
    set cells {}
    foreach entry $row width $widths {
        lappend cells [format "%-*s" $width $entry]
    }
    return [string trimright [join $cells "  "]]
}

# Ruled banner and title of a generated report
proc report_head {file description title} {
    set rule ".. [string repeat = 75]"
    set name [file tail $file]
    set bar [string repeat # [string length $title]]
    return [join [list $rule ".. $name : $description" $rule "" $bar $title $bar "" ""] \n]
}

# Paragraph filled to lines of at most 78 characters
proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -inline -all {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " $word"
        }
    }
    lappend lines $line
    return "[join $lines \n]\n\n"
}

# First twelve hex digits of a file's SHA-256
proc digest {file} {
    if {![file readable $file]} {
        error "cannot read $file"
    }
    return [string range [lindex [exec sha256sum $file] 0] 0 11]
}

# The same of a SPEF without its *DATE line, which each extraction writes
# anew, so that the same layout and rules give the same digest
proc spef_digest {file} {
    if {![file readable $file]} {
        error "cannot read $file"
    }
    return [string range [lindex [exec grep -v {^\*DATE } $file | sha256sum] 0] 0 11]
}

# Commit of the checkout, marked where the named paths differ from it. The
# folder of patches in REPORT_PATCHES, if set, is one of them.
proc checkout {paths} {
    if {[info exists ::env(REPORT_PATCHES)]} {
        lappend paths {*}$::env(REPORT_PATCHES)
    }
    set commit [exec git rev-parse --short HEAD]
    set changed {}
    foreach path $paths {
        if {[exec git status --porcelain -- $path] ne ""} {
            lappend changed $path
        }
    }
    if {[llength $changed]} {
        append commit " with uncommitted changes in [join $changed {, }]"
    }
    return $commit
}

# Whole file as one string
proc read_file {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {file text} {
    file mkdir [file dirname $file]
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

# 12345 as 12,345
proc grouped {number} {
    set text [string reverse $number]
    regsub -all {(\d\d\d)(?=\d)} $text {\1,} text
    return [string reverse $text]
}
