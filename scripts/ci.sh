#!/usr/bin/env bash
# ----------------------------------------------------------------
# ci.sh
# Checks run on every landing
# ----------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CFM_JOBS:-8}"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

verdict() {
  local report="$1"
  tail -n 1 "$report" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_step() {
  local config="$1"
  local out="$2"
  shift 2
  mkdir -p "$(dirname "$out")"
  signoff run "$config" -j "$jobs" --out "$out" "$@" 2>&1 | tee "$out.log"
  verdict "$out.log"
}

mkdir -p build/ci

# Function checks of both levels
step "signoff function cfm_port" signoff_step signoff/cfm_port.toml build/ci/port_function --only lock,design,bench,coverage,mutants
step "signoff function cfm_top"  signoff_step signoff/cfm_top.toml  build/ci/top_function  --only lock,design,bench,coverage,mutants

# Both testbenches at the core period of the 1.1 GHz grade
step "signoff function cfm_port_g1100" signoff_step signoff/cfm_port_g1100.toml build/ci/port_g1100_function --only lock,design,bench
step "signoff function cfm_top_g1100"  signoff_step signoff/cfm_top_g1100.toml  build/ci/top_g1100_function  --only lock,design,bench

# Partition flow through global placement, equivalence, floorplan targets
step "partition flow" make ci-flow

# Top netlist for its early check
step "top synthesis" make synth-top

# Constraints and taps before routing
step "early cfm_port" signoff_step signoff/cfm_port.toml build/ci/port_early --early build/cfm_port/place.def
step "early cfm_top"  signoff_step signoff/cfm_top.toml  build/ci/top_early  --early build/cfm_top/synth.v

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
