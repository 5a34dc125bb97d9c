#!/bin/bash
# Today's fft_sequencer against release 1.3's at every output port: run.sh WORK_DIR
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${1:?usage: run.sh WORK_DIR}

# Release 1.3's sequencer: release 1.2's file at this commit, with the sequencer's part of the ECO patch
release=c7806b1
release_file=rtl/fft_sequencer.sv
release_patch=eco/transform_done/rtl.patch
release_module=fft_sequencer_release_1_3

# The bad input: today's sequencer whose issue_pair_state takes pair_state's present value instead of the next
# state, so the sequencer's own decisions run a cycle behind
broken=$here/../pair_state_copies/mutants/issue_pair_state_late.diff

# Tools
for tool in git yosys sby yosys-smtbmc yices-smt2 patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

if ! git -C "$repo" rev-parse --git-dir > /dev/null 2>&1; then
  echo "FAIL: $repo is not a git checkout, so release 1.3's sequencer can't be read"
  exit 1
fi
if ! git -C "$repo" cat-file -e "$release^{commit}" 2> /dev/null; then
  echo "FAIL: commit $release (release 1.3) is not in $repo; fetch the full history"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work/release_1_3"
work=$(cd "$work" && pwd)

# Release 1.3's sequencer
# The patch also changes fft_engine and fft_regs. Only its fft_sequencer part is applied here, which must apply
# exactly.
old=$work/release_1_3
if ! git -C "$repo" show "$release:$release_file" > "$old/fft_sequencer.sv" ||
  ! git -C "$repo" show "$release:$release_patch" > "$old/rtl.patch" ||
  ! git -C "$repo" show "$release:rtl/clock_gate.sv" > "$old/clock_gate.sv"; then
  echo "FAIL: can't read $release_file, $release_patch or rtl/clock_gate.sv at $release"
  exit 1
fi
awk '/^diff / { keep = ($0 ~ / b\/rtl\/fft_sequencer\.sv$/) } keep' "$old/rtl.patch" > "$old/sequencer.patch"
if ! grep -q "^@@ " "$old/sequencer.patch"; then
  echo "FAIL: $release_patch at $release has no hunk for rtl/fft_sequencer.sv"
  exit 1
fi
if ! patch --batch --fuzz=0 --no-backup-if-mismatch --quiet "$old/fft_sequencer.sv" < "$old/sequencer.patch"; then
  echo "FAIL: the fft_sequencer part of $release_patch does not apply to $release_file at $release"
  exit 1
fi
sed "s/^module fft_sequencer (/module $release_module (/" "$old/fft_sequencer.sv" > "$old/$release_module.sv"
if ! grep -q "^module $release_module (" "$old/$release_module.sv"; then
  echo "FAIL: no module fft_sequencer in $release_file at $release"
  exit 1
fi

# Both sequencers instantiate clock_gate, which elaborates once, so it must be the same in both releases
if ! cmp -s "$old/clock_gate.sv" "$repo/rtl/clock_gate.sv"; then
  echo "FAIL: rtl/clock_gate.sv differs from release 1.3's, and the miter elaborates only one"
  exit 1
fi

prepare() {
  local dir=$work/$1

  mkdir -p "$dir"
  cp "$here/ports.sby" "$here/miter.sv" "$here/top.v" "$here/../mutants/icg_model.v" "$repo/rtl/clock_gate.sv" \
    "$repo/rtl/fft_sequencer.sv" "$old/$release_module.sv" "$dir/"
}

prepare proof
prepare broken
if ! patch --batch --fuzz=0 --no-backup-if-mismatch --quiet "$work/broken/fft_sequencer.sv" < "$broken"; then
  echo "FAIL: $(basename "$broken") does not apply to rtl/fft_sequencer.sv"
  exit 1
fi

# Outcome against expectation
# sby exits with 0 on a pass and 2 on a counterexample. A time-out, an unknown result (an induction that fails
# without a counterexample from reset) or an error counts as neither.
failures=0
checks=0

run_sby() {
  local variant=$1 task=$2 expected=$3
  local dir=$work/$variant
  local start=$SECONDS status outcome detail depth step

  (cd "$dir" && timeout 300 sby -f ports.sby $task > $task.log 2>&1)
  status=$?
  case $status in
    0) outcome=pass ;;
    2) outcome=fail ;;
    *) outcome=error ;;
  esac
  detail=$(grep -m1 -o "successful proof by k-induction\|failed assertion .*\|reached cover statement .*\|DONE (.*)" \
    "$dir/$task.log" |
    sed -E 's/^(failed assertion|reached cover statement) top\.u_miter\.([^ ]+) at .* step ([0-9]+)$/\2, step \3/')

  # induction length: the depth less the last step that the induction tried
  if [ "$outcome" = pass ] && [ $task = proof ]; then
    depth=$(sed -n 's/^proof: depth //p' "$dir/ports.sby")
    step=$(grep -o "Trying induction in step [0-9]*" "$dir/$task.log" | tail -1 | awk '{print $5}')
    detail="$detail over $((depth - step)) steps"
  fi

  # the bad input must differ at an output port, not only in a lemma
  if [ "$outcome" = fail ] && [ $task = ports ] && ! [[ $detail =~ ^[a-z0-9_]+_equal, ]]; then
    outcome=error
    detail="no output port failed: $detail"
  fi

  checks=$((checks + 1))
  if [ "$outcome" = "$expected" ]; then
    printf "ok    %-7s %-6s %-6s as expected  %4d s  %s\n" "$variant" "$task" "$outcome" $((SECONDS - start)) "$detail"
  else
    printf "FAIL  %-7s %-6s %-6s expected %-4s %4d s  %s\n" "$variant" "$task" "$outcome" "$expected" \
      $((SECONDS - start)) "$detail"
    failures=$((failures + 1))
  fi
}

run_sby proof proof pass
run_sby proof cover pass
run_sby broken proof fail
run_sby broken ports fail

if [ $failures -ne 0 ]; then
  echo "FAIL: sequencer ports, $failures of $checks checks not as expected (logs in $work)"
  exit 1
fi
echo "PASS: fft_sequencer equals release 1.3's at every output port in every state reachable from reset, and the" \
  "broken copy fails ($SECONDS s)"
