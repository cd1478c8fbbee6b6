#!/bin/bash
# pfb_top last electrical repair on the finished database (eco_last.tcl):
# extraction, the repair of what is over a limit, routing, open nets
# usage: eco_last.sh "MAKE COMMAND OF THE ROUTE STAGES" RESULTS_DIR
set -euo pipefail
orfs=$1
results=$2
flow=$(cd "$(dirname "$0")/.." && pwd)

$orfs run RUN_SCRIPT=$flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_last_extract \
  ECO_DB=$results/6_final.odb ECO_SPEF=$results/6_eco_before.spef
$orfs run CORNERS=slow RUN_SCRIPT=$flow/pfb_top/eco_last.tcl RUN_LOG_NAME_STEM=6_eco_last
$flow/common/reroute_opens.sh "$orfs" $results 6_eco.odb 6_final.sdc

# The final report and the GDS read the repaired database
cp $results/6_eco.odb $results/6_1_fill.odb
