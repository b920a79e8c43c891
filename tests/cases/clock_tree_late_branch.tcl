# one leaf of the clock tree drives 60 fF more, so its registers are clocked late
set leaf ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || $leaf ne ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf [$net getName]
    }
  }
}
set_load 60 [get_nets $leaf]
