# -----------------------------------------------------------------------------
# scan_skip_flop.tcl : chain 3 bypasses its ninth flop
# -----------------------------------------------------------------------------

# Applied to the placed slice before its netlist is written. The tenth flop
# of chain 3 takes its scan input from the eighth, so the chain is one flop
# short and its output polarity flips.

set block [ord::get_db_block]

proc scan_input_after {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return [scan_input_after [[$inst findITerm Y] getNet]]
        }
    }
    error "chain ends at net [$net getName]"
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
set inputs {}
for {set position 1} {$position <= 10} {incr position} {
    set input [scan_input_after $net]
    lappend inputs $input
    set net [[[$input getInst] findITerm QN] getNet]
}

set eighth_out [[[[lindex $inputs 7] getInst] findITerm QN] getNet]
set tenth_in   [lindex $inputs 9]
$tenth_in disconnect
$tenth_in connect $eighth_out
puts "chain 3: [[$tenth_in getInst] getName] now follows [[[lindex $inputs 7] getInst] getName]"
