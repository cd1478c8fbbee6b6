# pfb_slice net names, ahead of the fillers

# Run 5's scan-enable tree gave each branch net its buffer's name. A flat
# netlist can't hold both, and the parasitics' name map loses the nets, so
# each such net takes its name with _out added, as scan.tcl gives it now.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_out
    incr renamed
  }
}
utl::info FLW 71 "$renamed nets renamed apart from their cells"
