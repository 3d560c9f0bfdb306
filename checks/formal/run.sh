#!/bin/sh
set -u

if [ $# -lt 3 ]; then
    echo "usage: $0 pass|fail OUT_DIR TASK..."
    exit 2
fi

expect=$1
out=$2
shift 2
here=$(dirname "$0")
seconds=${FORMAL_TASK_SECONDS:-600}

fail() {
    echo "FORMAL FAIL, $*"
    exit 1
}

case $expect in
    pass|fail) ;;
    *) fail "unknown expectation $expect" ;;
esac

for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$here/formal.sby" ] || fail "$here/formal.sby is missing"

mkdir -p "$out"
bad=""

for task in "$@"; do
    start=$(date +%s)
    TMPDIR=/tmp timeout "$seconds" sby -f -d "$out/$task" "$here/formal.sby" "$task" > "$out/$task.log" 2>&1
    code=$?
    spent=$(( $(date +%s) - start ))
    status=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null)
    [ $code -eq 124 ] && status=TIMEOUT
    [ -n "$status" ] || status=ERROR
    grep -h "summary:" "$out/$task.log" | sed 's/^.*summary: /  /'

    # A wrong claim must end in a counterexample, nothing else. sby cannot
    # always turn an abc counterexample of a multiclock model into a trace,
    # and then the engine's own FAIL is taken.
    if [ "$expect" = fail ]; then
        if [ "$status" = FAIL ] && ls "$out/$task"/engine_*/trace*.vcd > /dev/null 2>&1; then
            echo "$task: FAIL with a counterexample, as expected ($spent s)"
        elif [ "$status" != TIMEOUT ] && grep -q "summary: engine_[0-9]* (abc [a-z0-9]*) returned FAIL" "$out/$task.log"; then
            echo "$task: counterexample found by abc, as expected, without a trace ($spent s)"
        else
            echo "$task: $status, expected a counterexample ($spent s)"
            bad="$bad $task"
        fi
    elif [ "$status" = PASS ]; then
        echo "$task: PASS ($spent s)"
    else
        echo "$task: $status ($spent s)"
        bad="$bad $task"
    fi
done

[ -z "$bad" ] || fail "${bad# }"
echo "FORMAL PASS"
