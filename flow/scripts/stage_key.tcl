set root [pwd]
set outputs {}
set values {}
set command ""
set mode check
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option]
  switch -- $option {
    -root { set argv [lassign $argv root] }
    -output { set argv [lassign $argv output]; lappend outputs $output }
    -value { set argv [lassign $argv value]; lappend values $value }
    -do { set argv [lassign $argv command] }
    -adopt { set mode adopt }
    -refresh { set mode refresh }
    default { puts stderr "stage key: unknown option $option"; exit 2 }
  }
}
set inputs [lassign $argv key_file]
if {$key_file eq ""} {
  puts stderr "stage key: no key file given"
  exit 2
}
if {$outputs eq ""} {
  set outputs [list [file rootname $key_file]]
}
set root [file normalize $root]

proc relative {path} {
  set prefix "$::root/"
  if {[string first $prefix $path] == 0} {
    return [string range $path [string length $prefix] end]
  }
  return $path
}

set name [relative [lindex $outputs 0]]

proc outputs_exist {} {
  foreach output $::outputs {
    if {![file exists $output]} {
      return 0
    }
  }
  return 1
}

proc fail {message} {
  puts stderr "stage key $::name: $message"
  exit 2
}

# key text
proc key_text {values inputs} {
  set lines {}
  foreach value $values {
    lappend lines "value $value"
  }
  set inputs [lsort -unique $inputs]
  foreach input $inputs {
    if {![file isfile $input]} {
      fail "no input [relative $input]"
    }
  }
  if {[llength $inputs] > 0} {
    foreach line [split [string trim [exec sha256sum -- {*}$inputs]] \n] {
      regexp {^(\S+)\s+\*?(.*)$} $line -> sum path
      lappend lines "file $sum  [relative $path]"
    }
  }
  return "[join $lines \n]\n"
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.new $path
}

# names of the inputs and values whose lines differ
proc differences {old new} {
  set before {}
  foreach line [split [string trim $old] \n] {
    if {[regexp {^file (\S+)  (.*)$} $line -> sum path]} {
      dict set before $path $sum
    } elseif {[regexp {^value ([^=]*)=(.*)$} $line -> variable value]} {
      dict set before "value $variable" $value
    }
  }
  set after {}
  foreach line [split [string trim $new] \n] {
    if {[regexp {^file (\S+)  (.*)$} $line -> sum path]} {
      dict set after $path $sum
    } elseif {[regexp {^value ([^=]*)=(.*)$} $line -> variable value]} {
      dict set after "value $variable" $value
    }
  }
  set found {}
  dict for {item content} $after {
    if {![dict exists $before $item]} {
      lappend found "new $item"
    } elseif {[dict get $before $item] ne $content} {
      lappend found "changed $item"
    }
  }
  dict for {item content} $before {
    if {![dict exists $after $item]} {
      lappend found "dropped $item"
    }
  }
  return [join $found ", "]
}

# A key written for outputs that already exist takes the date of the oldest, so that no
# output is older than its key.
proc write_dated {text} {
  write_text $::key_file $text
  set oldest [lindex [split [exec ls -1dtr -- {*}$::outputs] \n] 0]
  exec touch -r $oldest $::key_file
  file delete $::key_file.dry
}

# A dry run of make (-n, -q or -t) runs this rule but must change no key. Where the key
# would change, its date is moved on instead, so that the dry run lists the stages after
# it, and its old date is kept in a .dry file. Any later run that finds the key unchanged
# puts that date back.
set flags [lindex [regexp -inline -all {\S+} "-[expr {[info exists env(MAKEFLAGS)] ? $env(MAKEFLAGS) : {}}]"] 0]
set dry [regexp {[nqt]} $flags]
set marker $key_file.dry

if {$mode eq "adopt"} {
  if {![outputs_exist]} {
    puts "stage key $name: no output, its key is left to its next build"
    exit 0
  }
  set text [key_text $values $inputs]
  if {!$dry} {
    write_dated $text
  }
  puts "stage key $name: adopted"
  exit 0
}

# an output changed in place gets the key of what it now holds
if {$mode eq "refresh"} {
  if {![file exists $key_file] || ![outputs_exist]} {
    fail "no key or no output to refresh"
  }
  set kept {}
  set listed {}
  foreach line [split [string trim [read_text $key_file]] \n] {
    if {[regexp {^value (.*)$} $line -> value]} {
      lappend kept $value
    } elseif {[regexp {^file \S+  (.*)$} $line -> path]} {
      lappend listed [expr {[file pathtype $path] eq "absolute" ? $path : [file join $root $path]}]
    }
  }
  write_dated [key_text $kept $listed]
  exit 0
}

set text [key_text $values $inputs]
set old ""
if {[file exists $key_file]} {
  set old [read_text $key_file]
}

if {$text eq $old} {
  if {[file exists $marker]} {
    exec touch -r $marker $key_file
    file delete $marker
  }
  if {!$dry && $command ne "" && ![outputs_exist]} {
    puts "stage key $name: no output, the step that provides it runs"
    if {[catch {exec sh -c $command >@ stdout 2>@ stderr}]} {
      fail "its command failed"
    }
  }
  exit 0
}

set reason [expr {$old eq "" ? "no key yet" : [differences $old $text]}]
if {$dry} {
  puts "stage key $name: would run again ($reason)"
  if {[file exists $key_file]} {
    if {![file exists $marker]} {
      exec touch -r $key_file $marker
    }
    exec touch $key_file
  }
  exit 0
}

puts "stage key $name: runs again ($reason)"
if {$command ne "" && [catch {exec sh -c $command >@ stdout 2>@ stderr}]} {
  fail "its command failed"
}
write_text $key_file $text
file delete $marker
