# ============================================================================
# equivalence.tcl : clock gate copies merged back for the equivalence check
# ============================================================================

# Each copy NAME_splitN of a gate must take the gate's own enable and test
# enable, through buffers at most, which is checked here. The loads of its output then move to
# the gate's output, and the copy goes; the trees below stay as built.
# The first net upstream that no buffer or inverter drives, and the number
# of inversions on the way, since repair buffers enables and scan_en
proc driving_root {net} {
    set inversions 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
        } elseif {[string match sg13g2_inv_* $master]} {
            incr inversions
        } else {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list [$net getName] [expr {$inversions % 2}]]
}

set merged 0
foreach copy [$block getInsts] {
    if {![regexp {^(.*)_split[0-9]+$} [$copy getName] -> gate_name]} {
        continue
    }
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "EQUIVALENCE: no gate $gate_name for its copy [$copy getName]"
    }
    foreach pin {GATE SCE} {
        if {[driving_root [[$copy findITerm $pin] getNet]] ne [driving_root [[$gate findITerm $pin] getNet]]} {
            error "EQUIVALENCE: [$copy getName] takes another $pin net than $gate_name"
        }
    }
    set target [[$gate findITerm GCLK] getNet]
    set source [[$copy findITerm GCLK] getNet]
    foreach iterm [$source getITerms] {
        if {[$iterm getInst] ne $copy} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $source
    incr merged
}
puts "EQUIVALENCE: $merged clock gate copies merged into their gates"
