# Placed design checks

source flow/$::env(BLOCK)/setup.tcl
source flow/platform.tcl
set build $::env(BUILD)
set mode $::env(MODE)
set failures 0

read_db $build/3_place.odb
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

# Read the mode's constraints and fail on a name that matches nothing
puts "check: reading constraints/${design}_$mode.sdc"
utl::teeStringBegin
set read_failed [catch {read_sdc constraints/${design}_$mode.sdc} read_error]
set messages [utl::teeStringEnd]
if {$read_failed} {
  puts "check: FAIL read_sdc stopped: $read_error"
  incr failures
}
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    puts "check: FAIL $line"
    incr failures
  }
}

# Every endpoint constrained, no loop, every register clocked
puts "check: check_setup in $mode mode"
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
  puts "check: FAIL check_setup reports problems"
  incr failures
}

# Both supplies reach every cell
foreach net {VDD VSS} {
  puts "check: power grid of $net"
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: FAIL $net: $message"
    incr failures
  }
}
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
puts "check: $open_pins unconnected supply pins"
if {$open_pins > 0} {
  incr failures
}

if {$failures > 0} {
  puts "check: $failures failures in $mode mode"
  exit 1
}
puts "check: $mode mode passed"
