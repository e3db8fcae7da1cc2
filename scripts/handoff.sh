#!/usr/bin/env bash
# Hand-off views of a level

set -euo pipefail
level=$1
out=$2
shift 2

# Name each view after the level, the corner or the mode
name_of() {
  case $1 in
    */final/layout.gds) echo "$level.gds" ;;
    */final/netlist.v) echo "$level.v" ;;
    */views/abstract.lef) echo "$level.lef" ;;
    */views/*.lib | */views/*.spef) echo "${level}_$(basename "$1")" ;;
    constraints/*.sdc) basename "$1" ;;
    *) echo "handoff: no view is named for $1" >&2; return 1 ;;
  esac
}

# Stop before copying anything when a view is missing
# A level whose views were written before routing has no SPEF, so it stops here.
missing=0
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "handoff: $level lacks $file" >&2
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 1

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

# Write the checksums last, so that they mark a complete set
views=$(cd "$out" && find . -maxdepth 1 -type f -printf '%f\n' | sort)
(cd "$out" && sha256sum $views > SHA256SUMS.part && mv SHA256SUMS.part SHA256SUMS)
echo "handoff: $level complete, $(($(wc -l < "$out/SHA256SUMS"))) views in $out"
