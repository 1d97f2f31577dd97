#!/bin/sh
# Gcell edges over the adjusted capacity, from the last overflow line of a global route log.
# Usage: tools/route_overflow.sh LOG [MAX_EDGES]
set -eu

log=${1:?give the global route log, such as build/mie/logs/10_global_route.log}
bound=${2:-}
case "$bound" in
  *[!0-9]*) echo "route overflow: bad edge bound $bound"; echo "ROUTE OVERFLOW FAIL"; exit 1 ;;
esac
[ -f "$log" ] || { echo "route overflow: no log $log"; echo "ROUTE OVERFLOW FAIL"; exit 1; }

# LAST OVERFLOW LINE
# The stage routes twice, before and after timing repair, and the second figure is the layout's.
# The antenna repair after it prints no overflow line.
line=$(grep 'GRT-9010' "$log" | tail -n 1 || true)
if [ -z "$line" ]; then
  echo "route overflow: no overflow line in $log"
  echo "ROUTE OVERFLOW FAIL"
  exit 1
fi
figures=$(echo "$line" | sed -n 's/^\[INFO GRT-9010\] \([0-9][0-9]*\) gcell edges exceed the adjusted capacity by \([0-9][0-9]*\) tracks;.*$/\1 \2/p')
if [ -z "$figures" ]; then
  echo "route overflow: unparsed line: $line"
  echo "ROUTE OVERFLOW FAIL"
  exit 1
fi
set -- $figures
echo "route overflow: $1 gcell edges over the adjusted capacity by $2 tracks ($log)"

# BOUND
if [ -n "$bound" ]; then
  if [ "$1" -ge "$bound" ]; then
    echo "route overflow: $1 edges, not fewer than $bound"
    echo "ROUTE OVERFLOW FAIL"
    exit 1
  fi
  echo "route overflow: $1 edges, fewer than $bound"
fi
echo "ROUTE OVERFLOW PASS"
