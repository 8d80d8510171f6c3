# ==========================================================================
# make_bad_eco.tcl  ECO database with a moved macro and a clock buffer
# ==========================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Macro one micron to the east
set macro [$block findInst u_lane0/u_line_buffer/u_guide/u_macro]
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $dbu}] $y
$macro setPlacementStatus $status

# Clock buffer in front of one register of a leaf stage
set leaf ""
foreach inst [$block getInsts] {
    if {[string match clkleaf_buffer* [$inst getName]]} {
        set leaf [[$inst findITerm Y] getNet]
        break
    }
}
set clock_pin ""
foreach iterm [$leaf getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { set clock_pin $iterm }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clkbad_buffer]
set net [odb::dbNet_create $block clkbad_net]
$net setSigType CLOCK
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $net
$clock_pin disconnect
$clock_pin connect $net
lassign [$clock_pin getAvgXY] found px py
$buffer setLocation $px $py
$buffer setPlacementStatus PLACED

write_db $::env(BAD_FILE)
