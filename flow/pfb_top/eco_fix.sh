#!/bin/bash
# pfb_top fixes after the last repair (eco_fix.tcl): extraction of the last
# repair's database, the fixes, routing, open nets, and the filled database
# for the final report and the GDS
# usage: eco_fix.sh "MAKE COMMAND OF THE ROUTE STAGES" RESULTS_DIR
# The stage reads 6_eco.odb, which only the last repair (eco_last.sh)
# writes, so that it can run again without the repairs before it.
set -euo pipefail
orfs=$1
results=$2
flow=$(cd "$(dirname "$0")/.." && pwd)

# Transition at a slice input pin above which the pin gets repeaters: the
# slice's first cell at such a pin allows 2.507 ns at slow (Liberty), less
# a fifth for the change between this extraction and sign-off's
export PFB_SLICE_PIN_SLEW=2.0

$orfs run RUN_SCRIPT=$flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_fix_extract \
  ECO_DB=$results/6_eco.odb ECO_SPEF=$results/6_fix_before.spef
$orfs run CORNERS=slow RUN_SCRIPT=$flow/pfb_top/eco_fix.tcl RUN_LOG_NAME_STEM=6_fix
$flow/common/reroute_opens.sh "$orfs" $results 6_fix.odb 6_final.sdc

cp $results/6_fix.odb $results/6_1_fill.odb
