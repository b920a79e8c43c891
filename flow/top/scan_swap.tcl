set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    error "scan_en has no net"
}

# Synchronizer flops stay plain and out of the chains. The reset synchronizers have an
# asynchronous clear, which no scan flop has, and a sync_cell in a chain would let shift
# data change a crossing's first stage.
proc synchronizer_flop {name master} {
    if {[string match DFFASR* $master]} {
        return 1
    }
    return [regexp {(^|\.)u_\w+_(sync|reset)\.(meta|q|stages)} $name]
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        continue
    }
    if {[synchronizer_flop $name $master]} {
        lappend kept $name
        continue
    }
    if {![string match DFFHQN* $master]} {
        error "register $name is a $master, which has no scan twin"
    }
    set scan_master [$db findMaster [string map {DFFHQN SDFH} $master]]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master"
    }

    # SDFH keeps DFFHQN's QN and adds SE and SI, so the flop is made anew under its name
    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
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
puts "synchronizer flops left plain: [llength $kept]"
foreach name [lsort -dictionary $kept] {
    puts "  $name"
}
