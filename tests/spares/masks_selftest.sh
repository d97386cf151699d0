#!/usr/bin/env bash
# ============================================================================
# masks_selftest.sh -- the mask comparison on two planted layouts
# ============================================================================

set -u
python=$1
layers=$2
out=$3
here=$(dirname "$0")
mkdir -p "$out"

# Two small layouts, the second with one more M3 shape (layer 30/0)
"$python" - "$out" <<'PYTHON'
import sys
import klayout.db as db

for name, extra in (("base", False), ("changed", True)):
    layout = db.Layout()
    top = layout.create_cell("wdec_top")
    metal2 = layout.layer(20, 0)
    metal3 = layout.layer(30, 0)
    top.shapes(metal2).insert(db.Box(0, 0, 1000, 100))
    top.shapes(metal3).insert(db.Box(0, 0, 100, 1000))
    if extra:
        top.shapes(metal3).insert(db.Box(500, 0, 600, 1000))
    layout.write(f"{sys.argv[1]}/{name}.gds")
PYTHON

compare() {
  "$python" "$here/compare_masks.py" --base "$out/base.gds" --changed "$out/changed.gds" --top wdec_top \
    --layers "$layers" --held "$1" --report "$out/report_$2.txt" > "$out/$2.log" 2>&1
}

status=0
if compare "M2 M3" held_m3; then
  echo "FAIL mask comparison passed with M3 held and changed"
  status=1
else
  echo "PASS mask comparison fails with M3 held: $(grep '^FAIL M3' "$out/report_held_m3.txt")"
fi
if compare "M2" held_m2; then
  echo "PASS mask comparison passes with M2 held: $(grep '^changed masks' "$out/report_held_m2.txt")"
else
  echo "FAIL mask comparison failed with only M2 held"
  status=1
fi
if compare "M2 V9" held_v9; then
  echo "FAIL mask comparison passed with a held layer in neither file"
  status=1
else
  echo "PASS mask comparison fails on a held layer in neither file"
fi
exit $status
