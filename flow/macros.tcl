# ==========================================================================
# macros.tcl  Line buffer macro placement by lane quadrant
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set centre      [expr {($core_left + $core_right) / 2.0}]

# --------------------------------------------------------------------------
# Macros by lane and role
# --------------------------------------------------------------------------

set roles {guide state_even state_odd}
set found 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {u_lane([0-3])/} $name -> lane]} {
        utl::error FLW 901 "macro $name belongs to no lane"
    }
    set role ""
    foreach candidate $roles {
        if {[string match "*u_${candidate}/*" $name]} { set role $candidate }
    }
    if {$role eq ""} {
        utl::error FLW 902 "macro $name has no known role"
    }
    if {[info exists macro($lane,$role)]} {
        utl::error FLW 903 "two macros for lane $lane $role"
    }
    set macro($lane,$role) $inst
    incr found
}
if {$found != 12} {
    utl::error FLW 904 "expected 12 line buffer macros, found $found"
}

set master       [$macro(0,guide) getMaster]
set macro_width  [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# --------------------------------------------------------------------------
# Rows and channels
# --------------------------------------------------------------------------

# Macro rows start on a common multiple of the row height and the M4 pitch,
# so the macro pins land on M4 tracks. The guide macro starts on the site
# grid and the other macros abut it or the centre line.
set site_width 0.054
set y_step     2.16

proc snap {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set north_y [snap [expr {$core_top - $::env(FLOORPLAN_NORTH_BAND) - $macro_height}] $core_bottom $y_step]
set south_y [snap [expr {$core_bottom + $::env(FLOORPLAN_SOUTH_BAND)}] $core_bottom $y_step]
if {$south_y + $macro_height > $north_y} {
    utl::error FLW 905 "macro rows overlap: core is too short"
}

# Each half holds, from the core edge inwards: the guide channel, the guide
# macro, the even state macro, the state channel and the odd state macro,
# whose back lies on the centre line. The guide and even state macros abut
# back to back, and the east half is the mirror image of the west half.
# The guide is written from the input word, so its channel takes the edge
# where the stream pins are. Both state macros face the inner channel,
# where the window, cost stages and recursion read and write them, two
# macro widths from the neighbouring lane across the centre line.
set west(guide)      [snap [expr {$core_left + $::env(FLOORPLAN_GUIDE_CHANNEL)}] $core_left $site_width]
set west(state_even) [expr {$west(guide) + $macro_width}]
set west(state_odd)  [expr {$centre - $macro_width}]

set guide_channel [expr {$west(guide) - $core_left}]
set state_channel [expr {$west(state_odd) - $west(state_even) - $macro_width}]
utl::info FLW 910 [format "guide channel %.3f um, state channel %.3f um, middle band %.3f um" \
    $guide_channel $state_channel [expr {$north_y - $south_y - $macro_height}]]

# Every row segment gets a tap at each end, because the platform uses the
# tap cell as its end cap, so narrow channels stay within the tap distance.
# Rows under 8 um would hold too little logic for the macro pin wiring.
set halo $::env(MACRO_ROWS_HALO_X)
foreach {channel row} [list guide [expr {$guide_channel - $halo}] state [expr {$state_channel - 2 * $halo}]] {
    if {$row < 8.0} {
        utl::error FLW 906 [format "rows in the %s channel are %.3f um wide, under 8 um" $channel $row]
    }
}

# Pin edge of each macro: towards the core edge (outward) or the centre
set facing(guide)      outward
set facing(state_even) inward
set facing(state_odd)  outward

# Lanes run in a U: 0 north-west, 1 north-east, 2 south-east, 3 south-west
set quadrant(0) {west north}
set quadrant(1) {east north}
set quadrant(2) {east south}
set quadrant(3) {west south}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# R0 has the pins on the west edge and MY on the east edge.
foreach lane {0 1 2 3} {
    lassign $quadrant($lane) side row
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    foreach role $roles {
        if {$side eq "west"} {
            set x $west($role)
            set orient [expr {$facing($role) eq "outward" ? "R0" : "MY"}]
        } else {
            set x [expr {$core_left + $core_right - $west($role) - $macro_width}]
            set orient [expr {$facing($role) eq "outward" ? "MY" : "R0"}]
        }
        place_macro -macro_name [$macro($lane,$role) getName] -location [list $x $y] -orientation $orient
    }
}

# --------------------------------------------------------------------------
# Channel mouths
# --------------------------------------------------------------------------

# Soft blockages at both ends of every channel keep the global placer from
# packing the band where the macro pin wiring leaves the channel.
set depth $::env(FLOORPLAN_MOUTH_DEPTH)
foreach side {west east} {
    foreach {x1 x2} [list $core_left $west(guide) [expr {$west(state_even) + $macro_width}] $west(state_odd)] {
        if {$side eq "east"} {
            lassign [list [expr {$core_left + $core_right - $x2}] [expr {$core_left + $core_right - $x1}]] x1 x2
        }
        foreach y [list $south_y [expr {$south_y + $macro_height}] $north_y [expr {$north_y + $macro_height}]] {
            create_blockage -region [list $x1 [expr {$y - $depth}] $x2 [expr {$y + $depth}]] -soft
        }
    }
}
