#!/bin/bash
# Equivalence proofs of the surviving mutants: run.sh WORK_DIR [RTL_DIR [CHECK...]]
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${1:?usage: run.sh WORK_DIR [RTL_DIR [CHECK...]]}
rtl=$(cd "${2:-$repo/rtl}" && pwd)

# Checks, by default every one
shift $(($# < 2 ? $# : 2))
checks_asked=${*:-lane_rounding rx_header_gate tx_point_staging transform_done_clear}
for check in $checks_asked; do
  if [ ! -d "$here/$check" ]; then
    echo "FAIL: no check $check in $here"
    exit 1
  fi
done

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

# transform_done's two registers, cut from fft_engine.sv as one module, so that the proof runs on the RTL's
# own lines
flag_registers() {
  local dir=$work/transform_done_clear/$1
  local body

  body=$(sed -n '/^  logic transform_done_clear_armed;$/,/^  end$/p' "$work/rtl/fft_engine.sv")
  if ! grep -q "transform_done_clear_armed <=" <<< "$body" || ! grep -q "transform_done_flag <=" <<< "$body"; then
    echo "FAIL: no transform_done registers in rtl/fft_engine.sv"
    return 1
  fi
  {
    echo "module transform_done_flag ("
    echo "  input  logic core_clk,"
    echo "  input  logic core_rst_sync_n,"
    echo "  input  logic transform_finish,"
    echo "  input  logic transform_done_clear_request,"
    echo "  input  logic write_responding,"
    echo "  output logic transform_done_flag"
    echo ");"
    echo "$body"
    echo "endmodule"
  } > "$dir/transform_done_flag.sv"
}

for check in $checks_asked; do
  case $check in
    lane_rounding) module=fft_lane ;;
    rx_header_gate) module=fft_exch_rx ;;
    tx_point_staging) module=fft_exch_tx ;;
    transform_done_clear) module=fft_regs ;;
    *)
      echo "FAIL: no module known for check $check"
      exit 1
      ;;
  esac
  prepare $check mutant $module || exit 1
  prepare $check wrong $module || exit 1
  if [ $check = transform_done_clear ]; then
    flag_registers mutant || exit 1
    flag_registers wrong || exit 1
  fi
done

# Outcome against expectation
failures=0
checks=0

verdict() {
  local name=$1 expected=$2 outcome=$3 seconds=$4 detail=$5

  checks=$((checks + 1))
  if [ "$outcome" = "$expected" ]; then
    printf "ok    %-34s %-6s as expected  %4d s  %s\n" "$name" "$outcome" "$seconds" "$detail"
  else
    printf "FAIL  %-34s %-6s expected %-4s %4d s  %s\n" "$name" "$outcome" "$expected" "$seconds" "$detail"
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

for check in $checks_asked; do
  case $check in
    lane_rounding)
      # Mutant 13, rounding in fft_lane
      run_equiv lane_rounding mutant pass
      run_equiv lane_rounding wrong fail
      ;;
    rx_header_gate)
      # Mutant 15, header clock gate in fft_exch_rx
      run_sby rx_header_gate mutant proof pass
      run_sby rx_header_gate wrong proof fail
      run_sby rx_header_gate wrong ports fail
      ;;
    tx_point_staging)
      # Mutant 109, point 3 staging in fft_exch_tx
      run_sby tx_point_staging mutant proof pass
      run_sby tx_point_staging mutant cover pass
      run_sby tx_point_staging wrong proof fail
      run_sby tx_point_staging wrong ports fail
      ;;
    transform_done_clear)
      # Release 1.3, cfg_rst_n dropped from the transform_done clear decode in fft_regs
      run_sby transform_done_clear mutant proof pass
      run_sby transform_done_clear mutant cover pass
      run_sby transform_done_clear wrong proof fail
      run_sby transform_done_clear wrong ports fail
      ;;
  esac
done

# Result
if [ $failures -ne 0 ]; then
  echo "FAIL: mutant proofs, $failures of $checks checks not as expected (logs in $work)"
  exit 1
fi
echo "PASS: mutant proofs, $checks of $checks checks as expected in $SECONDS s"
