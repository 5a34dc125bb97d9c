#!/bin/bash
# Proof that the two copies of the pair states are equal: run.sh WORK_DIR [RTL_DIR]
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${1:?usage: run.sh WORK_DIR [RTL_DIR]}
rtl=$(cd "${2:-$repo/rtl}" && pwd)

# The broken copy writes LOADING into pair_state where the next state is LOADED
broken=$here/mutants/pair_state_loaded.diff

# Tools
for tool in yosys sby yosys-smtbmc yices-smt2 patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

prepare() {
  local dir=$work/$1

  mkdir -p "$dir"
  cp "$here/proof.sby" "$here/copies.sv" "$here/top.v" "$here/../mutants/icg_model.v" "$rtl/clock_gate.sv" \
    "$rtl/fft_sequencer.sv" "$dir/"
}

prepare proof
prepare broken
if ! patch --batch --fuzz=0 --no-backup-if-mismatch --quiet -p2 "$work/broken/fft_sequencer.sv" < "$broken"; then
  echo "FAIL: $(basename "$broken") does not apply to $rtl/fft_sequencer.sv"
  exit 1
fi

# Outcome against expectation
# sby exits with 0 on a pass and 2 on a counterexample. A time-out, an unknown result or an error counts as
# neither.
failures=0

run_sby() {
  local variant=$1 expected=$2
  local dir=$work/$variant
  local start=$SECONDS status outcome detail depth step

  (cd "$dir" && timeout 600 sby -f proof.sby > proof.log 2>&1)
  status=$?
  case $status in
    0) outcome=pass ;;
    2) outcome=fail ;;
    *) outcome=error ;;
  esac
  detail=$(grep -m1 -o "successful proof by k-induction\|failed assertion .*\|DONE (.*)" "$dir/proof.log" |
    sed -E 's/^failed assertion top\.u_copies\.([^ ]+) at .* step ([0-9]+)$/\1, step \2/')

  # induction length: the depth less the last step that the induction tried
  if [ "$outcome" = pass ]; then
    depth=$(sed -n 's/^depth //p' "$dir/proof.sby")
    step=$(grep -o "Trying induction in step [0-9]*" "$dir/proof.log" | tail -1 | awk '{print $5}')
    detail="$detail over $((depth - step)) steps"
  fi
  if [ "$outcome" = "$expected" ]; then
    printf "ok    %-8s %-6s as expected  %4d s  %s\n" "$variant" "$outcome" $((SECONDS - start)) "$detail"
  else
    printf "FAIL  %-8s %-6s expected %-4s %4d s  %s\n" "$variant" "$outcome" "$expected" $((SECONDS - start)) \
      "$detail"
    failures=$((failures + 1))
  fi
}

run_sby proof pass
run_sby broken fail

if [ $failures -ne 0 ]; then
  echo "FAIL: pair state copies, $failures of 2 checks not as expected (logs in $work)"
  exit 1
fi
echo "PASS: pair state copies equal in every state reachable from reset, and the broken copy fails ($SECONDS s)"
