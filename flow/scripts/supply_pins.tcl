# Supply pins on the four sides of the core ring, where the chip grid feeds the block

set block [ord::get_db_block]
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial

    set sides 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
                continue
            }
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $pin setPlacementStatus FIRM
            incr sides
        }
    }
    if {$sides != 4} {
        utl::error FLW 920 "$name has $sides ring sides, expected 4"
    }
    utl::report "$name: supply pins on $sides ring sides"
}
