# pfb_top placement: before legalisation

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common util.tcl]

# The fences stay through legalisation. setup.tcl sources regions.tcl, which
# puts every cell in a region that its copy may stand in before each
# detailed_placement, and pulls it inside first, so that the legaliser does
# not pack a group against its fence edges.
