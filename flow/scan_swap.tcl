# ==========================================================================
# scan_swap.tcl  Swap plain flops for SDFH scan flops
# ==========================================================================

# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt here as the SDFH
# of the same drive and Vt, with SE on scan_en and SI left for the stitcher.

set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Synchronizer instances
# --------------------------------------------------------------------------

# The synthesized netlist keeps one module per instance, named after the
# instance path, so synchronizer paths are read from the module names.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set excluded {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^module \\(sync_cell|reset_sync)\$[^.]+\.(\S+)} $line -> kind path]} {
        lappend excluded "[string map {. /} $path]/*"
    }
}
close $netlist
if {![llength $excluded]} {
    utl::error FLW 930 "no synchronizer found in the netlist"
}

proc is_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 931 "scan_en has no net"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
    set name [$inst getName]
    if {[is_excluded $name $excluded]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]
    foreach pin {CLK D QN} { set net($pin) [[$inst findITerm $pin] getNet] }

    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        [$inst findITerm $pin] disconnect
        if {$net($pin) ne "NULL"} { [$scan findITerm $pin] connect $net($pin) }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}

utl::info FLW 932 "scan flops: $swapped swapped, $kept synchronizer flops kept"
