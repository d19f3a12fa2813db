#!/usr/bin/env bash
# ============================================================================
# pending_gate.sh  Fail on an own check's miss that pending lacks
# ============================================================================
# usage: pending_gate.sh PREFIX REPORT STATUS
# REPORT holds one line per item, "PASS  name  value" or "FAIL  name  value".
# A FAIL is allowed when signoff/pending lists PREFIX/name (spaces as '_').
# A report with no PASS or FAIL line, or a non-zero STATUS without any FAIL
# line, means that the check could not run, and fails.
set -uo pipefail

prefix=$1
report=$2
status=$3
pending=signoff/pending

if [ ! -s "$report" ]; then
    echo "FAIL $prefix: no report $report"
    exit 1
fi

items=$(grep -cE '^(PASS|FAIL) ' "$report")
failures=$(grep -E '^FAIL ' "$report" | sed -E 's/^FAIL +//; s/  .*$//; s/ +$//; s/ /_/g')

if [ "$items" -eq 0 ]; then
    echo "FAIL $prefix: $report holds no PASS or FAIL line"
    exit 1
fi
if [ "$status" -ne 0 ] && [ -z "$failures" ]; then
    echo "FAIL $prefix: the check ended with status $status and reported no failed item"
    exit 1
fi

unlisted=0
for name in $failures; do
    key="$prefix/$name"
    if [ -f "$pending" ] && grep -qE "^${key//./\\.}([[:space:]]|$)" "$pending"; then
        echo "open    $key (listed in $pending)"
    else
        echo "FAIL    $key is not listed in $pending"
        unlisted=1
    fi
done

# A listed row with nothing failing is reported, so that it can go
if [ -f "$pending" ]; then
    for key in $(grep -oE "^$prefix/[^[:space:]]+" "$pending"); do
        name=${key#"$prefix/"}
        if [ -f "$report" ] && grep -qE "^(PASS|FAIL) +${name//_/ }( |$)" "$report" && ! grep -qxF "$name" <<<"$failures"; then
            echo "note    $key is listed in $pending but passes: remove the row"
        fi
    done
fi

echo "$prefix: $items items, $(grep -c . <<<"$failures") failed, unlisted: $unlisted"
exit $unlisted
