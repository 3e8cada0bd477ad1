#!/usr/bin/env bash
# Compile and check every Murphi model; exits 1 if any check fails or cannot run.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
mkdir -p "$build"

if ! command -v rumur >/dev/null || ! command -v gcc >/dev/null; then
  echo "run.sh: rumur and gcc are needed (apt-get install -y rumur)" >&2
  exit 1
fi

passed=0
failed=0

check() {
  local name=$1 source=$2 start seconds status
  if ! rumur --threads 4 "$source" --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur did not translate the model"
    cat "$build/$name.rumur.log"
    failed=$((failed + 1))
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 "$build/$name.c" -lpthread -o "$build/$name"; then
    echo "FAIL $name: the verifier did not compile"
    failed=$((failed + 1))
    return
  fi

  start=$(date +%s)
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: $(grep -o '[0-9]* states' "$build/$name.log"), ${seconds} s"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, ${seconds} s), trace in $build/$name.log:"
    sed -n '/error trace/,/End of the error trace/p' "$build/$name.log" | grep -v '^\s*$' | head -40
    grep 'not hit' "$build/$name.log"
    failed=$((failed + 1))
  fi
}

check line_valid "$here/line_valid.m"

# The bank model is checked at every queue depth, for a data bank and a check
# bank, against the worst wait, the worst occupancy and whether a drop is
# reachable. Each worst case must be reached and never exceeded.
while read -r -u 3 depth bank max_wait max_count drops; do
  name=bank_queue_${bank}_$depth
  is_check=false
  [ "$bank" = check ] && is_check=true
  sed -e "s/^  WQ_DEPTH: .*/  WQ_DEPTH: $depth;/" \
      -e "s/^  CHECK_BANK: .*/  CHECK_BANK: $is_check;/" \
      -e "s/^  MAX_WAIT: .*/  MAX_WAIT: $max_wait;/" \
      -e "s/^  MAX_COUNT: .*/  MAX_COUNT: $max_count;/" \
      -e "s/^  DROPS: .*/  DROPS: $drops;/" \
      "$here/bank_queue.m" > "$build/$name.m"
  if [ "$(grep -c -E "^  (WQ_DEPTH: $depth|CHECK_BANK: $is_check|MAX_WAIT: $max_wait|MAX_COUNT: $max_count|DROPS: $drops);" "$build/$name.m")" -ne 5 ]; then
    echo "FAIL $name: the constants of bank_queue.m could not be set"
    failed=$((failed + 1))
    continue
  fi
  check "$name" "$build/$name.m"
done 3<<'END'
1 data  1 1 true
1 check 1 1 true
2 data  3 2 false
2 check 8 2 true
3 data  3 2 false
3 check 9 3 true
END

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
