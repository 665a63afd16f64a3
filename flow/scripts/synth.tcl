# Shimmy-CSI synthesis

yosys -import

set top $::env(DESIGN)
set out $::env(STAGE_DIR)
set keep_modules $::env(KEEP_MODULES)
set sync_modules $::env(SYNC_MODULES)

set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SLOW_LIBS) {
    lappend liberty -liberty $lib
}

# Read cells and macros as black boxes
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL, one module for each instance
read_slang --keep-hierarchy --top $top -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Find units and synchronizers by the instance path in each module name
set units {}
set syncs {}
set handle [open $out/units.txt w]
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] \n] {
    set module [string trim $module]
    if {![regexp {^\\?([A-Za-z0-9_]+)\$(.+)$} $module -> base path]} continue
    set path [string range $path [expr {[string length $top] + 1}] end]
    if {$base in $sync_modules} {
        lappend syncs $path
    }
    set levels [split $path .]
    if {[llength $levels] == 1 || ([llength $levels] == 2 && [string match {*\]} [lindex $levels 0]])} {
        lappend units $module
        puts $handle "$path $base"
    }
}
close $handle
set handle [open $out/synchronizers.txt w]
puts $handle [join [lsort $syncs] \n]
close $handle
puts "synth: [llength $units] units, [llength $syncs] synchronizer instances"

# Keep every unit whole until it is counted
# Brackets of generate names would read as a character class, so they match as any character.
proc pattern {module} {
    return [string map {[ ? ] ?} $module]
}
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 [pattern $unit]
}

# Elaborate and flatten below the units
synth -top $top -flatten -run :check -noabc -extra-map $::env(ADDER_MAP)

# Name each flop after its register
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map to cells, no adder map
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt -purge
setundef -zero
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -D 1000
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)
opt_clean -purge

# Count cells per unit
tee -o $out/cells_by_unit.rpt stat -top $top {*}$liberty

# Flatten all but the lanes
foreach unit $units {
    set keep 0
    foreach name $keep_modules {
        if {[string match "$name\$*" [string trimleft $unit \\]]} {
            set keep 1
        }
    }
    if {!$keep} {
        setattr -mod -unset keep_hierarchy [pattern $unit]
    }
}
flatten
opt_clean -purge
check -assert -mapped
tee -o $out/cells.rpt stat -top $top {*}$liberty

write_verilog -noattr -noexpr -nohex -nodec $out/$top.synth.v
