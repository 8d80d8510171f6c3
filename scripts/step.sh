# ============================================================
# step.sh  Named check step with its own log
# ============================================================

# Sourced by ci.sh and signoff.sh, which set step_logs first
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "---- $name"
    if "$@" > "$step_logs/$name.log" 2>&1; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        tail -40 "$step_logs/$name.log"
        echo "FAIL  $name (log: $step_logs/$name.log)"
        failed=$((failed + 1))
    fi
}
