#!/bin/sh
# ==============================================================================
# scan_log.sh                   Fail on misses and unmatched names in a log
# ==============================================================================
# scan_log.sh LOG: exits 1 when LOG holds a FAIL line or a constraint that
# matched no object, and 2 when LOG is missing or empty.

log=$1

if [ ! -s "$log" ]; then
    echo "scan_log: $log missing or empty"
    exit 2
fi

status=0

if grep -E 'STA-036[4-9]|not found\.' "$log"; then
    echo "scan_log: a constraint matched nothing"
    status=1
fi

if grep -E '^FAIL' "$log"; then
    echo "scan_log: checks failed"
    status=1
fi

exit $status
