#!/usr/bin/env bash
# ---------------------------------------------------------------------
# strict.sh
# Stricter antenna reading of an assembled GDS
# ---------------------------------------------------------------------

set -u

fail() {
  echo "antenna strict: FAIL: $1"
  exit 1
}

[ $# -eq 3 ] || fail "usage: strict.sh GDS TOPCELL FOLDER"
gds=$1
topcell=$2
out=$3
klayout=${ANTENNA_KLAYOUT:-klayout}
python=${ANTENNA_PYTHON:-python3}
threads=${ANTENNA_THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -r "$decks/antenna.drc" ] || fail "missing deck $decks/antenna.drc"
[ -r "$gds" ] || fail "missing layout $gds"
command -v "$klayout" > /dev/null || fail "no $klayout on the path"

# KLayout takes a relative report path from the layout's folder, so every
# path is made absolute first.
mkdir -p "$out" || fail "cannot write $out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out"/strict*.drc "$out/antenna.lyrdb" "$out/markers.txt"

# =====================================================================
# Stricter deck
# =====================================================================
# The kit's deck takes any diffusion on a net as its diode, on every
# layer. Here no net is taken as protected as a whole, and a layer's area
# counts wherever the net, joined only up to that layer, has no diffusion
# yet. A driver that only a higher metal joins therefore protects nothing
# below it. Each edit must change exactly one line, so a new deck fails
# here instead of passing unchecked.
edits=(
  's/area(d) > 0.16 ? 1 : 0/0/'
  's/{ var =>/{ "d" => diode, var =>/'
  's/area(#{var})/area(d) > 0.16 ? 0 : &/'
  "s|^ *script_dir = .*|script_dir = '$decks'|"
)

cp "$decks/antenna.drc" "$out/strict.drc" || fail "cannot copy the deck"
step=0
for edit in "${edits[@]}"; do
  step=$((step + 1))
  sed -e "$edit" "$out/strict.drc" > "$out/strict_$step.drc" || fail "sed failed on edit $step"
  changed=$(diff "$out/strict.drc" "$out/strict_$step.drc" | grep -c '^>')
  [ "$changed" -eq 1 ] || fail "edit $step ($edit) changed $changed lines of the kit's deck, not 1"
  mv "$out/strict_$step.drc" "$out/strict.drc"
done

# =====================================================================
# Run
# =====================================================================
start=$SECONDS
"$klayout" -b -r "$out/strict.drc" \
  -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" -rd run_mode=deep > "$out/klayout.log" 2>&1
status=$?
elapsed=$((SECONDS - start))
echo "deck run: exit $status after $elapsed s, log $out/klayout.log"
if [ $status -ne 0 ]; then
  tail -20 "$out/klayout.log"
  fail "the deck exited with $status after $elapsed s"
fi

# =====================================================================
# Markers
# =====================================================================
"$python" "$here/markers.py" --report "$out/antenna.lyrdb" --top "$topcell" \
  --text "$out/markers.txt" --seconds "$elapsed"
