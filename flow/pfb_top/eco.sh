#!/bin/bash
# pfb_top repair on the routed database: extraction, repair and route, open nets
# usage: eco.sh "MAKE COMMAND OF THE ROUTE STAGES" RESULTS_DIR
set -euo pipefail
orfs=$1
results=$2
flow=$(cd "$(dirname "$0")/.." && pwd)

$orfs run RUN_SCRIPT=$flow/pfb_top/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract \
  ECO_DB=$results/6_final.odb ECO_SPEF=$results/6_eco_before.spef
$orfs run CORNERS=slow RUN_SCRIPT=$flow/pfb_top/eco.tcl RUN_LOG_NAME_STEM=6_eco

# Each extraction runs apart from the router, which refuses the wires it
# reorders
for round in 1 2 3; do
  $orfs run RUN_SCRIPT=$flow/pfb_top/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract_$round \
    ECO_DB=$results/6_eco.odb ECO_SPEF=$results/6_eco.spef
  if python3 $flow/common/spef_opens.py $results/6_eco.spef --list $results/6_eco_opens.txt; then
    break
  fi
  if [ $round = 3 ]; then
    echo "open nets remain after three routing rounds"
    exit 1
  fi
  $orfs run RUN_SCRIPT=$flow/pfb_top/eco_reroute.tcl RUN_LOG_NAME_STEM=6_eco_reroute_$round \
    ECO_OPENS=$results/6_eco_opens.txt
done

# The final report and the GDS read the repaired database in place of the
# filled one
cp $results/6_eco.odb $results/6_1_fill.odb
