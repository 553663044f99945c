#!/bin/bash
# Summary of the hand-off views

set -o pipefail
handoff=${1:?usage: scripts/handoff/summary.sh HANDOFF_OUT DATABASE SPEF_DIR CHECK_STATUS}
database=$2
spef_dir=$3
check_status=$4
design=tisdale_trk

echo "Tisdale-TRK hand-off views"
echo "database $database, sign-off parasitics $spef_dir"
echo

# List the views
echo "views in $handoff:"
for file in "$handoff/$design".{gds,lef,v,pg.v} "$handoff/${design}"_*.{sdc,spef,lib}; do
  if [ -f "$file" ]; then
    printf '  %-44s %8s\n' "$(basename "$file")" "$(du -h "$file" | cut -f1)"
  else
    echo "  missing: $file"
  fi
done
echo

# Gather the read-back verdicts
echo "read-back checks:"
for log in "$handoff"/checks/*.log; do
  case $(basename "$log") in
    bad_*) ;;
    *) grep -h '^HANDOFF CHECK' "$log" | sed 's/^/  /' || echo "  no verdict in $log" ;;
  esac
done
echo

# Count the tools' warnings in every session that wrote a view
echo "warnings of the sessions that wrote the views:"
warnings=$(cat "$handoff"/logs/*.log 2> /dev/null | grep -E '^\[WARNING|^Warning' | sed -E 's/^\[WARNING ([A-Z]+-[0-9]+)\].*/\1/; s/^Warning:? ?([0-9]*).*/STA-\1/' | sort | uniq -c)
echo "${warnings:-      none}" | sed 's/^ */  /'
echo

# Add the power figures
echo "power:"
if [ -f "$handoff/power.txt" ]; then
  sed 's/^/  /' "$handoff/power.txt"
else
  echo "  not run"
fi
echo

# Give the verdicts
views=PASS
[ "$check_status" = 0 ] || views=FAIL
power=$(grep -ho '^POWER [A-Z]*' "$handoff/power.txt" 2> /dev/null || echo "POWER NOT RUN")
echo "HANDOFF VIEWS $views, $power"
