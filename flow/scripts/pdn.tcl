# Shimmy-CSI power grid

source [file dirname [info script]]/common.tcl

read_stage floorplan

# Connect cell and memory supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, rails to the M9 pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so their straps stand at the M7 pitch, half the former one: at 21.6 um the
# static drop was 3.6% on VDD and 4.4% on VSS against 3%, with 1.6 um straps of 0.4 ohm a square. The deck's
# maximum width on both layers is 2 um, so the mesh is made denser, not wider.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, and the rule wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts need a 0.114 um pitch to pass the spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memory grid: M5 straps across the M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(MACRO) \
    -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Check both supplies reach every instance
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/$net.grid.rpt
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
puts "pdn: $floating unconnected supply pins"
require {$floating == 0} "$floating supply pins left unconnected"

write_stage
