#!/usr/bin/env bash
# The metal spacing check on two small layouts (make_cases.py): bad.gds must
# fail with exactly the places of expected_bad.txt, good.gds must pass; as
# sign-off runs the deck (no variables) it must write markers of the same classes but
# those of the classes that stock blocks break too.
#
#   tests/cases/metal_spacing/run.sh OUT
set -u
if [ $# -ne 1 ]; then
  echo "usage: run.sh OUT"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
out=$1
rm -rf "$out"
mkdir -p "$out"
# the deck is given relative paths below, as a make rule may give them
python3 "$here/make_cases.py" "$out" || { echo "metal_spacing case: the layouts were not written"; exit 2; }

python3 "$project/scripts/metal_spacing.py" --gds "$out/bad.gds" --out "$out/bad" --threads 2 > "$out/bad.log" 2>&1
bad=$?
python3 "$project/scripts/metal_spacing.py" --gds "$out/good.gds" --out "$out/good" --threads 2 > "$out/good.log" 2>&1
good=$?
cat "$out/bad.log" "$out/good.log"

status=0
if [ $bad -ne 1 ]; then
  echo "metal_spacing case: the bad layout gave exit $bad, not 1"
  status=1
fi
grep -E '^M[0-9]\.S\.[a-z0-9]+ +[0-9]+ places' "$out/bad.log" | awk '$2 > 0 { print $1, $2 }' > "$out/found_bad.txt"
if ! diff -u "$here/expected_bad.txt" "$out/found_bad.txt"; then
  echo "metal_spacing case: the bad layout's places differ from expected_bad.txt"
  status=1
fi
if [ $good -ne 0 ]; then
  echo "metal_spacing case: the good layout gave exit $good, not 0"
  status=1
fi
# as sign-off runs it (no variables): the classes that stock blocks keep only
klayout -b -r "$project/scripts/metal_spacing.drc" -rd input="$out/bad.gds" -rd report="$out/kept.lyrdb" \
  > "$out/kept.log" 2>&1 || { echo "metal_spacing case: the deck failed as sign-off runs it"; status=1; }
# klayout can end with exit 0 when the report could not be written
if [ ! -s "$out/kept.lyrdb" ] || grep -q ERROR "$out/kept.log"; then
  echo "metal_spacing case: as sign-off runs it the deck wrote no report $out/kept.lyrdb; see $out/kept.log"
  cat "$out/kept.log"
  status=1
fi
# the classes with markers (a corner gives two markers, so names only)
kept=$(sed -n '/<items>/,$p' "$out/kept.lyrdb" 2>/dev/null | grep -o "<category>'[^<]*'</category>" | sed "s/<[/]*category>//g; s/'//g" | sort -u)
expected_kept=$(grep -v -e '^M1.S.2 ' -e '^M3.S.2 ' "$here/expected_bad.txt" | awk '{ print $1 }' | sort -u)
if [ "$kept" != "$expected_kept" ]; then
  echo "metal_spacing case: as sign-off runs it the deck wrote"
  echo "$kept"
  echo "metal_spacing case: and not"
  echo "$expected_kept"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "metal_spacing case: the bad layout failed with every expected place and the good one passed, as they must"
fi
exit $status
