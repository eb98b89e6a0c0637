#!/usr/bin/env bash
# ==============================================================================
# run_models.sh
# Model-check the link and tracker Murphi models
# ==============================================================================
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
models=$root/model/murphi
build=${CFM_MODEL_BUILD:-/var/cache/cfm/h_murphi}
limit=300
failed=0

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done
mkdir -p "$build" || exit 1

# ------------------------------------------------------------------------------
# One run: name, model, expected result (pass or the failing property), then
# NAME=VALUE overrides of the model's constants
# ------------------------------------------------------------------------------
run() {
    local name=$1 model=$2 expect=$3
    shift 3
    local source=$build/$name.m
    cp "$models/$model.m" "$source" || return 1
    for setting in "$@"; do
        local key=${setting%%=*} value=${setting#*=}
        if ! grep -Eq "^  $key +: " "$source"; then
            echo "FAIL  $name: no constant $key in $model.m"
            return 1
        fi
        sed -Ei "s/^(  $key +: *)[0-9]+;/\1$value;/" "$source"
    done

    rumur --threads 2 --deadlock-detection stuttering \
        --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1 \
        || { echo "FAIL  $name: rumur"; return 1; }
    cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
        >"$build/$name.cc.log" 2>&1 \
        || { echo "FAIL  $name: cc"; return 1; }

    local log=$build/$name.log start=$SECONDS status=0
    timeout "$limit" "$build/$name" >"$log" 2>&1 || status=$?
    local took=$((SECONDS - start))
    local states
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)

    if [ "$status" -eq 124 ]; then
        echo "FAIL  $name: no result within ${limit} s"
        return 1
    fi
    if [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
            printf 'PASS  %-24s %s, %d s\n' "$name" "$states" "$took"
            return 0
        fi
        echo "FAIL  $name: $(awk '/error trace for/ {getline; getline; print; exit}' "$log" | sed 's/^[[:space:]]*//')"
        return 1
    fi
    if [ "$status" -ne 0 ] && grep -q "\"$expect\" failed" "$log"; then
        printf 'PASS  %-24s %s, %d s, counterexample to "%s"\n' "$name" "$states" "$took" "$expect"
        return 0
    fi
    echo "FAIL  $name: expected a counterexample to \"$expect\""
    return 1
}

# ------------------------------------------------------------------------------
# Link model
# ------------------------------------------------------------------------------
run link               cfm_link pass                                   || failed=1
run link_drain         cfm_link pass VC_COUNT=1 DRAIN_CHECK=1          || failed=1
run link_nak_window    cfm_link "no sticky error on a healthy link" \
    VC_COUNT=1 NAK_PAST_NEWEST=0                                       || failed=1
run link_stale_retx    cfm_link "no sticky error on a healthy link" \
    VC_COUNT=1 STALE_RETX=0                                            || failed=1
run link_enable_once   cfm_link "credits outstanding match the sender" \
    VC_COUNT=1 ENABLE_MODE=1                                           || failed=1
run link_no_start      cfm_link "credits outstanding match the sender" \
    VC_COUNT=1 ENABLE_MODE=2                                           || failed=1

# ------------------------------------------------------------------------------
# Tracker model
# ------------------------------------------------------------------------------
run tracker            cfm_tracker pass                                || failed=1
run tracker_ref_serial cfm_tracker "credits match the reference" \
    REF_NET=0                                                          || failed=1
run tracker_no_flush   cfm_tracker "credits match the reference" \
    ENABLE_FLUSH=0                                                     || failed=1

exit $failed
