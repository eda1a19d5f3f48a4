#!/bin/sh
# Model-check the queue and pick protocol with rumur.

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$(dirname "$here")/build/murphi}
limit=300
mkdir -p "$build" || exit 1

# Liveness is the deadlock check. The clock edge is enabled in every state of the
# pipeline model, so rumur's own stuttering check would report every idle state.
check() {
    name=$1
    source=$2
    threads=$3
    rumur --threads $threads --deadlock-detection off --output "$build/$name.c" "$source" \
        > "$build/$name.gen" 2>&1 || { cat "$build/$name.gen"; return 2; }
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || return 2

    start=$(date +%s)
    timeout $limit "$build/$name" > "$build/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    explored=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$build/$name.log" | tail -n 1 \
        | sed -E 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired.*/\1 states, \2 rules/')

    if [ $code -eq 124 ]; then
        echo "$name: TIMEOUT after ${limit} s"
        return 2
    fi
    if [ $code -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "$name: PASS, $explored, ${seconds} s"
        return 0
    fi
    if grep -qE 'error trace|violated|failed' "$build/$name.log"; then
        reason=$(grep -m 1 -E 'violated|failed|read of undefined' "$build/$name.log" | sed 's/^[[:space:]]*//')
        echo "$name: FAIL, $reason, $explored, ${seconds} s"
        return 1
    fi
    echo "$name: ERROR, exit code $code, see $build/$name.log"
    return 2
}

status=0

# With the argument "faults", each fault switch must give a counterexample.
if [ "${1:-}" = "faults" ]; then
    for switch in pipeline:FAULT_TOKEN:true pipeline:FAULT_GRANT_MUX:true \
                  pipeline:FAULT_EMPTY:true pipeline:FAULT_DEMAND:true \
                  messages:FAULT_TOKEN:true messages:ECHO_AFTER_POP:false \
                  messages:FAULT_NREADY_LIMIT:true messages:FAULT_RANK_RETURN:true; do
        model=${switch%%:*}
        rest=${switch#*:}
        fault=${rest%%:*}
        value=${rest#*:}
        variant="$build/${model}_$fault.m"
        sed "s/^\(  $fault:\) [a-z]*;/\1 $value;/" "$here/$model.m" > "$variant"
        if cmp -s "$here/$model.m" "$variant"; then
            echo "$model: $fault is not a switch that can be set to $value"
            status=1
            continue
        fi
        # one thread keeps the search breadth first, so the trace is a shortest one
        check "${model}_$fault" "$variant" 1
        case $? in
            1) echo "  counterexample found, as it must be" ;;
            *) echo "  no counterexample for $fault"; status=1 ;;
        esac
    done
    exit $status
fi

for model in messages pipeline; do
    check "$model" "$here/$model.m" 2 || status=1
done
exit $status
