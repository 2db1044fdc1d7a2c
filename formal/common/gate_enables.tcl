proc listing {pattern} {
  set path [file join [pwd] listing.txt]
  yosys tee -q -o $path select -list {*}$pattern
  set handle [open $path]
  set text [string trim [read $handle]]
  close $handle
  file delete $path
  set names {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend names [string range $line [expr {[string first / $line] + 1}] end]
    }
  }
  return $names
}

proc single {pattern what gate} {
  set names [listing $pattern]
  if {[llength $names] != 1} {
    error "clock gate $gate: expected one $what net, found [llength $names]"
  }
  return [lindex $names 0]
}

# FLIP-FLOPS ALONE
set top [lindex $argv 0]
yosys memory_map
yosys opt_clean
yosys dffunmap
yosys cd $top

# GATES TO ENABLES
# The library gate latches ENA or SE while the clock is low and passes the next rising
# edge when the latch holds 1. Each flip-flop behind it therefore loads at that edge
# exactly when ENA was high in the cycle before, which is a clock enable on the free clock.
set count 0
foreach gate [listing [list t:ICGx1_ASAP7_75t_L]] {
  set clock [single [list $gate %ci:+\[CLK\] w:* %i] CLK $gate]
  set enable [single [list $gate %ci:+\[ENA\] w:* %i] ENA $gate]
  if {[llength [listing [list $gate %ci:+\[SE\] w:* %i]]] != 0} {
    error "clock gate $gate: SE must be tied low"
  }
  foreach gated [listing [list $gate %co:+\[GCLK\] w:* %i]] {
    foreach flop [listing [list $gated %co:+\[CLK\] t:\$dff %i]] {
      yosys chtype -set \$dffe $flop
      yosys setparam -set EN_POLARITY 1 $flop
      yosys connect -port $flop EN $enable
      yosys connect -port $flop CLK $clock
      incr count
    }
    if {[llength [listing [list $gated %co t:* %i]]] != 0} {
      error "clock gate $gate: $gated drives more than flip-flop clocks"
    }
  }
  yosys delete $gate
}
yosys cd ..
yosys log "gate_enables: $count flip-flops moved to enables"
