# -----------------------------------------------------------------------------
# droute.tcl : detailed route from the global route guides
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/backend.tcl
open_checkpoint $::env(INPUT_ODB)
set block [ord::get_db_block]

if {![grt::have_routes]} { error "the input database holds no global route" }

set_routing_layers -signal [join $route_layers_signal -] -clock [join $route_layers_clock -]
set route_args [list \
    -output_drc           $stage_dir/5_2_route_drc.rpt \
    -output_maze          $stage_dir/5_2_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1]

# A pin that the router finds no access point for (DRT-1231) can sit on a
# net that already has wires. Those nets lose their wires and the route is
# run once more.
if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set stripped 0
    foreach {match inst_name pin_name} [regexp -all -inline {([^\s/]+)/([^\s/()]+)} $message] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
    if {!$stripped} { error $message }
    puts "DRT-1231: $stripped nets lose their wires and are routed again"
    detailed_route {*}$route_args
}

# =============================================================================
# Checks and checkpoint
# =============================================================================

set markers 0
if {[file exists $stage_dir/5_2_route_drc.rpt]} {
    set handle [open $stage_dir/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}

write_report 5_2_route.txt [join [list \
    [format "router violations  %6d" $markers] \
    [format "unrouted nets      %6d  %s" [llength $open_nets] [lrange $open_nets 0 4]]] "\n"]
if {[llength $open_nets]} { error "[llength $open_nets] nets have no wires" }

write_db $stage_dir/5_2_route.odb
