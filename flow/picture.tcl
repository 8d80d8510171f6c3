# ==========================================================================
# picture.tcl  Layout picture of lanes, macros and clock tree
# ==========================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set top   [$block getTopModule]

# --------------------------------------------------------------------------
# Lane modules
# --------------------------------------------------------------------------

# The module view gives every module a colour of its own, so each lane is
# flattened into its own module and the clock tree gets one more. None of
# this is written back to the database.
set lanes {}
foreach child [$top getChildren] {
    if {[regexp {^u_lane\d$} [$child getName]]} { dict set lanes [$child getName] [$child getMaster] }
}
set clock_tree [odb::dbModule_create $block clock_tree]
odb::dbModInst_create $top $clock_tree u_clock_tree

set loose {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {^(u_lane\d)/} [$inst getName] -> lane] && [dict exists $lanes $lane]} {
        [dict get $lanes $lane] addInst $inst
        continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} {
        $clock_tree addInst $inst
    } elseif {[$inst getModule] eq $top} {
        lappend loose $inst
    }
}

# Hold and repair buffers sit at the top level under names of their own.
# Each joins the lane of a cell that it drives or is driven by, and chains
# of them are resolved over a few passes.
proc lane_of {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set module [[$other getInst] getModule]
            if {[dict exists $::lane_modules $module]} { return $module }
        }
    }
    return ""
}
set lane_modules {}
dict for {name module} $lanes { dict set lane_modules $module $name }
for {set pass 0} {$pass < 4 && [llength $loose]} {incr pass} {
    set left {}
    foreach inst $loose {
        set module [lane_of $inst]
        if {$module eq ""} {
            lappend left $inst
        } else {
            $module addInst $inst
        }
    }
    set loose $left
}

# --------------------------------------------------------------------------
# Clock trunk
# --------------------------------------------------------------------------

# The leaf nets of the tree cover the core, so a clock net that reaches a
# register or macro clock pin is drawn as a signal net, which is hidden.
# The trunk down to the leaf buffers stays in view.
set trunk 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set leaf 1 }
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set leaf 1 }
    }
    if {$leaf} {
        $net setSigType SIGNAL
    } else {
        incr trunk
    }
}
puts "clock trunk: $trunk nets"

# --------------------------------------------------------------------------
# Macro names
# --------------------------------------------------------------------------

# The full names do not fit on a macro at this size, so each is drawn as
# its lane and memory.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^(u_lane\d)/u_line_buffer/u_(\w+)/} [$inst getName] -> lane memory]} {
        $inst rename "$lane $memory"
    }
}

# --------------------------------------------------------------------------
# Images
# --------------------------------------------------------------------------

set hidden {
    Nets/Signal Nets/Power Nets/Ground Nets/Reset Nets/Scan
    {Instances/Physical/Fill cell} Instances/Physical/Welltap Instances/Physical/Endcap
}
set cells {
    Instances/Physical/Antenna Instances/Physical/Cover Instances/Physical/Other
    Instances/StdCells/Combinational Instances/StdCells/Sequential {Instances/StdCells/Level shifter}
    {Instances/StdCells/Buffers/Inverters/Timing opt.} Instances/StdCells/Buffers/Inverters/Netlist
    {Instances/StdCells/Clock tree/Clock gate} {Instances/StdCells/Clock tree/Buffer/Inverter}
    Instances/Macro Layers/M1 Layers/V1 {Shape Types/Pins}
}
set lanes_file [file rootname $::env(IMAGE_FILE)]_lanes.png
set trunk_file [file rootname $::env(IMAGE_FILE)]_trunk.png

save_image -width 700 {*}[concat {*}[lmap name $hidden { list -display_option [list $name false] }]] \
    -display_option {{Misc/Module view} true} $lanes_file
save_image -width 700 {*}[concat {*}[lmap name [concat $hidden $cells] { list -display_option [list $name false] }]] \
    $trunk_file

# A wire one pixel wide is lost among the cells in its layer colour, so the
# trunk is taken from its own image by saturation, which drops the grey
# outlines, and laid on the dimmed lanes in white, three pixels wide.
exec magick $lanes_file -modulate 75 \
    ( $trunk_file -colorspace HSL -channel G -separate +channel -threshold 40% -morphology Dilate Diamond:1 ) \
    -compose lighten -composite $::env(IMAGE_FILE)
file delete $lanes_file $trunk_file
