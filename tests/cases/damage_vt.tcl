# ============================================================================
# damage_vt.tcl            Bad input for scripts/check_cells.tcl
# ============================================================================
#
# Copies a database with every logic cell that has an SLVT twin swapped to
# it, so that the SLVT share is far over its limit and check_cells.tcl must
# fail. DAMAGE_IN and DAMAGE_OUT name the databases.

read_db $::env(DAMAGE_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "damage_vt: $swapped cells swapped to SLVT"
write_db $::env(DAMAGE_OUT)
