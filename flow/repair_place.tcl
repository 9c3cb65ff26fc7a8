# Repair after placement

# The flow's step sets no barred cells of its own
set_dont_use $::env(DONT_USE_CELLS)

# Hold the test port buffers against removal
# Repair once took the buffers of scan_mode and every scan_in away, which left those
# ports on logic and the shift hold paths from scan_in on the port nets that the
# clock tree stage holds against repair.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
            incr held
        }
    }
}
puts "Scan ports: $held test port buffers held against repair"

# Lock the spares where detailed placement put them
# Repair moves cells that are not held, and the clock tree stage's repair once moved
# two spare flops 8 and 24 um out of their groups. The flops cannot be held against
# repair, since the tree builder stops on such a flop.
set locked 0
foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_NAMES) [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "Spares: $locked cells locked in place"
