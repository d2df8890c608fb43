# Step runner shared by the check scripts

out=${STEP_LOGS:-build/steps}
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, log it and count it
step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# Print the failed steps and the count, and fail if any step failed
summary() {
    echo
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
