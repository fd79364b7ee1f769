# Mode constraints of one level

source flow/$::env(BLOCK)/setup.tcl

# Read the SLVT views too, because the ECO may swap cells to SLVT
lappend vt_list SLVT
source flow/platform.tcl
set mode $::env(MODE)
set out $::env(OUT)

read_db $::env(DB)
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_spef $::env(SPEF)

# Resolve the port budgets against the routed clock tree, so the written file needs none of
# the helpers that the committed constraints source
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
write_sdc -no_timestamp $out/${design}_$mode.sdc
puts "constraints: wrote $out/${design}_$mode.sdc"
