#!/usr/bin/env bash
# Rebuilds both levels from the checkout to GDS, runs the sign-off command on
# each and then the project's own checks, and writes a table of the results.
#
# A step that passed is kept when a later run finds the same inputs by
# content (never by date), so a run that was stopped goes on where it
# stopped. Once a flow stage runs again, every stage after it runs too.
set -u
cd "$(dirname "$0")/.."

out=build/signoff_all
stamps="$out/stamps"
mkdir -p "$out" "$stamps"
table="$out/results.md"
failed=0
commit=$(git rev-parse --short HEAD)

{
  echo "| step | result | minutes |"
  echo "|---|---|---|"
} > "$table"

# Inputs by content
check_scripts=(scripts/check_targets.tcl scripts/clock_budget.tcl scripts/clock_slew.tcl scripts/flat_timing.tcl
  scripts/gray_report.tcl scripts/ir_report.py scripts/signoff_all.sh scripts/report_timing.tcl
  scripts/save_picture.tcl scripts/save_picture_view.tcl)
exclude=()
for file in "${check_scripts[@]}"; do
  exclude+=(":(exclude)$file")
done
tools=$( { openroad -version; yosys -V; signoff --version; git -C "${FLOW_HOME:-/opt/orfs/flow}" rev-parse HEAD 2>/dev/null; } 2>&1)
# Each level's flow has its own key, so that a change to the top or its
# repair keeps the partition's stages, and a change to the repair keeps the
# top's flow
hash_files() {
  git ls-files -z -- "$@" | sort -z | xargs -0 sha1sum
}
flow_files=(rtl constraints flow designs design.json Makefile make scripts eco hier_rtlmp "${exclude[@]}"
  ":(exclude)make/checks.mk" ":(exclude)make/targets.mk")
top_only=(":(exclude)rtl/slice" ":(exclude)constraints/link_slice.*" ":(exclude)flow/link_slice"
  ":(exclude)design.json" ":(exclude)scripts/link_slice_*" ":(exclude)make/eco.mk" ":(exclude)hier_rtlmp" ":(exclude)eco")
repair_only=(":(exclude)make/eco.mk" ":(exclude)scripts/link_slice_eco.tcl")
# Thread counts, pinned since the placer and router give another layout on
# another count: the partition runs alone, the top's routing after the
# partition's sign-off has ended
port_cores=14
slice_route_cores=12
tools="$tools
threads $port_cores $slice_route_cores"
port_key=$( { echo "$tools"; hash_files "${flow_files[@]}" "${top_only[@]}"; } | sha1sum | cut -c1-40)
slice_key=$( { echo "$tools"; hash_files "${flow_files[@]}" "${repair_only[@]}"; } | sha1sum | cut -c1-40)
flow_key=$( { echo "$tools"; hash_files "${flow_files[@]}"; } | sha1sum | cut -c1-40)
check_key=$( { echo "$flow_key"; hash_files . ':(exclude)doc' ':(exclude)runs' ':(exclude)README.md'; } | sha1sum | cut -c1-40)
# The own checks read no pending row; the drop of both levels reads the
# sign-off runs, and keeps their key
own_key=$( { echo "$flow_key"; hash_files . ':(exclude)doc' ':(exclude)runs' ':(exclude)README.md' \
  ':(exclude)signoff/pending'; } | sha1sum | cut -c1-40)

# Kept: the step passed before on the same inputs, and nothing before it in
# its chain ran again
kept() {
  local name="$1"
  local key="$2"
  local chain="$3"
  [ "$chain" = kept ] && [ -f "$stamps/$name" ] && [ "$(head -1 "$stamps/$name")" = "$key" ]
}

# chain: "kept" while every stage of the chain so far was kept
step() {
  local name="$1"
  local key="$2"
  local chain_var="$3"
  shift 3
  local chain="${!chain_var}"
  echo "=== $name"
  if kept "$name" "$key" "$chain"; then
    echo "| $name | pass (kept from commit $(sed -n 2p "$stamps/$name")) | $(sed -n 3p "$stamps/$name") |" >> "$table"
    return
  fi
  printf -v "$chain_var" ran
  rm -f "$stamps/$name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    local minutes=$(( (SECONDS - start + 30) / 60 ))
    echo "| $name | pass | $minutes |" >> "$table"
    printf '%s\n%s\n%s\n' "$key" "$commit" "$minutes" > "$stamps/$name"
  else
    echo "| $name | FAIL (see $out/$name.log) | $(( (SECONDS - start + 30) / 60 )) |" >> "$table"
    failed=$((failed + 1))
  fi
}

