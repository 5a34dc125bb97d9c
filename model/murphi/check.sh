#!/bin/sh
# Build one configuration of a Murphi model with rumur, run it and check its verdict.
# usage: check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or an extended regular expression that the report of a variant that must
# fail matches.

set -e
name=$1
model=$2
expect=$3
shift 3
build=${BUILD:-build}
mkdir -p "$build"

# constants of this configuration
cp "$model.m" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$build/$name.m"; then
    echo "$name: $model.m has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant : [^;]*;/  $constant : $value;/" "$build/$name.m"
done

rumur --threads "${THREADS:-4}" --deadlock-detection stuck --output "$build/$name.c" "$build/$name.m"
${CC:-cc} ${CFLAGS:--O2 -mcx16} -o "$build/$name" "$build/$name.c" -lpthread

# A run past five minutes fails, since the model must then be cut down.
start=$(date +%s)
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")

verdict=FAILED
if [ "$status" -eq 124 ]; then
  expect="$expect (ran past five minutes)"
elif [ "$expect" = pass ]; then
  grep -q "No error found" "$build/$name.log" && verdict=ok
else
  grep -qE "$expect" "$build/$name.log" && verdict=ok
fi
printf '%-32s %-6s %9s states %4s s   %s\n' "$name" "$verdict" "$states" "$seconds" "$expect"
[ "$verdict" = ok ]
