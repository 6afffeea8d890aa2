#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/model/murphi}
threads=${MODEL_THREADS:-2}
limit=300
failures=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (the models need the rumur package and a C compiler)"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# VARIANT SOURCE
# Each setting is "NAME: value" and must match exactly one constant line of the model.
make_variant() {
  local model=$1 name=$2
  shift 2
  cp "$here/$model.m" "$out/$name.m" || return 1
  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $constant: " "$out/$name.m")" != 1 ]; then
      echo "FAIL: $name: constant $constant not found once in $model.m"
      return 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/$name.m" || return 1
  done
}

# BUILD AND RUN
# expect is "pass" or the text of the error the run must stop on.
run() {
  local name=$1 expect=$2
  local log=$out/$name.log
  if ! rumur --deadlock-detection stuck --threads "$threads" --pack-state off --output "$out/$name.c" \
      "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL: $name: the model did not translate, see $out/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL: $name: the verifier did not compile, see $out/$name.cc.log"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | awk '{print $1}' | tail -n 1)

  if [ "$status" = 124 ]; then
    echo "FAIL: $name: still running after $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q "No error found" "$log" && [ -n "$states" ]; then
      echo "PASS: $name: $states states in $seconds s"
    else
      echo "FAIL: $name: $(grep -m 1 -E 'failed|deadlock|rror' "$log"), see $log"
      failures=$((failures + 1))
    fi
  elif grep -q -- "$expect" "$log"; then
    echo "PASS: $name: stops on \"$expect\" after $states states"
  else
    echo "FAIL: $name: expected \"$expect\", got: $(grep -m 1 -E 'failed|No error|rror' "$log"), see $log"
    failures=$((failures + 1))
  fi
}

variant() {
  local model=$1 name=$2 expect=$3
  shift 3
  if make_variant "$model" "$name" "$@"; then
    run "$name" "$expect"
  else
    failures=$((failures + 1))
  fi
}

# LINK MESSAGES
variant link link pass
variant link link_own_write_kept pass MONITOR_KEEPS_OWN_RESERVATION=true
variant link link_early_grant "sums match memory when settled" GRANT_BEFORE_OLD_DONE=true
variant link link_early_up "request credits conserved" EARLY_LINK_UP=true
variant link link_ll_overlap "successful SC returned another old value" \
  LL_WITH_OUTSTANDING=true MONITOR_KEEPS_OWN_RESERVATION=true
variant link link_sc_overlap "successful SC returned another old value" \
  RELEASE_WORD_AT_SC_ISSUE=true MONITOR_KEEPS_OWN_RESERVATION=true

# BANK PIPELINE
variant bank_pipeline bank_pipeline pass
variant bank_pipeline bank_no_bypass "bank adds to a stale sum" BYPASS_ENABLED=false
variant bank_pipeline bank_extra_credit "push into a full queue" EXTRA_CREDIT=1
variant bank_pipeline bank_stall_bound "completion stalled too long" STALL_LIMIT=4

if [ "$failures" != 0 ]; then
  echo "$failures model checks failed"
  exit 1
fi
echo "all model checks passed"
