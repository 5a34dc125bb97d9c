#!/bin/bash
# Mutants of the two copies of the pair states: run.sh WORK_DIR [MUTANT...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${1:?usage: run.sh WORK_DIR [MUTANT...]}
shift
mutants_asked=${*:-pair_state_late pair_state_loaded issue_pair_state_late issue_pair_state_draining \
  issue_pair_state_enable pair_state_enable pair_state_clock issue_pair_state_clock}

config=signoff/fft_engine_1g2.toml
design=designs/fft_engine_1g2.json
message="the two copies of the pair states differ"

# What answers each mutant
# bench: the top bench fails with the RTL's assertions left out
# ports: no output port of fft_sequencer changes (miter proved by k-induction)
method_of() {
  case $1 in
    pair_state_late | pair_state_loaded | issue_pair_state_late | issue_pair_state_draining | \
      issue_pair_state_enable) echo bench ;;
    pair_state_enable | pair_state_clock | issue_pair_state_clock) echo ports ;;
    *) echo none ;;
  esac
}

for mutant in $mutants_asked; do
  if [ ! -f "$here/$mutant.diff" ] || [ "$(method_of $mutant)" = none ]; then
    echo "FAIL: no mutant $mutant in $here"
    exit 1
  fi
done

# Tools
for tool in signoff verilator python3 yosys sby yosys-smtbmc yices-smt2 patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Mutated project
# The copy holds what the bench and its sign-off check read, with the diff applied to its RTL.
prepare() {
  local mutant=$1
  local copy=$work/$mutant/project

  mkdir -p "$copy/tests"
  if ! cp -r "$repo/rtl" "$repo/tb" "$repo/designs" "$repo/signoff" "$copy/" ||
    ! cp -r "$repo/tests/cases" "$copy/tests/"; then
    echo "FAIL: can't copy the project into $copy"
    return 1
  fi
  if [ $mutant != unmutated ] &&
    ! patch --batch --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d "$copy" < "$here/$mutant.diff"; then
    echo "FAIL: $mutant.diff does not apply to rtl/fft_sequencer.sv"
    return 1
  fi
}

# Sign-off's bench check, as sign-off builds it
# Verilator compiles immediate assertions unless told not to, so this verdict includes the RTL's comparison of
# the copies. It tells whether that assertion fires.
signoff_bench() {
  local mutant=$1
  local copy=$work/$mutant/project
  local fired

  (cd "$copy" && timeout 900 signoff run $config --only bench > signoff_bench.txt 2>&1)
  fired=$(grep -c "^ *fail run/.*$message" "$copy/signoff_bench.txt")
  if grep -q "^PASS  bench" "$copy/signoff_bench.txt"; then
    echo "sign-off bench passes, assertion fired in $fired runs"
  elif grep -q "^FAIL  bench" "$copy/signoff_bench.txt"; then
    echo "sign-off bench fails, assertion fired in $fired runs"
  else
    echo "sign-off bench gave no verdict"
  fi
}

# The bench alone
# Built with --no-assert, so that only the bench's own checks can fail a run. Each run must end in BENCH PASS
# with no BENCH FAIL, within ten times the bench's stated time.
bench_alone() {
  local mutant=$1
  local copy=$work/$mutant/project
  local bench=$work/$mutant/bench
  local top timescale period seconds plusargs name failed=0 first=""
  local -a sources runs

  mkdir -p "$bench/logs"
  eval "$(python3 - "$copy/$design" <<'END'
import json
import shlex
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
models = ["tb/models/fakeram7_128x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv"]
print("top=" + shlex.quote(bench["top"]))
print("timescale=" + shlex.quote(bench.get("timescale") or "1ns/1ps"))
print("period=" + str(design["clocks"][0]["period_ns"]))
print("seconds=" + str(10 * (bench.get("seconds") or 60)))
print("sources=(" + " ".join(shlex.quote(source) for source in design["files"] + models + bench["files"]) + ")")
print("runs=(" + " ".join(shlex.quote(plusargs) for plusargs in bench["plusargs"]) + ")")
END
)"

  if ! (cd "$copy" && verilator --binary --timing --no-assert -Wno-fatal -j 4 --timescale "$timescale" \
    --top-module "$top" -Mdir "$bench/obj" -o "$top" "${sources[@]}" > "$bench/build.log" 2>&1); then
    echo "error: Verilator could not build the bench ($bench/build.log)"
    return
  fi

  for plusargs in "${runs[@]}"; do
    name=$(echo $plusargs | sed 's/^+//; s/ +/,/g')
    (cd "$copy" && timeout $seconds "$bench/obj/$top" $plusargs +period_ns=$period > "$bench/logs/$name.log" 2>&1)
    if grep -q "BENCH FAIL" "$bench/logs/$name.log" || [ "$(grep -v '^- ' "$bench/logs/$name.log" |
      grep -v '^ *$' | tail -1)" != "BENCH PASS" ]; then
      failed=$((failed + 1))
      if [ -z "$first" ]; then
        first="$name: $(grep -m1 "BENCH FAIL" "$bench/logs/$name.log" || echo "no BENCH PASS at the end")"
      fi
    fi
  done
  if [ $failed -ne 0 ]; then
    echo "fails in $failed of ${#runs[@]} runs (first: $first)"
  else
    echo "passes all ${#runs[@]} runs"
  fi
}

