#!/usr/bin/env bash
# Antenna ratios of the block's GDS under a stricter copy of the kit's deck
#
# The kit's antenna deck takes a gate as protected when any diode or driver
# joins its net, at whatever metal layer. The copy made here from the kit's
# deck at run time counts a diode or driver only from the layer at which it
# joins the gate's net. This is a measurement: it lists each marker with its
# cumulative ratio and fails only if KLayout or its report fails.

set -euo pipefail

gds=${1:?usage: scripts/antenna_strict.sh GDS OUTPUT_DIR}
output=${2:?usage: scripts/antenna_strict.sh GDS OUTPUT_DIR}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -r "$gds" ] || { echo "antenna_strict: FAIL cannot read $gds"; exit 1; }
[ -r "$decks/antenna.drc" ] || { echo "antenna_strict: FAIL cannot read $decks/antenna.drc"; exit 1; }
mkdir -p "$output"

# Make the stricter copy; each edit must have matched once
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$output/strict.drc"
for edit in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$decks'"; do
    grep -qF "$edit" "$output/strict.drc" || { echo "antenna_strict: FAIL the kit's deck no longer takes the edit '$edit'"; exit 1; }
done

rm -f "$output/antenna.lyrdb"
klayout -b -r "$output/strict.drc" -rd input="$gds" -rd topcell=dalby_spc \
    -rd report="$output/antenna.lyrdb" > "$output/klayout.log" 2>&1 \
    || { echo "antenna_strict: FAIL KLayout stopped (log in $output/klayout.log)"; exit 1; }
[ -s "$output/antenna.lyrdb" ] || { echo "antenna_strict: FAIL no report"; exit 1; }

# List the markers: one line per gate polygon and layer, with its largest
# cumulative ratio
python3 - "$output/antenna.lyrdb" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
items = re.findall(r"<item>(.*?)</item>", text, re.S)
gates = {}
for item in items:
    category = re.search(r"<category>'?([^<']*)'?</category>", item).group(1)
    polygon = re.search(r"<value>polygon: \(([^,]+),([^;]+);", item)
    sums = [float(v) for v in re.findall(r"\[#sum_m1_\w+\] float: ([0-9.eE+-]+)", item)]
    if polygon is None or not sums:
        sys.exit(f"antenna_strict: FAIL cannot read item of {category}")
    print(f"antenna_strict: {category} at ({float(polygon.group(1)):.1f}, {float(polygon.group(2)):.1f}) um, cumulative ratio {max(sums):.1f}")
    gates[(polygon.group(1), polygon.group(2))] = max(gates.get((polygon.group(1), polygon.group(2)), 0), max(sums))
print(f"antenna_strict: {len(items)} markers on {len(gates)} gate polygons, largest cumulative ratio {max(gates.values(), default=0):.1f}")
PY
