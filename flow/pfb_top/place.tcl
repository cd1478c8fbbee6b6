# pfb_top placement: before legalisation

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common util.tcl]

# Fences steer the global placement only. Kept through legalisation, they
# packed each domain's cells from the fence edges, moved cells 25 um on
# average and up to 1.1 mm, and cost the placed design the 3 ns of setup
# slack that repair had just won back.
# The shared regions procedures (pfb::assign_regions and pfb::hold_regions in
# flow/common/regions.tcl) keep the fences through every later legalisation
# and give each repair buffer its domain's region. They stop on a cell of no
# domain, and the top has such cells (sample port buffers, clock and transit
# buffers), so the top removes its fences here until they accept them.
pfb::remove_fences
