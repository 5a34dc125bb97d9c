#!/usr/bin/env bash
# ECO stage on the final database. Each round times the block in both modes at SS and FF as sign-off does
# (eco_check.tcl, one session each), and each mode that misses gets a fix session (eco_fix.tcl). After three
# rounds a remaining miss is written to eco/misses.txt and left to sign-off. The result replaces 6_final.odb, .def
# and, when nets were routed again, .spef, and the changes are listed in eco/changes.txt.
#   eco_stage.sh RESULTS_DIR ORFS_COMMAND...
set -euo pipefail

results=$1
shift
orfs=("$@")
work=$results/eco
scripts=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work"
mkdir -p "$work"

odb=$results/6_final.odb
spef=$results/6_final.spef
changed=0

# sequential libraries without the clock gate's arc condition (see eco_load.tcl)
export ECO_LIB_DIR=$work/libs
mkdir -p "$ECO_LIB_DIR"
platform_libs=$("${orfs[@]}" print-WC_LIB_FILES print-BC_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')
for lib in $platform_libs; do
  case $(basename "$lib") in
    *_SEQ_*) ;;
    *) continue ;;
  esac
  copy=$ECO_LIB_DIR/$(basename "$lib" .gz)
  zcat -f "$lib" | sed '/when : "(ENA) + (!ENA \* SE)";/d' > "$copy"
  removed=$(( $(zcat -f "$lib" | wc -l) - $(wc -l < "$copy") ))
  [ "$removed" -gt 0 ] || { echo "eco: no clock-gate arc condition found in $lib"; exit 1; }
done
[ -n "$(ls "$ECO_LIB_DIR")" ] || { echo "eco: no sequential library found"; exit 1; }

# one timing session per mode and corner, side by side
check() {
  local round=$1 pids=() mode corner
  for mode in func shift; do
    for corner in WC BC; do
      ECO_MODE=$mode ECO_CORNERS=$corner ECO_ODB=$odb ECO_SPEF=$spef ECO_RESULT=$work/check_${round}_${mode}_${corner}.txt \
        "${orfs[@]}" run NUM_CORES=3 RUN_SCRIPT=$scripts/eco_check.tcl \
        RUN_LOG_NAME_STEM=6_eco_check_${round}_${mode}_${corner} > "$work/check_${round}_${mode}_${corner}.log" 2>&1 &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do wait "$pid" || { echo "eco: a timing session failed, see $work"; exit 1; }; done
  cat "$work"/check_${round}_*.txt
  # a missing result is a failure, never a pass
  [ "$(cat "$work"/check_${round}_*.txt | grep -c '^pass ')" -eq 4 ]
}

for round in 0 1 2 3; do
  # a clock target missed is mended in the first round only
  if check $round && { [ $round -gt 0 ] || ! grep -q " clock open" "$work"/check_${round}_*.txt; }; then
    echo "eco: round $round passes in both modes at SS and FF"
    break
  fi
  # What three rounds leave is for sign-off to judge: the stage goes on to the GDS from its best database, and
  # the last round's lines stay in eco/misses.txt.
  if [ $round -eq 3 ]; then
    cat "$work"/check_${round}_*.txt > "$work/misses.txt"
    echo "eco: misses remain after three rounds (eco/misses.txt)"
    break
  fi
  for mode in func shift; do
    grep -q "^fail $mode \|^pass $mode .* clock open" "$work"/check_${round}_${mode}_*.txt || continue
    out=$work/round${round}_$mode.odb
    ECO_MODE=$mode ECO_CORNERS="WC BC" ECO_ODB=$odb ECO_SPEF=$spef ECO_OUT_ODB=$out \
      "${orfs[@]}" run RUN_SCRIPT=$scripts/eco_fix.tcl RUN_LOG_NAME_STEM=6_eco_fix_${round}_$mode
    [ -f "$out" ] || { echo "eco: the fix session wrote no database"; exit 1; }
    odb=$out
    [ -f "${out%.odb}.spef" ] && spef=${out%.odb}.spef
    cat "${out%.odb}_changes.txt" >> "$work/changes.txt"
    changed=1
  done
done

touch "$work/changes.txt"
echo "eco: $(grep -c . "$work/changes.txt" || true) changes"
if [ $changed -eq 1 ]; then
  cp "$odb" "$results/6_final.odb"
  cp "${odb%.odb}.def" "$results/6_final.def"
  [ "$spef" = "$results/6_final.spef" ] || cp "$spef" "$results/6_final.spef"
fi
