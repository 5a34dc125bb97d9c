#!/bin/bash
# Equivalence proofs of the surviving mutants: run.sh WORK_DIR [RTL_DIR]
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${1:?usage: run.sh WORK_DIR [RTL_DIR]}
rtl=$(cd "${2:-$repo/rtl}" && pwd)

# Tools
for tool in yosys sby yosys-smtbmc yices-smt2 patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Gold RTL
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
cp -r "$rtl" "$work/rtl"

# Mutated copy
# The diff goes into a copy of one module, which is renamed so that both copies elaborate together.
prepare() {
  local check=$1 variant=$2 module=$3
  local dir=$work/$check/$variant

  mkdir -p "$dir"
  cp "$here/$check"/* "$here/icg_model.v" "$dir/"
  cp "$work/rtl/$module.sv" "$dir/${module}_gate.sv"
  if ! patch --batch --fuzz=0 --no-backup-if-mismatch --quiet "$dir/${module}_gate.sv" < "$here/$check/$variant.diff"; then
    echo "FAIL: $check/$variant.diff does not apply to rtl/$module.sv"
    return 1
  fi
  sed -i "s/^module $module (/module ${module}_gate (/" "$dir/${module}_gate.sv"
  if ! grep -q "^module ${module}_gate (" "$dir/${module}_gate.sv"; then
    echo "FAIL: no module $module in rtl/$module.sv"
    return 1
  fi
}

prepare lane_rounding mutant fft_lane || exit 1
prepare lane_rounding wrong fft_lane || exit 1
prepare rx_header_gate mutant fft_exch_rx || exit 1
prepare rx_header_gate wrong fft_exch_rx || exit 1
prepare tx_point_staging mutant fft_exch_tx || exit 1
prepare tx_point_staging wrong fft_exch_tx || exit 1

# Outcome against expectation
failures=0
checks=0

verdict() {
  local name=$1 expected=$2 outcome=$3 seconds=$4 detail=$5

  checks=$((checks + 1))
  if [ "$outcome" = "$expected" ]; then
    printf "ok    %-32s %-6s as expected  %4d s  %s\n" "$name" "$outcome" "$seconds" "$detail"
  else
    printf "FAIL  %-32s %-6s expected %-4s %4d s  %s\n" "$name" "$outcome" "$expected" "$seconds" "$detail"
    failures=$((failures + 1))
  fi
}

# Yosys equivalence by register
run_equiv() {
  local check=$1 variant=$2 expected=$3
  local dir=$work/$check/$variant
  local start=$SECONDS outcome detail

  (cd "$dir" && timeout 600 yosys -q -l equiv.log -s equiv.ys > /dev/null 2>&1)
  if grep -q "Equivalence successfully proven" "$dir/equiv.log"; then
    outcome=pass
    detail="all $(grep -o "[0-9]* are proven" "$dir/equiv.log" | tail -1 | cut -d' ' -f1) matched bits proven"
  elif grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$dir/equiv.log"; then
    outcome=fail
    detail="unproven: $(grep "Unproven \$equiv" "$dir/equiv.log" | awk '{print $4}' | sed 's/^\\//; s/_gold$//' | sort -u | xargs)"
  else
    outcome=error
    detail="no result in $dir/equiv.log"
  fi
  verdict "$check $variant equiv" "$expected" "$outcome" $((SECONDS - start)) "$detail"
}

# SymbiYosys task
# sby exits with 0 on a pass and 2 on a counterexample. A time-out, an unknown result or an error
# counts as neither.
run_sby() {
  local check=$1 variant=$2 task=$3 expected=$4
  local dir=$work/$check/$variant
  local start=$SECONDS status outcome detail

  (cd "$dir" && timeout 900 sby -f proof.sby $task > $task.log 2>&1)
  status=$?
  case $status in
    0) outcome=pass ;;
    2) outcome=fail ;;
    *) outcome=error ;;
  esac
  detail=$(grep -m1 -o "successful proof by k-induction\|failed assertion .*\|reached cover statement .*\|DONE (.*)" "$dir/$task.log" |
    sed -E 's/^(failed assertion|reached cover statement) top\.u_miter\.\\?([^ ]+) at .* step ([0-9]+)$/\2, step \3/;
            s/^(failed assertion|reached cover statement) .* at (miter\.sv:[0-9]+)[^ ]* step ([0-9]+)$/\2, step \3/')
  verdict "$check $variant $task" "$expected" "$outcome" $((SECONDS - start)) "$detail"
}

# Mutant 13, rounding in fft_lane
run_equiv lane_rounding mutant pass
run_equiv lane_rounding wrong fail

# Mutant 15, header clock gate in fft_exch_rx
run_sby rx_header_gate mutant proof pass
run_sby rx_header_gate wrong proof fail
run_sby rx_header_gate wrong ports fail

# Mutant 109, point 3 staging in fft_exch_tx
run_sby tx_point_staging mutant proof pass
run_sby tx_point_staging mutant cover pass
run_sby tx_point_staging wrong proof fail
run_sby tx_point_staging wrong ports fail

# Result
if [ $failures -ne 0 ]; then
  echo "FAIL: mutant proofs, $failures of $checks checks not as expected (logs in $work)"
  exit 1
fi
echo "PASS: mutant proofs, $checks of $checks checks as expected in $SECONDS s"
