#!/bin/sh
# Outline check on a DEF with one port moved
set -u
def=${1:-build/moraine/final.def}
work=build/checks/selftest_outline
mkdir -p $work

# Move the port named by the case
set -- $(grep -v '^#' tests/cases/outline_pin_moved.txt)
port=$1
dx=$2
dy=$3
echo "selftest: moving $port by ($dx, $dy) in a copy of $def"
python3 - "$def" "$work/moved.def" "$port" "$dx" "$dy" <<'PY' || exit 1
import re, sys
source, target, port, dx, dy = sys.argv[1:]
text = open(source).read()
pins = text.index("\nPINS ")
entry = re.compile(r"(\n\s*- " + re.escape(port) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)", re.S)
match = entry.search(text, pins)
if not match:
    sys.exit(f"selftest: no placed port {port}")
moved = f"{match.group(1)}{int(match.group(2)) + int(dx)} {int(match.group(3)) + int(dy)}"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
PY

# Run the check, which must fail on that port alone
if python3 scripts/check_outline.py flow/moraine/outline.txt $work/moved.def > $work/check.log; then
    cat $work/check.log
    echo "selftest: FAIL: the outline check passed a DEF with $port moved"
    exit 1
fi
cat $work/check.log
if ! grep -q "FAIL: pin $port shapes differ" $work/check.log || ! grep -q "FAIL, 1 difference$" $work/check.log; then
    echo "selftest: FAIL: the outline check failed for another reason than the moved port"
    exit 1
fi
echo "selftest: PASS: the outline check failed on the moved port, as it must"
