# pfb_top placement: before legalisation

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common util.tcl]

# The fences hold from here on (regions.tcl, sourced by setup.tcl): every
# legalisation first gives each new cell the region of the copy that it
# carries, or of the one domain that it serves.
