#!/bin/sh
# ==============================================================================
# signoff_verdict.sh            Verdict of a partial sign-off run
# ==============================================================================
# signoff_verdict.sh LOG CHECK..: exits 1 unless the last line of LOG is an
# open or partial verdict and every named check printed a result line.

log=$1
shift

if [ ! -s "$log" ]; then
    echo "signoff_verdict: $log missing or empty"
    exit 1
fi

status=0

last=$(tail -n 1 "$log")
case "$last" in
    "SIGNOFF PARTIAL "*|"SIGNOFF OPEN "*|"SIGNOFF PASS "*) ;;
    *)
        echo "signoff_verdict: last line is not a passing verdict: $last"
        status=1
        ;;
esac

# A check that prints no result line did not run, whatever the verdict says.
for check in "$@"; do
    if ! grep -Eq "^(PASS|FAIL|OPEN|N/A) +$check " "$log"; then
        echo "signoff_verdict: no result for $check"
        status=1
    fi
done

exit $status
