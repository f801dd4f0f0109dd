#!/usr/bin/env bash
set -eu

# Every mapped name gets u_slice1/ in front, as in a SPEF extracted for that
# instance one level up, so no slice net matches under read_spef -path
awk '
  /^\*NAME_MAP/ { in_map = 1; print; next }
  /^\*[A-Z_]+/ { in_map = 0 }
  in_map && /^\*[0-9]+ / { print $1, "u_slice1/" $2; next }
  { print }
' "$1" > "$2"
grep -q "^\*[0-9]* u_slice1/" "$2"
