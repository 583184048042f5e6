# Trial global routes on a saved stage, with another met3 reserve or the SRAMs moved down
source flow/open.tcl
set_thread_count [expr {[info exists ::env(TRIAL_THREADS)] ? $::env(TRIAL_THREADS) : $threads}]
read_stage $::env(TRIAL_ODB)
set out $::env(TRIAL_OUT)
file mkdir $out

# SRAMs moved down by TRIAL_SRAM_SHIFT dbu
# The stored GCell grid takes precedence over -grid_origin, so the macros move to test their edges against it.
set shift [expr {[info exists ::env(TRIAL_SRAM_SHIFT)] ? $::env(TRIAL_SRAM_SHIFT) : 0}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $shift}]
    $inst setPlacementStatus FIRM
}

# route as the stage does
source flow/global_route_setup.tcl
if {[info exists ::env(TRIAL_MET3)]} { set_global_routing_layer_adjustment met3 $::env(TRIAL_MET3) }
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
