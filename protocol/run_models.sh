#!/usr/bin/env bash
# Protocol model runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/protocol"
limit=300
threads=4
failures=0

# Check the tools
if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL: rumur is not installed (apt-get install rumur)"
  exit 1
fi
if ! command -v gcc >/dev/null 2>&1; then
  echo "FAIL: gcc is not installed"
  exit 1
fi
mkdir -p "$build" || exit 1

# Generate, compile and run one variant
# A variant that cannot be built or runs past the limit returns non-zero.
run_variant() {
  local model=$1 name=$2 switch=$3 count=$4
  local source="$build/$name.m"
  local log="$build/$name.log"

  cp "$root/protocol/$model.m" "$source" || return 1
  if [ "$switch" != none ]; then
    sed -i "s/^  $switch : 1;/  $switch : 0;/" "$source"
    if ! grep -q "^  $switch : 0;" "$source"; then
      echo "FAIL: $name: switch $switch not found in $model.m"
      return 1
    fi
  fi

  echo "== $name: generating"
  if ! rumur --colour off --threads "$count" --output "$build/$name.c" "$source" >"$build/$name.gen.log" 2>&1; then
    echo "FAIL: $name: rumur could not generate the verifier"
    cat "$build/$name.gen.log"
    return 1
  fi

  echo "== $name: compiling"
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.cc.log" 2>&1; then
    echo "FAIL: $name: the verifier does not compile"
    cat "$build/$name.cc.log"
    return 1
  fi

  echo "== $name: running (limit ${limit} s, $count threads)"
  local start=$SECONDS
  timeout "$limit" "$build/$name" >"$log" 2>&1 </dev/null
  local status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL: $name: ran past ${limit} s"
    return 1
  fi
  echo "   $(grep -E 'states, .* rules fired' "$log" | tr -s ' \t' ' ') wall $((SECONDS - start)) s"
  return 0
}

# Run a variant that must pass
expect_pass() {
  local model=$1 name=$2
  if ! run_variant "$model" "$name" none "$threads"; then
    failures=$((failures + 1))
    return
  fi
  if grep -q "No error found" "$build/$name.log"; then
    echo "PASS: $name"
  else
    echo "FAIL: $name reports an error, see $build/$name.log"
    grep -A2 "error trace for\|violated" "$build/$name.log" | head -6
    failures=$((failures + 1))
  fi
}

# Run a variant with one rule removed, which must find the known violation
expect_violation() {
  local model=$1 switch=$2 pattern=$3 count=$4
  local name="${model}_no_${switch,,}"
  if ! run_variant "$model" "$name" "$switch" "$count"; then
    failures=$((failures + 1))
    return
  fi
  if grep -Eq "$pattern" "$build/$name.log"; then
    echo "PASS: $name fails as expected: $(grep -Eo "$pattern" "$build/$name.log" | head -1)"
  else
    echo "FAIL: $name no longer finds the known violation ($pattern)"
    failures=$((failures + 1))
  fi
}

# Message protocol
expect_pass coucal_msg coucal_msg
expect_violation coucal_msg FIX_COMPLETION_COUNT \
  'invariant "(directory covers every copy|single writer|latest version)" failed' 1
expect_violation coucal_msg FIX_SNOOP_AFTER_DATA \
  'invariant "(directory covers every copy|single writer|latest version)" failed' 1
expect_violation coucal_msg FIX_EVICT_KEEP \
  'invariant "latest version" failed' 1

# Bank pipeline
expect_pass coucal_bank coucal_bank
expect_violation coucal_bank FIX_MISSED_MARK \
  'liveness property "every accepted request completes" violated' "$threads"
expect_violation coucal_bank FIX_ACCEPT_RULE \
  'match stage found no free request entry' 1
expect_violation coucal_bank FIX_ECC_EXEMPT \
  'loop sees a lost directory update' 1

# Report
if [ $failures -ne 0 ]; then
  echo "MODELS FAILED: $failures run(s)"
  exit 1
fi
echo "MODELS PASSED"
