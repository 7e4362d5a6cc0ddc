#!/bin/sh
# ----------------------------------------------------------------------------
# failed_asserts.sh
# File and line of each failed assertion in a log of Poppy's simulator
# ----------------------------------------------------------------------------
#
# Usage: failed_asserts.sh LOG
# Prints FILE:LINE once for each assertion that failed, as Poppy reports it
# ("ERROR: FILE:LINE: [ProcAssertFail] concurrent assertion failed"), and
# for each unique, unique0 or priority check that --violations error made an
# error ("ERROR: FILE:LINE: unique case: more than one item matches").
# Exits 2 if the log cannot be read.

if [ $# -ne 1 ] || [ ! -r "$1" ]; then
    echo "usage: failed_asserts.sh LOG (a readable simulator log)" >&2
    exit 2
fi
sed -n -e 's/^ERROR: \([^ ]*\.sv:[0-9]*\): \[ProcAssertFail\].*/\1/p' \
       -e 's/^ERROR: \([^ ]*\.sv:[0-9]*\): \(unique\|unique0\|priority\) \(case\|if\): .*/\1/p' "$1" | sort -u
