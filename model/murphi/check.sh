#!/bin/sh
# usage: check.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or a text that the first reported error must contain
set -u

model=$1
name=$2
expect=$3
shift 3

out=${MURPHI_BUILD:-build/murphi}/$name
limit=${MURPHI_TIMEOUT:-300}
mkdir -p "$out" || exit 1

cp "$model" "$out/$name.m" || exit 1
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : .*;" "$out/$name.m"; then
    echo "FAIL $name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$out/$name.m"
done

rumur --quiet --threads 2 --deadlock-detection stuck --counterexample-trace diff \
  --output "$out/$name.c" "$out/$name.m" || { echo "FAIL $name: rumur"; exit 1; }
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "FAIL $name: cc"; exit 1; }

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
report=$(awk '/error trace for the error/ { getline; getline; print; exit } /not hit|deadlock/ { print; exit }' "$out/$name.log" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: cut off after ${limit} s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS $name: ${states} states, ${seconds} s"
    exit 0
  fi
  echo "FAIL $name: ${report:-verifier status $status} (${states:-?} states, ${seconds} s)"
  exit 1
fi

if [ "$status" -ne 0 ] && printf '%s\n' "$report" | grep -qF -- "$expect"; then
  echo "PASS $name: fails as expected with \"$expect\" (${states} states, ${seconds} s)"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", got ${report:-no error} (${states:-?} states, ${seconds} s)"
exit 1
