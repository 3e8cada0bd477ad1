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
    failed=$((failed + 1))
  fi
}

check line_valid "$here/line_valid.m"

# The bank model is checked at every queue depth, for a data bank and a check bank.
for depth in 1 2 3; do
  for bank in data check; do
    name=bank_queue_${bank}_$depth
    is_check=false
    [ $bank = check ] && is_check=true
    sed -e "s/^  WQ_DEPTH: .*/  WQ_DEPTH: $depth;/" \
        -e "s/^  CHECK_BANK: .*/  CHECK_BANK: $is_check;/" \
        "$here/bank_queue.m" > "$build/$name.m"
    check "$name" "$build/$name.m"
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
