# Partition scan chains after the ECO
source [file join [file dirname [info script]] .. common.tcl]
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Trace each chain from its scan input, through scan-path buffers, to its scan output
# The chains grow by the registers that the ECO inserted; the scan check reads this report.
proc chain_next {net port {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return [list port $bterm $net]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return [list flop [$iterm getInst] $net]
        }
    }
    if {$depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        if {[$output getNet] eq "NULL"} {
            continue
        }
        set found [chain_next [$output getNet] $port [expr {$depth + 1}]]
        if {$found ne {}} {
            return $found
        }
    }
    return {}
}

set chain_report [open $::env(CHAIN_LOG) w]
foreach index {0 1 2 3} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set count 0
    set last {}
    for {set step 0} {$step < 10000} {incr step} {
        lassign [chain_next $net "scan_out\[$index\]"] kind item end_net
        if {$kind eq "port"} {
            set net $end_net
            break
        } elseif {$kind eq "flop"} {
            incr count
            set last [$item getName]
            set net [[$item findITerm Q] getNet]
        } else {
            error "eco: chain $index breaks after $count flops at net [$net getName]"
        }
    }
    if {[[$block findBTerm "scan_out\[$index\]"] getNet] ne $net} {
        error "eco: chain $index does not reach scan_out\[$index\]"
    }
    puts $chain_report "scan stitch: chain $index on clk (rise) holds $count flops, ends at $last"
}
close $chain_report
puts [exec cat $::env(CHAIN_LOG)]
