#!/usr/bin/env bash
# Stricter antenna check of a GDS
set -u -o pipefail

gds=$1
work=$2
threads=${3:-8}
top=${4:-ofe}
macro=${5:-RM_IHPSG13_1P_512x64_c2_bm_bist}
root=$(cd "$(dirname "$0")/.." && pwd)
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
    echo "antenna: $1"
    echo "FAIL antenna-check"
    exit 1
}

[ -s "$gds" ] || fail "no GDS at $gds"
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks/antenna.drc"
gds=$(realpath "$gds")
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work/strict.drc" "$work/antenna.lyrdb" "$work/klayout.log"

# Copy the kit's deck so that a driver or diode counts only from the metal that joins it
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$work/strict.drc"
for change in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
    [ "$(grep -cF "$change" "$work/strict.drc")" -eq 1 ] || fail "the kit's deck changed, no single line with: $change"
done
echo "antenna: stricter deck written to $work/strict.drc"

# Run it on the GDS
echo "antenna: running KLayout on $gds with $threads threads"
start=$SECONDS
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
    -rd threads="$threads" >"$work/klayout.log" 2>&1 || { tail -5 "$work/klayout.log"; fail "KLayout stopped"; }
grep -q "ERROR\|Error" "$work/klayout.log" && { grep -m 5 "ERROR\|Error" "$work/klayout.log"; fail "errors in the KLayout log"; }
[ -s "$work/antenna.lyrdb" ] || fail "KLayout wrote no report"
echo "antenna: KLayout took $((SECONDS - start)) s"

# Judge the ratios
"$PYTHON_EXE" "$root/scripts/check_antenna.py" "$work/antenna.lyrdb" "$gds" "$top" "$macro"
