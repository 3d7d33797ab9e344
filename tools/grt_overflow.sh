#!/bin/sh
# ----------------------------------------------------------------
# grt_overflow.sh  Overflow figures from the layout tool's log
# ----------------------------------------------------------------

# Prints the tracks over the adjusted capacity and the edges with no free
# track left, from the last GRT-9010 line of a global route log. A log with
# no such line overflowed nowhere. A line that can't be read fails.
log=$1
test -r "$log" || { echo "grt_overflow: no log $log" >&2; exit 1; }
line=$(grep "GRT-9010" "$log" | tail -1)
if [ -z "$line" ]; then
  echo "0 0"
  exit 0
fi
edges=$(echo "$line" | sed -n 's/.* \([0-9][0-9]*\) gcell edges exceed the adjusted capacity by \([0-9][0-9]*\) tracks.*/\1/p')
tracks=$(echo "$line" | sed -n 's/.* \([0-9][0-9]*\) gcell edges exceed the adjusted capacity by \([0-9][0-9]*\) tracks.*/\2/p')
if [ -z "$edges" ] || [ -z "$tracks" ]; then
  echo "grt_overflow: can't read: $line" >&2
  exit 1
fi
case "$line" in
  *"all have free tracks"*) full=0 ;;
  *) full=$edges ;;
esac
echo "$tracks $full"
