# Wrong copies of a sign-off's power inputs, one fault each

set out $::env(OUT_DIR)
set bad $::env(BAD_DIR)

# Make a sign-off folder of links to the real inputs, leaving out the one named
proc inputs_but {folder left_out} {
    global out
    foreach file {layout/final.odb parasitics/TT.spef activity/activity.tcl report.json} {
        file mkdir [file dirname $folder/$file]
        if {$file ne $left_out} { file link -symbolic $folder/$file [file normalize $out/$file] }
    }
    puts "power_bad_inputs.tcl: wrote $folder"
}

# Leave the activity out
inputs_but $bad/no_activity activity/activity.tcl

# Renumber the cells that synthesis numbered, as another synthesis run would
inputs_but $bad/other_netlist activity/activity.tcl
set stream [open $out/activity/activity.tcl]
set text [read $stream]
close $stream
regsub -all {_(\d{6})_} $text {_9\1_} text
set stream [open $bad/other_netlist/activity/activity.tcl w]
puts -nonewline $stream $text
close $stream

# Keep the parasitics of the first 1,000 nets only
inputs_but $bad/few_parasitics parasitics/TT.spef
set source [open $out/parasitics/TT.spef]
set target [open $bad/few_parasitics/parasitics/TT.spef w]
set nets 0
while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line] && [incr nets] > 1000} break
    puts $target $line
}
close $source
close $target

# Take the SRAMs out of the layout
inputs_but $bad/no_srams layout/final.odb
read_db $out/layout/final.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
write_db $bad/no_srams/layout/final.odb
