# ===========================================================================
# lef_dump.tcl  Pins and obstructions of a block LEF, as read
# ===========================================================================

read_lef $::env(LEF_TECH)
read_lef $::env(LEF_BLOCK)

set master [[ord::get_db] findMaster $::env(LEF_MACRO)]
if {$master eq "NULL"} {
    puts "DUMP no macro $::env(LEF_MACRO)"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

puts "DUMP size [$master getWidth] [$master getHeight] $dbu"

foreach mterm [$master getMTerms] {
    puts "DUMP pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts "DUMP shape [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

foreach box [$master getObstructions] {
    puts "DUMP obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
