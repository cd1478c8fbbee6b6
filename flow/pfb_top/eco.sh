#!/bin/bash
# pfb_top repair on the routed database: extraction, repair and route, open nets
# usage: eco.sh "MAKE COMMAND OF THE ROUTE STAGES" RESULTS_DIR
set -euo pipefail
orfs=$1
results=$2
flow=$(cd "$(dirname "$0")/.." && pwd)
shift_sdc=$(cd "$flow/.." && pwd)/constraints/pfb_top_shift.sdc

$orfs run RUN_SCRIPT=$flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract \
  ECO_DB=$results/6_final.odb ECO_SPEF=$results/6_eco_before.spef
$orfs run CORNERS=slow RUN_SCRIPT=$flow/pfb_top/eco.tcl RUN_LOG_NAME_STEM=6_eco
$flow/common/reroute_opens.sh "$orfs" $results 6_eco.odb 6_final.sdc

# Nets on setup paths at slow, from the open-net check's extraction of the
# repaired database (hold_keep.tcl)
$orfs run CORNERS=slow RUN_SCRIPT=$flow/pfb_top/hold_keep.tcl RUN_LOG_NAME_STEM=6_eco_hold_keep \
  HOLD_DB=6_eco.odb HOLD_DB_SDC=6_final.sdc HOLD_SPEF=$results/6_eco.spef HOLD_KEEP=$results/6_eco_hold_keep.txt \
  PFB_TOP_SHIFT_SDC=$shift_sdc

# Hold on the repaired database, fast corner alone (eco_hold.tcl), in each
# mode on an extraction of its own
for mode in func shift; do
  $orfs run RUN_SCRIPT=$flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_hold_extract_$mode \
    ECO_DB=$results/6_eco.odb ECO_SPEF=$results/6_eco_fast.spef ECO_CAP_FACTOR=0.88
  $orfs run CORNERS=fast RUN_SCRIPT=$flow/pfb_top/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold_$mode \
    HOLD_MODE=$mode HOLD_KEEP=$results/6_eco_hold_keep.txt PFB_TOP_SHIFT_SDC=$shift_sdc
  $flow/common/reroute_opens.sh "$orfs" $results 6_eco.odb 6_final.sdc
done

# Antennas after the last route (eco_antenna.tcl), and open nets once more
$orfs run RUN_SCRIPT=$flow/pfb_top/eco_antenna.tcl RUN_LOG_NAME_STEM=6_eco_antenna
$flow/common/reroute_opens.sh "$orfs" $results 6_eco.odb 6_final.sdc

# The final report and the GDS read the repaired database in place of the
# filled one
cp $results/6_eco.odb $results/6_1_fill.odb