# The verdict is the last line of a sign-off run; only SIGNOFF PASS counts
verdict() {
  local name="$1"
  local key="$2"
  local config="$3"
  local cores=("${@:4}")
  echo "=== $name"
  if kept "$name" "$key" "$checks"; then
    echo "| $name | $(sed -n 3p "$stamps/$name") (kept from commit $(sed -n 2p "$stamps/$name")) | $(sed -n 4p "$stamps/$name") |" >> "$table"
    return
  fi
  rm -f "$stamps/$name"
  local start=$SECONDS
  signoff run "${cores[@]}" "$config" > "$out/$name.log" 2>&1
  local minutes=$(( (SECONDS - start + 30) / 60 ))
  local line
  line=$(grep "^SIGNOFF " "$out/$name.log" | tail -1)
  echo "| $name | ${line:-no verdict (see $out/$name.log)} | $minutes |" >> "$table"
  case "$line" in
    "SIGNOFF PASS"*) printf '%s\n%s\n%s\n%s\n' "$key" "$commit" "$line" "$minutes" > "$stamps/$name" ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# Partition to GDS and its views, one corner a session
port=kept
step link_port_synth "$port_key" port make synth-port PORT_CORES=$port_cores
step link_port_floorplan "$port_key" port make floorplan-port PORT_CORES=$port_cores
step link_port_place "$port_key" port make place-port PORT_CORES=$port_cores
step link_port_cts "$port_key" port make cts-port PORT_CORES=$port_cores
step link_port_route "$port_key" port make route-port PORT_CORES=$port_cores
step link_port_finish "$port_key" port make finish-port PORT_CORES=$port_cores
step link_port_views "$port_key" port make views-port PORT_CORES=$port_cores

# The partition's sign-off reads nothing of the top, so it runs beside the
# top's flow on cores that the flow leaves free
port_table="$out/port_verdict.md"
(
  table="$port_table"
  : > "$table"
  failed=0
  checks=$port
  verdict link_port_signoff "$check_key" signoff/link_port.toml -j 5
  exit "$failed"
) &
port_verdict=$!

# Top to GDS on those views, then its repair
slice=$port
step link_slice_synth "$slice_key" slice make synth-slice
step link_slice_floorplan "$slice_key" slice make floorplan-slice
step link_slice_place "$slice_key" slice make place-slice
step link_slice_cts "$slice_key" slice make cts-slice
step link_slice_route "$slice_key" slice make route-slice SLICE_CORES=$slice_route_cores
step link_slice_finish "$slice_key" slice make finish-slice
step link_slice_eco_func "$flow_key" slice make eco-slice-func
step link_slice_eco_func2 "$flow_key" slice make eco-slice-func2
step link_slice_eco_shift "$flow_key" slice make eco-slice-shift
step link_slice_eco_finish "$flow_key" slice make eco-slice-finish

# Sign-off of the top once the partition's has ended; the checks run again
# whenever either level was rebuilt
checks=kept
if [ "$port" = ran ] || [ "$slice" = ran ]; then
  checks=ran
fi
if ! wait "$port_verdict"; then
  failed=$((failed + 1))
fi
cat "$port_table" >> "$table"
verdict link_slice_signoff "$check_key" signoff/link_slice.toml

# Own checks on the final layouts, each on its own
own() {
  local one=$checks
  step "$@"
}
own flat_timing "$own_key" one make flat-timing
own gray_report "$own_key" one make gray-report
own clock_budget "$own_key" one make clock-budget
own clock_slew "$own_key" one make clock-slew
own targets_port "$own_key" one make targets-port
own targets_slice "$own_key" one make targets-slice
own scan_shift_port "$own_key" one make scan-shift SHIFT_STAGE=6_final.odb
own scan_shift_slice "$own_key" one make scan-shift-slice SHIFT_STAGE=6_final.odb \
  SHIFT_SLICE_ODB=build/flow/link_slice/results/asap7/link_slice/eco/6_final.odb
own four_state "$own_key" one make four-state
own ir_both_levels "$check_key" one make ir-report

echo "commit $commit" >> "$table"
cat "$table"
[ "$failed" -eq 0 ]