# Miter against the unmutated sequencer
# The mutant's sequencer is renamed, so that both elaborate together.
miter_proof() {
  local mutant=$1 task=$2
  local dir=$work/$mutant/$task

  mkdir -p "$dir"
  cp "$here/ports.sby" "$here/miter.sv" "$here/top.v" "$here/../../mutants/icg_model.v" "$repo/rtl/clock_gate.sv" \
    "$repo/rtl/fft_sequencer.sv" "$dir/"
  sed "s/^module fft_sequencer (/module fft_sequencer_gate (/" "$work/$mutant/project/rtl/fft_sequencer.sv" \
    > "$dir/fft_sequencer_gate.sv"
  (cd "$dir" && timeout 600 sby -f ports.sby $task > $task.log 2>&1)
  case $? in
    0) echo pass ;;
    2) echo "fail $(grep -m1 -o "failed assertion [^ ]*" "$dir/$task.log" | sed 's/.*u_miter\.//')" ;;
    *) echo "error $(grep -m1 -o "DONE (.*)" "$dir/$task.log")" ;;
  esac
}

# The proof of the copies on the mutant
copies_proof() {
  local mutant=$1
  local dir=$work/$mutant/copies

  mkdir -p "$dir"
  cp "$here/../proof.sby" "$here/../copies.sv" "$here/../top.v" "$here/../../mutants/icg_model.v" \
    "$repo/rtl/clock_gate.sv" "$work/$mutant/project/rtl/fft_sequencer.sv" "$dir/"
  (cd "$dir" && timeout 600 sby -f proof.sby > proof.log 2>&1)
  case $? in
    0) echo "copies proved equal, so the assertion never fires" ;;
    2) echo "copies differ at step $(grep -m1 -o "failed assertion .*" "$dir/proof.log" | awk '{print $NF}')" ;;
    *) echo "copies not proved equal ($(grep -m1 -o "DONE (.*)" "$dir/proof.log"))" ;;
  esac
}

failures=0
count=0

report() {
  local name=$1 verdict=$2 expected=$3 seconds=$4 detail=$5

  count=$((count + 1))
  if [ "$verdict" = "$expected" ]; then
    printf "ok    %-26s %-8s %4d s  %s\n" "$name" "$verdict" $seconds "$detail"
  else
    printf "FAIL  %-26s %-8s %4d s  %s\n" "$name" "$verdict" $seconds "$detail"
    failures=$((failures + 1))
  fi
}

# Control: the unmutated RTL passes both benches
start=$SECONDS
prepare unmutated || exit 1
alone=$(bench_alone unmutated)
seen=$(signoff_bench unmutated)
if [[ $alone == passes* ]] && [[ $seen == "sign-off bench passes"* ]]; then
  verdict=passes
else
  verdict=fails
fi
report unmutated $verdict passes $((SECONDS - start)) "bench without assertions $alone; $seen"

for mutant in $mutants_asked; do
  start=$SECONDS
  prepare $mutant || exit 1
  case $(method_of $mutant) in
    bench)
      alone=$(bench_alone $mutant)
      seen=$(signoff_bench $mutant)
      if [[ $alone == fails* ]]; then
        verdict=caught
      else
        verdict=survived
      fi
      detail="bench without assertions $alone; $seen"
      ;;
    ports)
      proof=$(miter_proof $mutant proof)
      copies=$(copies_proof $mutant)
      if [ "$proof" = pass ]; then
        verdict=proved
      else
        verdict=unproved
      fi
      detail="no port changes: $proof; $copies"
      ;;
  esac
  if [ $verdict = caught ] || [ $verdict = proved ]; then
    report $mutant $verdict $verdict $((SECONDS - start)) "$detail"
  else
    report $mutant $verdict "caught or proved" $((SECONDS - start)) "$detail"
  fi
done

# The miter must see a port change once: pair_state held LOADING keeps load_allow up
start=$SECONDS
if [ ! -d "$work/pair_state_loaded/project" ]; then
  prepare pair_state_loaded || exit 1
fi
outcome=$(miter_proof pair_state_loaded ports)
case $outcome in
  "fail "*_equal) verdict=fails ;;
  pass) verdict=passes ;;
  *) verdict=error ;;
esac
report "miter on pair_state_loaded" $verdict fails $((SECONDS - start)) "$outcome"

if [ $failures -ne 0 ]; then
  echo "FAIL: pair state mutants, $failures of $count not as expected (logs in $work)"
  exit 1
fi
echo "PASS: pair state mutants, $count of $count as expected in $SECONDS s"
