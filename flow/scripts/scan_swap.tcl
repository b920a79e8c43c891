set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# ASAP7's SDFH has the same QN as DFFHQN and adds SE and SI, so the swap keeps the logic.
# The masters differ in pins, so each flop is made anew under its old name.
# No scan flop has an asynchronous reset, and the RTL uses synchronous resets only.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFFHQN* $name]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
      error "register [$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster [string map {DFFHQN SDFH} $name]]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $name"
  }
  set inst_name [$inst getName]
  $inst rename "${inst_name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan flops swapped in: $swapped"
