#!/bin/bash
# Release digest check on copies of a build's files, each changed copy failing alone. The
# speed grade's cases run when the record holds the speed grade's levels.
#   tests/cases/release_digest_changed.sh [BUILD] [WORK] [RECORD]
set -u
cd "$(dirname "$0")/../.."
build=$(realpath "${1:-build}")
work=${2:-build/digest-test}
record=${3:-scripts/release_1_2_digest.txt}
files=$(awk '!/^#/ && NF {print $3}' "$record" | sort -u)
if [ -z "$files" ]; then
  echo "FAIL $record names no file"
  exit 1
fi
mkdir -p "$work"
work=$(realpath "$work")
if [ "$work" = "$build" ] || [ "$work" = / ]; then
  echo "FAIL scratch folder $work is the build folder"
  exit 1
fi
rm -rf "${work:?}"/*
passed=0
failed=0

# unchanged copy
for file in $files; do
  mkdir -p "$work/copy/$(dirname "$file")"
  if ! cp "$build/$file" "$work/copy/$file"; then
    echo "FAIL cannot copy $build/$file"
    exit 1
  fi
done

# variant NAME FILE: a folder of links to the copy, with FILE a real copy to change
variant () {
  cp -as "$work/copy" "$work/$1"
  rm "$work/$1/$2"
  cp "$work/copy/$2" "$work/$1/$2"
}

# expect NAME FAILS: the check of folder NAME must fail on exactly the "level item" pairs in
# FAILS (none for a pass) and pass every other line of the record
expect () {
  local name=$1 fails=$2
  scripts/release_digest.py check "$record" "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  local seen want
  seen=$(awk '$1 == "FAIL" {print $2, $3}' "$work/$name.log" | sort | tr '\n' ',')
  want=$(echo -n "$fails" | tr ',' '\n' | sed '/^$/d' | sort | tr '\n' ',')
  local lines total right=1
  lines=$(grep -c '^\(PASS\|FAIL\) ' "$work/$name.log")
  total=$(grep -c '^[^#]' "$record")
  if [ -z "$fails" ]; then
    [ "$status" -eq 0 ] || right=0
  else
    [ "$status" -ne 0 ] || right=0
  fi
  if [ "$seen" = "$want" ] && [ "$lines" -eq "$total" ] && [ "$right" -eq 1 ]; then
    passed=$((passed + 1))
    echo "PASS $name: check exit $status, failed on [${seen%,}] as expected"
  else
    failed=$((failed + 1))
    echo "FAIL $name: check exit $status, failed on [${seen%,}], expected [${want%,}] ($work/$name.log)"
  fi
  grep '^FAIL ' "$work/$name.log" | cut -c1-240 | sed 's/^/    /'
}

# changed FOLDER FILE: the variant's file differs from the copy
changed () {
  if cmp -s "$work/copy/$2" "$work/$1/$2"; then
    echo "FAIL $1: the edit left $2 unchanged"
    failed=$((failed + 1))
    return 1
  fi
}

expect copy ""

# one component of the frozen top moved east by one site (the rows' step)
variant moved pme_top/final/pme_top.def
python3 - "$work/moved/pme_top/final/pme_top.def" <<'EOF'
import sys
path = sys.argv[1]
with open(path) as source:
    lines = source.readlines()
step = next(int(l.split()[l.split().index("STEP") + 1]) for l in lines if l.startswith("ROW "))
inside = False
for index, line in enumerate(lines):
    words = line.split()
    if line.startswith("COMPONENTS "):
        inside = True
    elif inside and words[:1] == ["-"] and "PLACED" in words and not words[1].startswith(("FILLER", "TAP")):
        at = words.index("PLACED")
        x = int(words[at + 2])
        lines[index] = line.replace(f"PLACED ( {x} {words[at + 3]} )", f"PLACED ( {x + step} {words[at + 3]} )")
        print(f"    moved {words[1]} ({words[2]}) from x {x} to {x + step}")
        break
with open(path, "w") as out:
    out.writelines(lines)
EOF
changed moved pme_top/final/pme_top.def && expect moved "pme_top placement"

# the nets on pins A1 and B of the partition's first AO21 swapped
variant swapped pme_pod/synth/1_synth.v
python3 - "$work/swapped/pme_pod/synth/1_synth.v" <<'EOF'
import re
import sys
path = sys.argv[1]
with open(path) as source:
    text = source.read()
match = re.search(r"\n  AO21x\w+ (\S+) \((.*?)\);", text, re.S)
body = match.group(2)
a1 = re.search(r"\.A1\(([^()]*)\)", body).group(1)
b = re.search(r"\.B\(([^()]*)\)", body).group(1)
assert a1 != b
swapped = body.replace(f".A1({a1})", ".A1(@)").replace(f".B({b})", f".B({a1})").replace(".A1(@)", f".A1({b})")
text = text[:match.start(2)] + swapped + text[match.end(2):]
with open(path, "w") as out:
    out.write(text)
print(f"    swapped A1 ({a1}) and B ({b}) of {match.group(1)}")
EOF
changed swapped pme_pod/synth/1_synth.v && expect swapped "pme_pod netlist"

# the ECO top's netlist with its header comment replaced and every line indented by a tab:
# no design content changes, so the check must pass
variant comment_and_spacing pme_top_eco/synth/1_synth.v
sed -i -e '1s|^/\*.*\*/$|/* written again */|' -e 's/^  /\t/' "$work/comment_and_spacing/pme_top_eco/synth/1_synth.v"
changed comment_and_spacing pme_top_eco/synth/1_synth.v && expect comment_and_spacing ""

