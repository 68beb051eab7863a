#!/bin/sh
# One mutant proof from the project root: mutated RTL, miter, SBY.
# Usage: run_proof.sh SPEC SBY_FILE OUTPUT_DIR SECONDS pass|fail
spec=$1
sby_file=$2
out=$3
limit=$4
expect=$5
name=$(basename "$out")

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

python3 tests/proofs/mutate.py "$spec" "$out" || { echo "$name: undecided (mutation failed)"; exit 1; }
. "$out/proof.env"

PROOF_OUTPUT="$out/miter.il" yosys -q -l "$out/miter.log" -c tests/proofs/miter.tcl > /dev/null 2>&1 \
	|| { echo "$name: undecided (miter failed, see $out/miter.log)"; exit 1; }

start=$(date +%s)
PROOF_MITER="$out/miter.il" timeout "$limit" sby -f -d "$out/sby" "$sby_file" > "$out/sby.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

status=$(cut -d ' ' -f 1 "$out/sby/status" 2>/dev/null)
case "$status" in
	PASS) verdict="proved" ;;
	FAIL) verdict="not equivalent" ;;
	"") [ $code -eq 124 ] && verdict="undecided (time limit of $limit s)" || verdict="undecided (SBY exit $code)" ;;
	*) verdict="undecided (SBY $status)" ;;
esac
case "$expect:$status" in
	pass:PASS | fail:FAIL) result=0; note="" ;;
	fail:*) result=1; note=", a counterexample was expected" ;;
	*) result=1; note="" ;;
esac
[ "$expect" = fail ] && [ $result -eq 0 ] && note=", as expected"
echo "$name: $verdict in $seconds s$note" | tee "$out/verdict.txt"
exit $result
