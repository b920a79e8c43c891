# one input of a spare NAND is cut from its tie net
set block [ord::get_db_block]
set inst [lindex [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_g*_nand2 [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
[[$block findInst $inst] findITerm A] disconnect
puts "damage: $inst/A disconnected"