# the partition's DEF without its NETS section, and without its COMPONENTS section
variant no_nets pme_pod/final/pme_pod.def
sed -i '/^NETS /,/^END NETS/d' "$work/no_nets/pme_pod/final/pme_pod.def"
changed no_nets pme_pod/final/pme_pod.def && expect no_nets "pme_pod placement,pme_pod connectivity"
variant no_components pme_pod/final/pme_pod.def
sed -i '/^COMPONENTS /,/^END COMPONENTS/d' "$work/no_components/pme_pod/final/pme_pod.def"
changed no_components pme_pod/final/pme_pod.def && expect no_components "pme_pod placement,pme_pod connectivity"

# the ECO top's netlist missing
cp -as "$work/copy" "$work/missing"
rm "$work/missing/pme_top_eco/synth/1_synth.v"
expect missing "pme_top_eco netlist"

# Speed grade levels
grade_levels=$(awk '$1 == "pme_pod_1ghz" || $1 == "pme_top_1ghz" {print $1}' "$record" | sort -u | wc -l)
if [ "$grade_levels" -eq 0 ]; then
  echo "NOTE $record holds no speed grade level, so its cases were not run"
elif [ "$grade_levels" -ne 2 ]; then
  echo "FAIL $record holds one of the two speed grade levels"
  failed=$((failed + 1))
else
  # one component of the speed grade top moved east by one site
  variant grade_moved 1ghz/pme_top/final/pme_top.def
  python3 - "$work/grade_moved/1ghz/pme_top/final/pme_top.def" <<'EOF2'
import sys
path = sys.argv[1]
with open(path) as source:
    lines = source.readlines()
step = next(int(l.split()[l.split().index("STEP") + 1]) for l in lines if l.startswith("ROW "))
inside = False
for index, line in enumerate(lines):
    words = line.split()
    if line.startswith("COMPONENTS "):
        inside = True
    elif inside and words[:1] == ["-"] and "PLACED" in words and not words[1].startswith(("FILLER", "TAP")):
        at = words.index("PLACED")
        x = int(words[at + 2])
        lines[index] = line.replace(f"PLACED ( {x} {words[at + 3]} )", f"PLACED ( {x + step} {words[at + 3]} )")
        print(f"    moved {words[1]} ({words[2]}) from x {x} to {x + step}")
        break
with open(path, "w") as out:
    out.writelines(lines)
EOF2
  changed grade_moved 1ghz/pme_top/final/pme_top.def && expect grade_moved "pme_top_1ghz placement"

  # the last connection of the speed grade top's first net of three or more moved to the
  # next net: placement and every count stay, only the connectivity changes
  variant grade_rewired 1ghz/pme_top/final/pme_top.def
  python3 - "$work/grade_rewired/1ghz/pme_top/final/pme_top.def" <<'EOF2'
import re
import sys
path = sys.argv[1]
with open(path) as source:
    lines = source.readlines()
start = next(i for i, l in enumerate(lines) if l.startswith("NETS "))
pair = re.compile(r" \( \S+ \S+ \)")
heads = [i for i in range(start + 1, len(lines)) if lines[i].lstrip().startswith("- ")]
for first, second in zip(heads, heads[1:]):
    found = pair.findall(lines[first].split(" + ")[0])
    if len(found) >= 3 and pair.search(lines[second]):
        moved = found[-1]
        lines[first] = lines[first].replace(moved, "", 1)
        name = lines[second].split()[1]
        lines[second] = lines[second].replace(f"- {name}", f"- {name}{moved}", 1)
        print(f"    moved{moved} from net {lines[first].split()[1]} to net {name}")
        break
with open(path, "w") as out:
    out.writelines(lines)
EOF2
  changed grade_rewired 1ghz/pme_top/final/pme_top.def && expect grade_rewired "pme_top_1ghz connectivity"

  # the nets on pins A1 and B of the speed grade partition's first AO21 swapped
  variant grade_swapped 1ghz/pme_pod/synth/1_synth.v
  python3 - "$work/grade_swapped/1ghz/pme_pod/synth/1_synth.v" <<'EOF2'
import re
import sys
path = sys.argv[1]
with open(path) as source:
    text = source.read()
match = re.search(r"\n  AO21x\w+ (\S+) \((.*?)\);", text, re.S)
body = match.group(2)
a1 = re.search(r"\.A1\(([^()]*)\)", body).group(1)
b = re.search(r"\.B\(([^()]*)\)", body).group(1)
assert a1 != b
swapped = body.replace(f".A1({a1})", ".A1(@)").replace(f".B({b})", f".B({a1})").replace(".A1(@)", f".A1({b})")
text = text[:match.start(2)] + swapped + text[match.end(2):]
with open(path, "w") as out:
    out.write(text)
print(f"    swapped A1 ({a1}) and B ({b}) of {match.group(1)}")
EOF2
  changed grade_swapped 1ghz/pme_pod/synth/1_synth.v && expect grade_swapped "pme_pod_1ghz netlist"

  # the 900 MHz partition's final DEF in the speed grade partition's place: same cell
  # names, outline and pins, another layout
  variant other_grade 1ghz/pme_pod/final/pme_pod.def
  cp "$work/copy/pme_pod/final/pme_pod.def" "$work/other_grade/1ghz/pme_pod/final/pme_pod.def"
  changed other_grade 1ghz/pme_pod/final/pme_pod.def \
    && expect other_grade "pme_pod_1ghz placement,pme_pod_1ghz connectivity"

  # the speed grade top's final DEF missing
  cp -as "$work/copy" "$work/grade_missing"
  rm "$work/grade_missing/1ghz/pme_top/final/pme_top.def"
  expect grade_missing "pme_top_1ghz placement,pme_top_1ghz connectivity"
fi

echo "release_digest_changed: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
