#!/usr/bin/env bash
# Protocol model checks
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../build/model}
# Allow three times the slowest run seen: the ring model took 295 s of
# its states on two threads in the release 2.0 build
limit=900
mkdir -p "$work" || exit 1

if ! command -v rumur >/dev/null; then
    echo "FAIL rumur not found (apt-get install rumur)"
    exit 1
fi

failed=0
passed=0

# Build and run one model, expecting "pass" or "fail"
check() {
    local name=$1 source=$2 expect=$3
    local log=$work/$name.log
    echo "model $name: generating checker"
    if ! rumur --threads 2 --output "$work/$name.c" "$source" >"$log" 2>&1 ||
       ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >>"$log" 2>&1; then
        echo "FAIL $name: checker did not build, see $log"
        failed=$((failed + 1))
        return
    fi
    echo "model $name: checking (limit ${limit} s)"
    local start=$SECONDS
    timeout "$limit" "$work/$name" >"$log" 2>&1
    local rc=$?
    local took=$((SECONDS - start))
    local states
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)
    if [ "$rc" -eq 124 ]; then
        echo "FAIL $name: past ${limit} s"
        failed=$((failed + 1))
    elif [ "$expect" = pass ] && [ "$rc" -eq 0 ] && grep -q 'No error found' "$log"; then
        echo "PASS $name: $states in ${took} s"
        passed=$((passed + 1))
    elif [ "$expect" = fail ] && [ "$rc" -ne 0 ] && grep -q 'error trace for' "$log"; then
        echo "PASS $name: caught as expected: $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $rc after ${took} s, see $log"
        grep -A2 'error trace for' "$log" | tail -1
        failed=$((failed + 1))
    fi
}

# Make a broken copy of a model and make sure the edit applied
mutate() {
    local source=$1 target=$2 pattern=$3
    sed "$pattern" "$source" >"$target"
    if cmp -s "$source" "$target"; then
        echo "FAIL mutant $(basename "$target"): edit did not apply"
        failed=$((failed + 1))
        return 1
    fi
}

check ring "$here/ring.m" pass
check playout "$here/playout.m" pass

# Show that the checks catch a broken design
if mutate "$here/ring.m" "$work/ring_any_response.m" \
        's/    elsif w.kind = RSP & w.src = s then/    elsif w.kind = RSP then/'; then
    check ring_any_response "$work/ring_any_response.m" fail
fi
if mutate "$here/playout.m" "$work/playout_early_free.m" \
        's/  rcount := (remaining > 0 ? sendidx : hidx);/  rcount := hidx;/'; then
    check playout_early_free "$work/playout_early_free.m" fail
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
