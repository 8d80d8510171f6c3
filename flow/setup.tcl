# ==========================================================================
# setup.tcl  Standalone session: libraries, database, parasitics
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# Same files as the flow's CORNERS lists, in the same order
proc corner_libraries {platform corner} {
    set files {}
    foreach vt {R L SL} {
        foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                       SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    lappend files $platform/lib/NLDM/fakeram_256x128.lib
    foreach file $files {
        if {![file exists $file]} { error "library $file not found" }
    }
    return $files
}

# A view is written with one corner loaded, since a second corner's delays
# leak into the first one's model.
set corner_files {slow SS fast FF typical TT}
set corners {slow fast}
if {[info exists ::env(ONE_CORNER)]} { set corners [list $::env(ONE_CORNER)] }
if {[info exists ::env(CORNER_LIST)]} { set corners $::env(CORNER_LIST) }
define_corners {*}$corners
foreach corner $corners {
    set kit_corner [dict get $corner_files $corner]
    foreach file [corner_libraries $platform $kit_corner] { read_liberty -corner $corner $file }
}

if {![file exists $::env(ODB_FILE)]} {
    error "database $::env(ODB_FILE) not found"
}
read_db $::env(ODB_FILE)
source $platform/setRC.tcl
