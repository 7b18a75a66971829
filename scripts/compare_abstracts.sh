#!/usr/bin/env bash
# Placed and routed abstract comparison
#
# The routed abstract also blocks the Vt implant layers of the cells that the
# final stage swapped, which the top never routes on, so those layers are
# left out of the comparison.

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 PLACED.lef ROUTED.lef"
  exit 2
fi
for file in "$1" "$2"; do
  [ -s "$file" ] || { echo "compare-abstracts: missing $file"; exit 1; }
done

# drop the implant layers' obstructions
strip_implants() {
  awk '/^ *LAYER [A-Z]*VT[NP] ;/ { skip = 1; next }
       skip && /^ *RECT / { next }
       { skip = 0; print }' "$1"
}

echo "compare-abstracts: $1 against $2"
if ! differences=$(diff <(strip_implants "$1") <(strip_implants "$2")); then
  head -n 10 <<< "$differences"
  echo "compare-abstracts: the abstracts differ, so the top must be floorplanned again"
  exit 1
fi
pins=$(grep -c '^  PIN ' "$1")
echo "compare-abstracts: same outline, $pins pins and routing obstructions"
