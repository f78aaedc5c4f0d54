# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# -----------------------------------------------------------------------------

# Sourced by the global placement stage once the cells have places. Chains
# 0 to scan_chains_core-1 take the flops of the core clock and chain
# scan_chain_ring those of the ring clock, so no chain mixes domains and no
# lockup latch is needed. Each chain runs from scan_in[k] to scan_out[k].
# Where scan_out[k] is already driven by a lower level's chain (at the top),
# this level's flops are appended after it.

set block [ord::get_db_block]

proc scan_flops_of {clock} {
    set found {}
    foreach inst [all_registers -clock $clock -cells] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {[string match SDFH* [[$db_inst getMaster] getName]]} { lappend found $db_inst }
    }
    return $found
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Serpentine order over bands of the die, so that neighbours in a chain are
# neighbours on the die.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan]
        $pin connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The cells from a net back to the tie cell that holds it constant (Yosys
# buffers a tied output port), port side first, or nothing for a real signal.
proc constant_path {net} {
    set path {}
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend path $inst
        if {[string match TIE* $master]} { return $path }
        if {![string match BUF* $master]} { return {} }
        set net [[$inst findITerm A] getNet]
    }
}

proc stitch_chain {index flops} {
    set in_name  scan_in\[$index\]
    set out_name scan_out\[$index\]
    set out_port [$::block findBTerm $out_name]
    set out_net  [port_net $out_name]

    set constant [constant_path $out_net]
    if {[llength $constant]} {
        set head [port_net $in_name]
    } else {
        set head $out_net
    }

    set previous $head
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The net that fed the port keeps the port's name unless renamed, and a
    # netlist written later would then tie it to the port as a second driver.
    if {$head eq $out_net} {
        $out_net rename scan_chain${index}_head
    }
    $out_port disconnect
    $out_port connect $previous

    # The buffers and the tie that held the port low go once nothing reads them.
    foreach inst $constant {
        set output [driver_of_inst $inst]
        set net [$output getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} break
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    return [llength $flops]
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# =============================================================================
# Chains
# =============================================================================

set core_flops [scan_flops_of $core_clock]
set ring_flops [scan_flops_of $ring_clock]

set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_total} {
    error "scan flops: $scan_total in the netlist, [llength $core_flops] on $core_clock,\
           [llength $ring_flops] on $ring_clock"
}

set ordered [serpentine $core_flops [expr {10 * [$block getDbUnitsPerMicron]}]]
set per_chain [expr {int(ceil(double([llength $ordered]) / $scan_chains_core))}]
set chain_report {}
for {set k 0} {$k < $scan_chains_core} {incr k} {
    set part [lrange $ordered [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
    lappend chain_report [format "chain %d  %-9s %6d flops" $k $core_clock [stitch_chain $k $part]]
}
set ordered [serpentine $ring_flops [expr {10 * [$block getDbUnitsPerMicron]}]]
lappend chain_report [format "chain %d  %-9s %6d flops" $scan_chain_ring $ring_clock \
    [stitch_chain $scan_chain_ring $ordered]]
