#!/bin/sh
# verdicts of a 'make signoff' from its logs
logs=${1:-build/signoff-logs}
status=0

for level in tile cluster; do
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $logs/$level.log 2>/dev/null | tail -1)
    echo "dfc_$level: ${verdict:-no verdict (see $logs/$level.log)}"
    # sign-off writes the level after the verdict: "SIGNOFF PASS dfc_tile: ..."
    case "$verdict" in
        "SIGNOFF PASS "*) ;;
        *) status=1 ;;
    esac
done

failed=$(grep -E 'make(\[[0-9]+\])?: \*\*\* \[[^]]*\]' $logs/checks.log 2>/dev/null | sed -E 's/.*\*\*\* \[[^]]*(check-[a-z-]+)\].*/\1/' | sort -u)
if [ ! -s $logs/checks.log ]; then
    echo "project checks: no log"
    status=1
elif [ -n "$failed" ]; then
    echo "project checks failed: $(echo $failed)"
    status=1
else
    echo "project checks: all passed"
fi
exit $status
