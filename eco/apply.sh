#!/bin/sh
# ECO revision's RTL: rtl/ with the patches of eco/ applied in order, all of
# them or the first COUNT
set -eu

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: eco/apply.sh BUILD_FOLDER [COUNT]" >&2
  exit 2
fi
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
total=$(ls "$root"/eco/[0-9][0-9]_*.patch | wc -l)
count=${2:-$total}
case $count in
  ''|*[!0-9]*)
    echo "eco/apply.sh: COUNT must be a number, not $count" >&2
    exit 2
    ;;
esac
if [ "$count" -lt 1 ] || [ "$count" -gt "$total" ]; then
  echo "eco/apply.sh: COUNT must lie between 1 and $total" >&2
  exit 2
fi

rm -rf "$out/rtl"
mkdir -p "$out"
cp -R "$root/rtl" "$out/rtl"

# No fuzz: a patch whose context has moved must be rebased, never placed by guess.
for patch in $(ls "$root"/eco/[0-9][0-9]_*.patch | head -n "$count"); do
  if ! patch -d "$out" -p1 -F0 -N -s --no-backup-if-mismatch -r - < "$patch"; then
    echo "eco/apply.sh: $(basename "$patch") does not apply to rtl/" >&2
    rm -rf "$out/rtl"
    exit 1
  fi
  echo "applied $(basename "$patch")"
done
