#!/bin/sh
# Runs a command as one stage of a make run, prints its time and appends a
# line to FILE: stage, start and end (UTC), minutes and seconds, exit status.
# Usage: scripts/stage_time.sh FILE NAME COMMAND...
if [ $# -lt 3 ]; then
  echo "usage: $0 FILE NAME COMMAND..." >&2
  exit 2
fi
file=$1
name=$2
shift 2
start=$(date -u +%s)
"$@"
status=$?
end=$(date -u +%s)
elapsed=$((end - start))
line=$(printf '%s\t%s\t%s\t%d min %02d s\t%s' "$name" "$(date -u -d @$start +%FT%TZ)" \
  "$(date -u -d @$end +%FT%TZ)" $((elapsed / 60)) $((elapsed % 60)) $status)
mkdir -p "$(dirname "$file")"
printf '%s\n' "$line" >> "$file"
echo "STAGE $name: $((elapsed / 60)) min $((elapsed % 60)) s, exit status $status"
exit $status
