# Antenna report parser of the slice's antenna repair, on one report

source [file join [file dirname [info script]] .. .. .. flow pfb_slice setup.tcl]
source [file join [file dirname [info script]] .. .. .. flow pfb_slice antennas.tcl]

set gates [pfb_slice::antenna_gates $::env(PFB_REPORT) $::env(PFB_EXPECTED)]
dict for {net pins} $gates {
  puts "antenna_gates: $net: $pins"
}
puts "antenna_gates: [dict size $gates] nets over the ratio"
