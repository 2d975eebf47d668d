# Huntsman-WFR metal-only ECO: routing of the touched nets, every other wire held
#
# The router rips up and moves neighbouring wires, the clock's among them,
# even when they are marked fixed. So this scratch session, read from the
# edited DEF (read from the database it crashes), makes every other routed
# net special, with its shapes as special wires, and routes the touched nets
# alone between them. Only their wiring is taken back into the layout.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

set_thread_count $thread_count
read_physical_views
set work $results_dir/final/work
read_def $work/edited.def
set block [ord::get_db_block]

set channel [open $work/touched_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel
foreach name $touched {
    if {[$block findNet $name] eq "NULL"} {
        error "metal eco: touched net $name not in the edited layout"
    }
}

# held wires
set held 0
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $touched} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal eco: $held nets held as special wiring, $shapes shapes"

# The touched nets run on M2 to M4, with pin access from M1, so that M5 to
# M9 and their vias stay as they are.
set_routing_layers -signal M2-M4
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1 \
    -output_drc $work/route_drc.rpt
set violations [route_violations $work/route_drc.rpt]
puts "metal eco: touched nets routed, $violations violations"
if {$violations > 0} {
    error "metal eco: $violations routing violations, see $work/route_drc.rpt"
}
foreach name $touched {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "metal eco: $name has no wire after routing"
    }
}
write_def $work/routed.def
