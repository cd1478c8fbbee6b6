#!/bin/bash
# pfb_top repair on the routed database: extraction, repair and route, open nets
# usage: eco.sh "MAKE COMMAND OF THE ROUTE STAGES" RESULTS_DIR
set -euo pipefail
orfs=$1
results=$2
flow=$(cd "$(dirname "$0")/.." && pwd)

$orfs run RUN_SCRIPT=$flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract \
  ECO_DB=$results/6_final.odb ECO_SPEF=$results/6_eco_before.spef
$orfs run CORNERS=slow RUN_SCRIPT=$flow/pfb_top/eco.tcl RUN_LOG_NAME_STEM=6_eco
$flow/common/reroute_opens.sh "$orfs" $results 6_eco.odb 6_final.sdc

# Hold on the repaired database, fast corner alone (eco_hold.tcl)
$orfs run RUN_SCRIPT=$flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_hold_extract \
  ECO_DB=$results/6_eco.odb ECO_SPEF=$results/6_eco_fast.spef ECO_CAP_FACTOR=0.88
$orfs run CORNERS=fast RUN_SCRIPT=$flow/pfb_top/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold
$flow/common/reroute_opens.sh "$orfs" $results 6_eco.odb 6_final.sdc

# Antennas after the last route (eco_antenna.tcl), and open nets once more
$orfs run RUN_SCRIPT=$flow/pfb_top/eco_antenna.tcl RUN_LOG_NAME_STEM=6_eco_antenna
$flow/common/reroute_opens.sh "$orfs" $results 6_eco.odb 6_final.sdc

# The final report and the GDS read the repaired database in place of the
# filled one
cp $results/6_eco.odb $results/6_1_fill.odb
