# Power grid: rails on M1 and M2, straps on M8 and M9 only

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 runs parallel to the rails, and pdngen cannot stack a rail past an M8
# strap near it, so M8 straps over the rows cut rails off. M8 therefore
# carries only the horizontal sides of a ring in the die margin, which joins
# the M9 straps at both ends.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_ring -grid core -layers {M8 M9} -widths [list $ring_width $ring_width] \
    -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]

# M9 strap pairs
#
# Only M9 crosses the macros' horizontal M4 rails. Its pitch is one third of
# the step between macro pairs, with one pair of straps centred on each pin
# channel, so that every macro and every channel has a pair over it.
proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / 1e3}] [expr {[$box xMax] / 1e3}]]
        }
    }
    return [lsort -real -index 0 $boxes]
}

set boxes [macro_boxes]
set pair_step [expr {[lindex $boxes 2 0] - [lindex $boxes 0 0]}]
set m9_pitch [expr {round($pair_step / 3 * 1e3) / 1e3}]
if {$m9_pitch > $m9_max_pitch} {
    error "M9 pitch of $m9_pitch um is over $m9_max_pitch um"
}
set first_channel [expr {([lindex $boxes 0 1] + [lindex $boxes 1 0]) / 2}]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1e3}]

# The grid starts with ground, and -offset places the centre line of the
# first strap. The VSS strap of a channel's pair is centred half a strap
# step west of the channel's centre, and the offset is folded to the west.
set first_strap [expr {$first_channel - ($strap_width + $strap_spacing) / 2}]
set m9_offset [expr {fmod($first_strap - $core_left, $m9_pitch)}]

# pdngen silently drops a strap that comes within M9's wide-metal spacing
# of the ring's inner side, which is the VSS side, and the west rails then
# run a whole pitch further to their first strap. Stop here instead.
set m9 [[ord::get_db_tech] findLayer M9]
set die_height_dbu [[[ord::get_db_block] getDieArea] dy]
set ring_clearance [expr {([$m9 getSpacing [expr {round($strap_width * 1e3)}] $die_height_dbu] + [$m9 getWidth]) / 1e3}]
set west_gap [expr {$m9_offset - $strap_width / 2 + $ring_offset}]
if {$west_gap < $ring_clearance} {
    error [format "west M9 strap %.3f um from the ring, under %.3f um" $west_gap $ring_clearance]
}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $m9_pitch -offset $m9_offset -extend_to_core_ring
puts [format "power grid: M9 pairs every %.3f um, VSS centre lines from %.3f um, %.3f um clear of the ring" \
    $m9_pitch [expr {$core_left + $m9_offset}] $west_gap]

# via stacks
#
# pdngen packs the cuts of V6 and V8 closer than the layout rules allow,
# so every connection that passes them gets a wider cut pitch. The stacks
# from the rails are held to a few cuts, because each one blocks M3 to M7
# for as wide as its cut row, under every M9 strap.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# macro rails
define_pdn_grid -macro -name sram -cells $macro_master -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_cuts

pdngen
