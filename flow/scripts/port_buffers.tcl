# Timing repair can take out the buffer of an input port and leave the port on several
# cells, which the sign-off's port check fails (up_valid in one C0 partition run). Such a
# port gets a buffer of its own again after the repair, kept dont_touch. With every port
# buffer kept dont_touch from global placement on instead, that run's partition came out
# at 54.3% against 53.9%.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [$first getName]]} {
    continue
  }

  # Only the port's loads in logic move behind the buffer. Clock gates and registers, such
  # as those of scan_en, stay on the port.
  set pins {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] && ![string match ICG* [$master getName]] && [$master getType] ne "BLOCK"
        && ![$inst isDoNotTouch]} {
      lappend pins [get_pins -of_objects [get_nets -of_objects [get_ports [$bterm getName]]] \
        -filter "full_name == [$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set name port_buffer_[string map {[ _ ] ""} [$bterm getName]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -buffer_name $name -net_name ${name}_net
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  lappend added [$bterm getName]
}
puts "port buffers added: [llength $added] $added"
