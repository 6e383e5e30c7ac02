#!/bin/sh
# the router reports edges over the adjusted capacity with free tracks left (GRT-9010); those are
# left to the detailed router, and any other overflow stops the flow
report=$1
log=$2
[ -e "$report" ] || exit 0
last=$(grep 'GRT-9010' "$log" | tail -n 1)
case "$last" in
  *"all have free tracks"*)
    echo "global route: $last"
    ;;
  *)
    echo "global route ends with overflow: $report"
    exit 1
    ;;
esac
