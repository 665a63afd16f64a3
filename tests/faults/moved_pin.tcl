# Fault for the released-pin check of the placement stage: an abstract written from the database's own pins must
# pass, and the same abstract with one pin moved by one track must fail
source flow/scripts/common.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc write_abstract {path shift} {
    set handle [open $path w]
    puts $handle "MACRO shimmy_csi"
    set first 1
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set dy [expr {$first ? $shift : 0}]
        set first 0
        puts $handle "  PIN [$bterm getName]\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER [[$box getTechLayer] getName] ;"
        puts $handle [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$box xMin]) / $::dbu}] \
            [expr {double([$box yMin] + $dy) / $::dbu}] [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax] + $dy) / $::dbu}]]
        puts $handle "    END\n  END [$bterm getName]"
    }
    puts $handle "END shimmy_csi"
    close $handle
}

write_abstract $out/pins_same.lef 0
check_released_pins $out/pins_same.lef
write_abstract $out/pins_moved.lef 144
check_released_pins $out/pins_moved.lef
