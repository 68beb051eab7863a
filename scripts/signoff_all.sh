#!/usr/bin/env bash
# Rebuilds both levels from the checkout to GDS, runs the sign-off command on
# each and then the project's own checks, and writes a table of the results.
set -u
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
table="$out/results.md"
failed=0

{
  echo "| step | result |"
  echo "|---|---|"
} > "$table"

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "| $name | pass |" >> "$table"
  else
    echo "| $name | FAIL (see $out/$name.log) |" >> "$table"
    failed=$((failed + 1))
  fi
}

# The verdict is the last line of a sign-off run; only SIGNOFF PASS counts
verdict() {
  local name="$1"
  local config="$2"
  echo "=== $name"
  signoff run "$config" > "$out/$name.log" 2>&1
  local line
  line=$(grep "^SIGNOFF " "$out/$name.log" | tail -1)
  echo "| $name | ${line:-no verdict (see $out/$name.log)} |" >> "$table"
  case "$line" in
    "SIGNOFF PASS"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# Partition to GDS and its views, one corner a session
step link_port_flow make synth-port floorplan-port place-port cts-port route-port finish-port
step link_port_views make views-port

# Top to GDS on those views
step link_slice_flow make synth-slice floorplan-slice place-slice cts-slice route-slice finish-slice eco-slice

# Sign-off of each level, the partition first
verdict link_port_signoff signoff/link_port.toml
verdict link_slice_signoff signoff/link_slice.toml

# Own checks on the final layouts
step flat_timing make flat-timing
step gray_report make gray-report
step clock_budget make clock-budget
step targets_port make targets-port
step targets_slice make targets-slice
step scan_shift_port make scan-shift SHIFT_STAGE=6_final.odb
step scan_shift_slice make scan-shift-slice SHIFT_STAGE=6_final.odb \
  SHIFT_SLICE_ODB=build/flow/link_slice/results/asap7/link_slice/eco/6_final.odb
step four_state make four-state
step ir_both_levels make ir-report

echo "commit $(git rev-parse --short HEAD)" >> "$table"
cat "$table"
[ "$failed" -eq 0 ]
