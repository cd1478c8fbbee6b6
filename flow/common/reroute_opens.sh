#!/bin/bash
# Extract a routed database as sign-off does and route again every net that
# the extraction finds open, up to three rounds; fails if any remains open.
# Each round routes again every net found open in any round so far: on the
# top of run 15, the clock trunk nets routed again in one round left their
# neighbours on the trunk open in the next, and back.
# usage: reroute_opens.sh "ORFS MAKE COMMAND" RESULTS_DIR DATABASE SDC
# DATABASE and SDC are file names in RESULTS_DIR; DATABASE is rewritten in
# place and its extraction is left beside it as NAME.spef.
set -euo pipefail
orfs=$1
results=$2
db=$3
sdc=$4
stem=${db%.odb}
flow=$(cd "$(dirname "$0")/.." && pwd)

all=$results/${stem}_opens_all.txt
: > $all

# Each extraction runs apart from the router, which refuses the wires that
# extraction reorders (DRT-1010)
for round in 1 2 3; do
  $orfs run RUN_SCRIPT=$flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=${stem}_extract_$round \
    ECO_DB=$results/$db ECO_SPEF=$results/$stem.spef
  if python3 $flow/common/spef_opens.py $results/$stem.spef --list $results/${stem}_opens.txt; then
    exit 0
  fi
  if [ $round = 3 ]; then
    echo "open nets remain in $db after three routing rounds"
    exit 1
  fi
  sort -u $all $results/${stem}_opens.txt -o $all
  $orfs run RUN_SCRIPT=$flow/common/eco_reroute.tcl RUN_LOG_NAME_STEM=${stem}_reroute_$round \
    ECO_OPENS=$all ECO_INPUT=$db ECO_INPUT_SDC=$sdc
done
