lassign $argv report include

set channel [open $report]
set lengths {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain domain flops]} {
    if {$chain != [llength $lengths]} {
      puts stderr "$report: chain $chain is out of order"
      exit 1
    }
    lappend lengths $flops
  }
}
close $channel

if {![llength $lengths]} {
  puts stderr "$report: no scan chain listed"
  exit 1
}

set channel [open $include w]
puts $channel "localparam int SCAN_CHAINS = [llength $lengths];"
puts $channel "localparam int SCAN_LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $channel "localparam int SCAN_LENGTH \[SCAN_CHAINS\] = '{[join $lengths {, }]};"
close $channel
