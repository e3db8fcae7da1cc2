#!/usr/bin/env bash
# Hand-off views of a level

set -euo pipefail
level=$1
out=$2
signoff=$3
shift 3

# Name each view after the level, the corner or the mode
name_of() {
  case $1 in
    */final/layout.gds) echo "$level.gds" ;;
    */final/layout.odb) echo "$level.odb" ;;
    */final/netlist.v) echo "$level.v" ;;
    */views/abstract.lef) echo "$level.lef" ;;
    */views/*.lib) echo "${level}_$(basename "$1")" ;;
    */parasitics/*.spef) echo "${level}_$(basename "$1")" ;;
    */handoff/sdc/*.sdc) basename "$1" ;;
    *) echo "handoff: no view is named for $1" >&2; return 1 ;;
  esac
}

# Stop before copying anything when a view is missing
# A level whose views were written before routing has no SPEF, so it stops here.
activity=$signoff/activity
missing=0
for file in "$@" "$activity/activity.tcl" "$activity/run.log" "$activity/run.log.cmd" "$signoff/report.json"; do
  if [ ! -s "$file" ]; then
    echo "handoff: $level lacks $file" >&2
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 1

# Take parasitics and activity only from a sign-off run of this layout
# The run's report keeps the checksum of the DEF that it read, and the DEF lies beside the GDS. The DEF is found
# by its build folder, since an ECO's run also reads the start layout of the level of the same name.
for file in "$@"; do
  case $file in */final/layout.gds) def=$(dirname "$file")/layout.def ;; esac
done
def_sum=$(sha256sum "$def" | cut -d' ' -f1)
read_sum=$(python3 -c '
import json, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
print(" ".join(value for key, value in inputs.items() if key.endswith(sys.argv[2])))
' "$signoff/report.json" "$(basename "$(dirname "$(dirname "$def")")")/final/layout.def")
if [ "$read_sum" != "$def_sum" ]; then
  echo "handoff: the sign-off run in $signoff read another layout than $def (sha256 ${read_sum:-none} against $def_sum)" >&2
  exit 1
fi
echo "handoff: sign-off run $signoff read $def"

# Clear the old views
mkdir -p "$out"
find "$out" -mindepth 1 -maxdepth 1 -type f -delete

# Copy the views
for file in "$@"; do
  name=$(name_of "$file")
  cp "$file" "$out/$name.part"
  mv "$out/$name.part" "$out/$name"
  echo "handoff: $out/$name from $file"
done

# Collect the power-virus activity over the window that the bench printed
# The sign-off power check counts the toggles of the virus run between the two times that it passes as
# plusargs, and both must be figures that the run printed.
command=$(cat "$activity/run.log.cmd")
if ! grep -q -- '+test=virus' <<< "$command"; then
  echo "handoff: the power check of $signoff ran another workload than the virus run: $command" >&2
  exit 1
fi
from=$(grep -o -- '+so_from_ns=[0-9.]*' <<< "$command" | cut -d= -f2 || true)
to=$(grep -o -- '+so_to_ns=[0-9.]*' <<< "$command" | cut -d= -f2 || true)
if [ -z "$from" ] || [ -z "$to" ]; then
  echo "handoff: the power check of $signoff counted the whole virus run, not a window; give [power] from_ns and" \
    "to_ns in signoff/$level.toml the figures that the run prints" >&2
  exit 1
fi
figures=$(grep '^FIGURE ' "$activity/run.log" || true)
for time in "$from" "$to"; do
  if ! awk -v time="$time" '$1 == "FIGURE" && $3 + 0 == time + 0 { found = 1 } END { exit !found }' <<< "$figures"; then
    echo "handoff: the window bound $time ns is no figure that the virus run printed" >&2
    exit 1
  fi
done
cp "$activity/activity.tcl" "$out/${level}_virus_activity.tcl.part"
mv "$out/${level}_virus_activity.tcl.part" "$out/${level}_virus_activity.tcl"
{
  echo "run +test=virus"
  echo "from_ns $from"
  echo "to_ns $to"
  awk -v from="$from" -v to="$to" '$3 + 0 == from + 0 || $3 + 0 == to + 0' <<< "$figures"
} > "$out/${level}_virus_window.txt"
echo "handoff: $out/${level}_virus_activity.tcl over $from to $to ns, from $activity"

# Write the checksums last, so that they mark a complete set
views=$(cd "$out" && find . -maxdepth 1 -type f -printf '%f\n' | sort)
(cd "$out" && sha256sum $views > SHA256SUMS.part && mv SHA256SUMS.part SHA256SUMS)
echo "handoff: $level complete, $(($(wc -l < "$out/SHA256SUMS"))) views in $out"
