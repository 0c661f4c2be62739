# Registers that only a scan unload reads
# The self-test's first-mismatch record drives nothing in the block until the
# chains are stitched, so the floorplan's dead-logic removal would take it and
# the tags behind it. It stays untouched until the scan swap rebuilds it.

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    if {[string match {u_mbist_sequencer.record_*} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
if {$kept != 14} {
    utl::error FLW 701 "Found $kept registers of the self-test's record, not 14."
}
puts "Floorplan: $kept record registers kept for scan"
