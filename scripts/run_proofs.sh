#!/usr/bin/env bash
# ----------------------------------------------------------------
# run_proofs.sh
# Proofs of surviving RTL mutants and of RTL properties
# ----------------------------------------------------------------
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
proofs=$root/tests/proofs
build=$root/build/proofs
jobs=${PROOF_JOBS:-4}
limit=${PROOF_LIMIT_S:-300}

usage() {
    echo "usage: $0 [-b BUILD] [-j JOBS] [NAME...]"
    exit 2
}

while getopts "b:j:h" option; do
    case $option in
        b) build=$OPTARG ;;
        j) jobs=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))

# Every listed proof must be PROVED. regs_tl_entry is a mutant that
# the testbench catches, run by name to see a proof fail.
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
    names=(record_capture record_readers regs_cmd_wdata deskew_pop elastic_release elastic_window
           elastic_store_entry elastic_store_clock deskew_reset_wins)
fi

for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2 patch timeout python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAILED  $tool not found"
        exit 1
    fi
done
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------
# Sources
# ----------------------------------------------------------------

# The proofs read the RTL as the sign-off lists it.
port_files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/cfm_port.json") || { echo "FAILED  designs/cfm_port.json unreadable"; exit 1; }
top_files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json") || { echo "FAILED  design.json unreadable"; exit 1; }

# ----------------------------------------------------------------
# One proof: its folder holds gold/ (the RTL), mutant/ (the RTL with
# the patch) and the wrappers, and the result goes to result.txt
# ----------------------------------------------------------------

prepare() {
    local name=$1 dir=$2
    rm -rf "$dir" && mkdir -p "$dir/gold" || return 1
    cp -r "$root/rtl" "$root/model" "$dir/gold/" || return 1
    cp "$proofs"/*.sv "$dir/" || return 1

    # A lemma may name the patch of another proof.
    local patch_name=$name
    if [ -f "$proofs/$name.sby" ]; then
        patch_name=$(sed -n 's/^# patch: *//p' "$proofs/$name.sby" | head -1)
        patch_name=${patch_name:-$name}
    fi

    if [ -f "$proofs/$patch_name.patch" ]; then
        cp -r "$dir/gold" "$dir/mutant" || return 1
        patch -p1 -s -d "$dir/mutant" --no-backup-if-mismatch < "$proofs/$patch_name.patch" \
            > "$dir/patch.log" 2>&1 || { echo "patch does not apply (patch.log)"; return 1; }
        if diff -rq "$dir/gold" "$dir/mutant" > /dev/null; then
            echo "patch changes nothing"
            return 1
        fi
    fi
    return 0
}

run_sby() {
    local name=$1 dir=$2
    if ! grep -q '^mode prove$' "$proofs/$name.sby"; then
        echo "FAILED|not an unbounded proof (mode prove)"
        return
    fi
    cp "$proofs/$name.sby" "$dir/" || { echo "FAILED|copy"; return; }

    local status=0
    (cd "$dir" && timeout "$limit" sby -f "$name.sby" > sby.log 2>&1) || status=$?
    local verdict
    verdict=$(awk 'NR == 1 { print $1 }' "$dir/$name/status" 2>/dev/null)

    if [ "$status" -eq 124 ]; then
        echo "UNDECIDED|no answer within $limit s"
    elif [ "$verdict" = PASS ] && [ "$status" -eq 0 ]; then
        echo "PROVED|"
    elif [ "$verdict" = FAIL ]; then
        local trace
        trace=$(grep -o 'counterexample trace: .*' "$dir/sby.log" | head -1 | cut -d' ' -f3)
        echo "FAILED|counterexample $dir/$trace"
    else
        echo "UNDECIDED|sby exit $status, status '${verdict:-none}'"
    fi
}

# A structural query fails yosys with an assertion of select. It
# runs in gold/, beside the file lists of both levels.
run_query() {
    local name=$1 dir=$2
    (cd "$dir/gold" && printf '%s\n' $port_files > port_files.f \
        && printf '%s\n' $top_files model/fakeram_256x64.v > top_files.f) \
        || { echo "FAILED|file lists"; return; }
    cp "$proofs/$name.ys" "$dir/" || { echo "FAILED|copy"; return; }

    local status=0
    (cd "$dir/gold" && timeout "$limit" yosys -q -l ../yosys.log ../"$name.ys" > /dev/null 2>&1) || status=$?
    if [ "$status" -eq 124 ]; then
        echo "UNDECIDED|no answer within $limit s"
    elif [ "$status" -eq 0 ] && grep -q 'End of script' "$dir/yosys.log"; then
        echo "PROVED|"
    else
        echo "FAILED|$(grep -m1 -E 'ERROR|Assertion' "$dir/yosys.log" | cut -c1-120)"
    fi
}

prove() {
    local name=$1
    local dir=$build/$name start=$SECONDS outcome problem

    if [ -f "$proofs/$name.sby" ]; then
        problem=$(prepare "$name" "$dir") && outcome=$(run_sby "$name" "$dir") \
            || outcome="FAILED|$problem"
    elif [ -f "$proofs/$name.ys" ]; then
        problem=$(prepare "$name" "$dir") && outcome=$(run_query "$name" "$dir") \
            || outcome="FAILED|$problem"
    else
        mkdir -p "$dir"
        outcome="FAILED|no $name.sby or $name.ys in tests/proofs"
    fi
    echo "$outcome|$((SECONDS - start))" > "$dir/result.txt"
}

# ----------------------------------------------------------------
# Run and report
# ----------------------------------------------------------------

for name in "${names[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    rm -f "$build/$name/result.txt"
    prove "$name" &
done
wait

failed=0
for name in "${names[@]}"; do
    result=$build/$name/result.txt
    if [ ! -f "$result" ]; then
        printf '%-9s %-20s %s\n' FAILED "$name" "no result"
        failed=1
        continue
    fi
    IFS='|' read -r outcome detail took < "$result"
    log=$build/$name/sby.log
    [ -f "$proofs/$name.ys" ] && log=$build/$name/yosys.log
    printf '%-9s %-20s %4s s  %s\n' "$outcome" "$name" "$took" "${detail:-$log}"
    [ "$outcome" = PROVED ] || failed=1
done

exit $failed
