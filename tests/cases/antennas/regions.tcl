# Region check list parser of the slice's diode stage, on one list

source [file join [file dirname [info script]] .. .. .. flow pfb_slice setup.tcl]
source [file join [file dirname [info script]] .. .. .. flow pfb_slice antennas.tcl]

set failures [pfb_slice::region_failures $::env(PFB_LIST)]
foreach failure $failures {
  puts "region_failures: $failure"
}
puts "region_failures: [llength $failures] failures read"
