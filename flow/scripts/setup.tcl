# Shimmy-CSI memory list

set platform $::env(PLATFORM)
set withdrawn $::env(WITHDRAWN)
set out $::env(STAGE_DIR)
file mkdir $out

# Copy every fakeram view except the withdrawn shape
set entries {}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name eq $withdrawn} {
        puts "setup: skipping withdrawn $name"
        continue
    }
    set lib $platform/lib/NLDM/$name.lib
    if {![file exists $lib]} {
        puts "setup: skipping $name, no Liberty view"
        continue
    }
    file copy -force $lef $out/$name.lef
    file copy -force $lib $out/$name.lib
    lappend entries "$name $out/$name.lef $out/$name.lib"
}

set handle [open $out/memories.txt w]
puts $handle [join $entries \n]
close $handle
puts "setup: [llength $entries] memories installed in $out"
