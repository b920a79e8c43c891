# usage: tclsh tools/equiv.tcl -design JSON -netlist FILE -folder DIR [-hints DIR] [-scan] [-damage RECIPE]
#        [-threads N] [-cpus LIST] [-wall SECONDS]
package require json

set options [dict create -design "" -netlist "" -folder "" -hints "" -scan 0 -damage "" \
  -threads 3 -cpus 12-14 -wall 150]
for {set i 0} {$i < [llength $argv]} {incr i} {
  set key [lindex $argv $i]
  if {$key eq "-scan"} {
    dict set options -scan 1
  } elseif {[dict exists $options $key]} {
    dict set options $key [lindex $argv [incr i]]
  } else {
    puts stderr "equiv.tcl: unknown option $key"
    exit 5
  }
}
foreach key {-design -netlist -folder} {
  if {[dict get $options $key] eq ""} {
    puts stderr "equiv.tcl: $key is required"
    exit 5
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set netlist [file normalize [dict get $options -netlist]]
if {![file exists $netlist]} {
  puts stderr "equiv.tcl: no netlist $netlist"
  exit 5
}

# design
set channel [open [dict get $options -design]]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set clocks {}
foreach clock [dict get $design clocks] {
  lappend clocks [dict get $clock port]
}
if {![llength $clocks]} {
  puts stderr "equiv.tcl: the design names no clock"
  exit 5
}
set sources {}
foreach source [dict get $design files] {
  lappend sources [file join $root $source]
}

# Run in the resolved folder with the inputs one level below, because the checker
# refuses paths through the build link and inputs beside its job.
set folder [dict get $options -folder]
file delete -force $folder
file mkdir $folder/in
set folder [exec realpath $folder]

# candidate
set channel [open $netlist]
set text [read $channel]
close $channel

if {[dict get $options -scan]} {
  if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> ports]} {
    puts stderr "equiv.tcl: no module header in $netlist"
    exit 5
  }
  set header [string range $text {*}$ports]
  set kept {}
  foreach port [split $header ,] {
    if {[string trim $port] ne "scan_out"} {
      lappend kept $port
    }
  }
  if {[llength $kept] != [llength [split $header ,]] - 1} {
    puts stderr "equiv.tcl: scan_out is not a port of $netlist"
    exit 5
  }
  set text [string replace $text {*}$ports [join $kept ,]]
  if {![regsub {\moutput\s+((\[\d+:\d+\]\s+)?scan_out\s*;)} $text {wire \1} text]} {
    puts stderr "equiv.tcl: no declaration of output scan_out in $netlist"
    exit 5
  }
}

# A recipe line names an output port and a change to the name of the cell that drives it,
# so that exactly one gate computes another function.
if {[dict get $options -damage] ne ""} {
  set channel [open [dict get $options -damage]]
  set recipe {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
      set recipe $line
      break
    }
  }
  close $channel
  lassign $recipe port from to
  regsub -all {[\[\]().*+?{}^$|\\]} $port {\\&} port_pattern
  set pattern [string map [list PORT $port_pattern] {(\m[A-Za-z0-9_]+)\s+[^\s;(]+\s*\([^;]*\.Y\(\s*PORT\s*\)}]
  if {![regexp -indices $pattern $text -> cell_range]} {
    puts stderr "equiv.tcl: no cell drives $port in $netlist"
    exit 5
  }
  set cell [string range $text {*}$cell_range]
  set damaged [string map [list $from $to] $cell]
  if {$damaged eq $cell} {
    puts stderr "equiv.tcl: $port is driven by $cell, which the recipe does not change"
    exit 5
  }
  set text [string replace $text {*}$cell_range $damaged]
  puts "damaged copy: the $cell that drives $port is changed to $damaged"
}

set channel [open $folder/in/net.v w]
puts -nonewline $channel $text
close $channel

# libraries
# The RVT set is always read because the clock gate wrapper names an RVT cell.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {R RVT L LVT SL SLVT}
set used {RVT}
foreach {match tag} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
  set vt [dict get $flavours $tag]
  if {$vt ni $used} {
    lappend used $vt
  }
}
set libraries {}
foreach vt $used {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      puts stderr "equiv.tcl: expected one $group $vt library at SS, found [llength $found]"
      exit 5
    }
    lappend libraries [lindex $found 0]
  }
}
# A macro without a kit library is a partition that the netlist instantiates as a black box.
# The reference boxes the same module, so that both sides are compared at its pins.
set boxes {}
foreach macro [dict get $design macros] {
  if {[file exists $nldm/$macro.lib]} {
    lappend libraries $nldm/$macro.lib
  } elseif {[regexp "\\n\\s*$macro\\s+\\S+\\s*\\(" $text]} {
    lappend boxes $macro
  } else {
    puts stderr "equiv.tcl: $macro has no library in $nldm and no instance in $netlist"
    exit 5
  }
}

# reference
set command [list taskset -c [dict get $options -cpus] gatesyn ref --top $top -o $folder/in/ref.v --findings $folder/in/findings.txt]
foreach library $libraries {
  lappend command --lib $library
}
foreach box $boxes {
  lappend command --blackbox $box
}
if {[dict get $options -scan]} {
  lappend command --remove-port scan_out
}
if {[dict exists $design defines]} {
  foreach name [dict get $design defines] {
    lappend command -D $name
  }
}
if {[catch {exec {*}$command {*}$sources >& $folder/ref.log} message]} {
  puts stderr "equiv.tcl: the reference was not written: $message"
  exit 5
}

# hints
# The hints only guide the search and the claim is the same without them.
set hints ""
if {[file isdirectory [dict get $options -hints]]} {
  file copy [dict get $options -hints] $folder/in/hints
  set hints "hints: \['in/hints'\]"
} elseif {[dict get $options -hints] ne ""} {
  puts "no hints in [dict get $options -hints], so the search starts without them"
}

# job
# The registers are left free (mode replace) rather than paired by name. Pairing failed on
# this stage because its two clock gates share one enable and were matched crosswise.
set quoted {}
foreach library $libraries {
  lappend quoted '$library'
}
set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['[join $clocks {', '}]'\]"

# With free registers the control rule refuses a golden of several clocks, and under
# crossings: best_effort it asks for a partner of each crossing flop, which the reference's
# word registers (u_cfg_cdc.quant) cannot give. The rule is turned off for such a design, so
# pulses on clocks and resets go unseen here and the crossings rest on the CDC check.
if {[llength $clocks] > 1} {
  puts $channel "control_rule: off"
}
if {[dict get $options -scan]} {
  puts $channel "constants: {scan_en: 0}"
}
if {$hints ne ""} {
  puts $channel $hints
}
puts $channel "threads: [dict get $options -threads]"
puts $channel "budget_wall_s: [dict get $options -wall]"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel

# check
# The outer time-out only guards against a hang, and the wall budget ends the search first.
cd $folder
set limit [expr {[dict get $options -wall] + 60}]
set start [clock seconds]
set status [catch {exec timeout $limit taskset -c [dict get $options -cpus] eqcheck --config job.yaml >& run.log} message run_options]
set code 0
if {$status} {
  set error_code [dict get $run_options -errorcode]
  if {[lindex $error_code 0] eq "CHILDSTATUS"} {
    set code [lindex $error_code 2]
  } else {
    puts stderr "equiv.tcl: $message"
    set code 5
  }
}
set verdict [exec sh -c {grep -h 'Verdict' run.log || true}]
puts "[file tail $netlist]: exit $code after [expr {[clock seconds] - $start}] s"
puts $verdict
exit $code
