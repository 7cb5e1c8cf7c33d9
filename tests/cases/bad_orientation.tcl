# Lane with a mirrored east bank

# Turn u_bank2 to MY in place, so that its pins face the east core edge
# instead of the middle, and write the result as a separate database.
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_bank2/* [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "Mirrored [$inst getName] to MY at $x $y"
  }
}
write_db $::env(CASE_OUT)
