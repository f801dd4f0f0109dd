#!/usr/bin/env bash
set -eu

# The shift-mode SDC with scan_en held at 1, under which OpenSTA clocks no
# register behind an ICG
cp "$1" "$2"
echo 'set_case_analysis 1 [get_ports scan_en]' >> "$2"
grep -q "^set_case_analysis 1 \[get_ports scan_en\]" "$2"
