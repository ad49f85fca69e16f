#!/bin/bash
# Prove a module's assertions by k-induction with SymbiYosys, every input free
# Words: work folder, top module, depth, time-out in seconds, source files in order.
# Writes one line to FOLDER/result.txt and exits 0 only when both the base case and the
# induction pass:
#   proven DEPTH
#   counterexample ASSERTION STEP TRACE
#   undecided DEPTH
#   timeout SECONDS
#   error WHAT
set -u
work=$1 top=$2 depth=$3 timeout=$4
shift 4

sby=${SBY:-sby}
solver=${SBY_SOLVER:-yices}

mkdir -p "$work"
work=$(realpath "$work")
result=$work/result.txt
rm -rf "$work/proof" "$result"

verdict() {
  echo "$*" > "$result"
  cat "$result"
  [ "$1" = proven ]
  exit
}

command -v "$sby" > /dev/null || verdict error "$sby not found"
files=""
for file in "$@"; do
  [ -f "$file" ] || verdict error "no file $file"
  files="$files $(realpath "$file")"
done

cat > "$work/proof.sby" <<END
[options]
mode prove
depth $depth
timeout $timeout

[engines]
smtbmc $solver

[script]
read_slang --top $top$files
prep -top $top
END

# sby's own exit code is its status as a bit mask, so the status file is read instead.
"$sby" -f -d "$work/proof" "$work/proof.sby" > "$work/proof.log" 2>&1
status=$(awk 'NR == 1 { print $1 }' "$work/proof/status" 2>/dev/null)

case "$status" in
  PASS)
    grep -q "successful proof by k-induction" "$work/proof.log" || verdict error "PASS without an induction"
    verdict proven "$depth"
    ;;
  FAIL)
    # the base case's trace, from reset
    line=$(grep -A1 "counterexample trace \[basecase\]" "$work/proof.log" | grep "failed assertion" | head -1)
    trace=$(ls "$work"/proof/engine_*/trace.vcd 2>/dev/null | head -1)
    assertion=$(sed -E 's/.*failed assertion (\S+) .*/\1/; s/.*[.\\]//' <<< "$line")
    step=$(sed -nE 's/.* step ([0-9]+)$/\1/p' <<< "$line")
    [ -n "$assertion" ] && [ -n "$step" ] && [ -n "$trace" ] || verdict error "FAIL without a counterexample"
    verdict counterexample "$assertion" "$step" "$trace"
    ;;
  UNKNOWN)
    verdict undecided "$depth"
    ;;
  TIMEOUT)
    verdict timeout "$timeout"
    ;;
  *)
    verdict error "status ${status:-missing}, see $work/proof.log"
    ;;
esac
