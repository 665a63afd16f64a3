# Clock-pin slew at TT: every flop and memory clock pin against CLOCK_SLEW_LIMIT, which sign-off applies to the flops only

source [file dirname [info script]]/../scripts/common.tcl

set limit $::env(CLOCK_SLEW_LIMIT)
foreach file [list $::env(DB) $::env(SPEF)] {
    require {[file exists $file]} "$file is missing"
}
set libs [concat $::env(TYPICAL_LIBS) $::env(REPAIR_TYPICAL_LIBS) $::env(MACRO_LIBS)]
require {[llength $::env(TYPICAL_LIBS)] > 0} "no typical libraries given"
foreach lib $libs {
    require {[file readable $lib]} "typical library $lib cannot be read"
}
# One corner in the session, so that every slew read is the typical corner's
read_db $::env(DB)
foreach lib $libs {
    set failed [catch {read_liberty $lib} message]
    require {!$failed} "typical library $lib: $message"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Every register clock pin, and the clock pin of every memory
set clock_pins [all_registers -clock_pins]
foreach inst [memory_instances] {
    lappend clock_pins [get_pins "[get_full_name [sta::find_instance [$inst getName]]]/clk"]
}
set worst [dict create flop {0.0 ""} memory {0.0 ""}]
set counts [dict create flop 0 memory 0]
set over {}
set seen [dict create]
foreach pin $clock_pins {
    # The property is in the SDC's time unit, ps
    set slew [get_property $pin slew_max]
    if {[dict exists $seen [get_full_name $pin]]} continue
    dict set seen [get_full_name $pin] 1
    set kind [expr {[[[$pin instance] cell] name] eq $::env(MACRO) ? "memory" : "flop"}]
    dict incr counts $kind
    if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [get_full_name $pin]]
    }
    if {$slew > $limit} {
        lappend over [list $slew [get_full_name $pin]]
    }
}
require {[dict get $counts flop] > 0 && [dict get $counts memory] > 0} \
    "found [dict get $counts flop] flop and [dict get $counts memory] memory clock pins"
set handle [open $out/clock_slew.rpt w]
foreach kind {flop memory} {
    lassign [dict get $worst $kind] slew name
    set line [format "typical %-6s clock pins %5d  worst slew %6.1f ps at %s" $kind [dict get $counts $kind] $slew $name]
    puts "clock_slew: $line"
    puts $handle $line
}
foreach entry [lsort -real -decreasing -index 0 $over] {
    puts $handle [format "over %6.1f ps  %s" {*}$entry]
}
close $handle
if {[llength $over]} {
    puts "clock_slew: FAIL [llength $over] clock pins over $limit ps at TT, worst [format %.1f [lindex [lindex [lsort -real -decreasing -index 0 $over] 0] 0]] ps"
    exit 1
}
puts "clock_slew: pass, every clock pin within $limit ps at TT"
