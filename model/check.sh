#!/bin/sh
# Build and run one configuration of a Murphi model, expecting a pass or a named failure
#   check.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or a string that the failing run must print.
set -eu

model=$1
name=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
time_limit=${TIME_LIMIT:-300}
threads=${THREADS:-2}
mkdir -p "$build"

if ! command -v rumur >/dev/null 2>&1; then
  echo "$name: FAIL, rumur is not installed (Debian package rumur)"
  exit 1
fi

# configuration
source_file=$build/$name.m
cp "$model.m" "$source_file"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $key: .*;/  $key: $value;/" "$source_file"
  if ! grep -q "^  $key: $value;" "$source_file"; then
    echo "$name: FAIL, no constant $key in $model.m"
    exit 1
  fi
done

# generate and compile
rumur --threads "$threads" --pack-state off --deadlock-detection stuck --colour off \
  --output "$build/$name.c" "$source_file"
cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"

# run
status=0
timeout "$time_limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
summary=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $time_limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: pass, $summary"
    exit 0
  fi
  echo "$name: FAIL, see $build/$name.log"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "$name: fails as it must ($expect), $summary"
  exit 0
fi
echo "$name: FAIL, the run did not report: $expect"
exit 1
