#!/bin/bash
# Check one protocol model: check.sh BUILD NAME MODEL EXPECT [CONSTANT=VALUE ...]
set -u

build=$1
name=$2
model=$3
expect=$4
shift 4
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-4}
work=$build/$name
mkdir -p "$build"

# Model with this run's constants
cp "$model" "$work.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i -E "s/^(  $constant : ).*;/\1$value;/" "$work.m"
  if ! grep -q "^  $constant : $value;" "$work.m"; then
    echo "$name: $model has no constant $constant" >&2
    exit 1
  fi
done

# Verifier
rumur --quiet --threads "$threads" --output "$work.c" "$work.m" || exit 1
cc -O2 -mcx16 -o "$work" "$work.c" -lpthread || exit 1

start=$(date +%s%N)
timeout "$limit" "$work" 2>&1 | grep -v -E '^\s+thread [0-9]+: ' > "$work.log"
status=${PIPESTATUS[0]}
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
seconds=$(printf '%d.%d' $(( milliseconds / 1000 )) $(( milliseconds % 1000 / 100 )))
states=$(sed -n -E 's/^\s*([0-9]+) states, .*/\1/p' "$work.log" | tail -n 1)

# A run expected to pass must end without error; any other run must report exactly its error
if [ "$status" -eq 124 ]; then
  result="fail: past ${limit} s"
elif [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$work.log"; then
    result="pass"
  else
    result="fail: $(grep -m 1 -A 2 'error trace for' "$work.log" | tail -n 1 | sed -E 's/^\s+//')"
  fi
elif [ "$status" -ne 0 ] && grep -A 2 'error trace for' "$work.log" | grep -q -F "$expect"; then
  result="counterexample as expected: $expect"
else
  result="fail: expected \"$expect\", exit status $status"
fi

printf '%-28s %12s %8s  %s\n' "$name" "${states:-?}" "$seconds" "$result" | tee -a "$build/summary.txt"
case $result in
  fail*) exit 1 ;;
esac
