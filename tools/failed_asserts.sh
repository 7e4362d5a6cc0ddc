#!/bin/sh
# ----------------------------------------------------------------------------
# failed_asserts.sh
# File and line of each failed assertion in a log of Poppy's simulator
# ----------------------------------------------------------------------------
#
# Usage: failed_asserts.sh LOG
# Prints FILE:LINE once for each assertion that failed, as Poppy reports it
# ("ERROR: FILE:LINE: [ProcAssertFail] concurrent assertion failed").
# Exits 2 if the log cannot be read.

if [ $# -ne 1 ] || [ ! -r "$1" ]; then
    echo "usage: failed_asserts.sh LOG (a readable simulator log)" >&2
    exit 2
fi
sed -n 's/^ERROR: \([^ ]*\.sv:[0-9]*\): \[ProcAssertFail\].*/\1/p' "$1" | sort -u
