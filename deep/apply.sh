#!/bin/sh
# RTL of the deep derivative: rtl/ with the ECO patches and then the
# derivative's own patches applied in order
set -eu

if [ $# -ne 1 ]; then
  echo "usage: deep/apply.sh BUILD_FOLDER" >&2
  exit 2
fi
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$out/rtl"
mkdir -p "$out"
cp -R "$root/rtl" "$out/rtl"

# No fuzz, as for the ECO revisions: a patch whose context has moved must be
# rebased, never placed by guess.
for patch in $(ls "$root"/eco/[0-9][0-9]_*.patch) $(ls "$root"/deep/[0-9][0-9]_*.patch); do
  if ! patch -d "$out" -p1 -F0 -N -s --no-backup-if-mismatch -r - < "$patch"; then
    echo "deep/apply.sh: $(basename "$patch") does not apply" >&2
    rm -rf "$out/rtl"
    exit 1
  fi
  echo "applied $(basename "$patch")"
done
