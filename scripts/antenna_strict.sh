#!/usr/bin/env bash
# Antenna ratios of a block's GDS, SRAM layouts included, by the kit's deck
# made strict
#
# The kit's antenna deck lets any diode on a net protect every gate of it,
# even one that the diode joins only through a higher metal. The copy made
# here counts a driver or diode only from the layer on which metal joins
# it, and judges every net against the limit without a diode. The copy is
# written into the report folder at run time; the kit's deck is not changed.
# Usage: antenna_strict.sh GDS REPORT_DIR
set -euo pipefail

gds=$1
report_dir=$2
threads=${ANTENNA_THREADS:-2}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

if [ ! -f "$gds" ]; then
  echo "FAIL antenna: no GDS $gds"
  exit 1
fi
if [ ! -f "$deck_dir/antenna.drc" ]; then
  echo "FAIL antenna: no antenna deck in the kit"
  exit 1
fi
mkdir -p "$report_dir"
# KLayout opens a relative report path from the GDS's folder
report_dir=$(cd "$report_dir" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$report_dir/antenna.lyrdb" "$report_dir/antenna.log"

deck=$report_dir/strict_antenna.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$deck"

# each of the four edits must have landed, or the copy is not the strict one
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
    "script_dir = '$deck_dir'"; do
  if ! grep -qF "$edit" "$deck"; then
    echo "FAIL antenna: the kit's deck has changed, the edit '$edit' did not apply"
    exit 1
  fi
done

klayout -b -r "$deck" -rd input="$gds" -rd topcell="${ANTENNA_TOPCELL:-tridacna_dsk}" -rd threads="$threads" \
  -rd report="$report_dir/antenna.lyrdb" -rd log="$report_dir/antenna.log" > "$report_dir/klayout.log" 2>&1 \
  || { echo "FAIL antenna: KLayout stopped, see $report_dir/klayout.log"; exit 1; }
if grep -q '^ERROR' "$report_dir/klayout.log"; then
  echo "FAIL antenna: $(grep -m1 '^ERROR' "$report_dir/klayout.log")"
  exit 1
fi

python3 scripts/antenna_report.py "$report_dir/antenna.lyrdb"
