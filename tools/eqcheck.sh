#!/bin/bash
# Equivalence of a netlist or placed database with the RTL, by gatesyn's reference and eqcheck.
# Usage: tools/eqcheck.sh NAME DESIGN_JSON NETLIST.v|DATABASE.odb JOB_TEMPLATE
#          --stages DIR [--remove-port PORT].. [--blackbox MODULE].. [--alter SCRIPT.py]
# DIR is the stages folder of the synthesis run that made the netlist. SCRIPT.py IN OUT makes a
# faulty copy of the netlist, for the self-test.
# Only exit 0 is a pass; eqcheck's "no answer" (2) and every other code fail.
set -uo pipefail
cd "$(dirname "$0")/.."

name=$1
design=$2
netlist=$3
template=$4
shift 4
stages=
remove_ports=()
blackboxes=()
alter=
while [ $# -gt 0 ]; do
  case $1 in
    --stages) stages=$2; shift 2 ;;
    --remove-port) remove_ports+=("$2"); shift 2 ;;
    --blackbox) blackboxes+=("$2"); shift 2 ;;
    --alter) alter=$2; shift 2 ;;
    *) echo "FAIL eqcheck $name: unknown option $1"; exit 1 ;;
  esac
done
threads=${EQCHECK_THREADS:-4}
budget=${EQCHECK_BUDGET_S:-600}

fail() {
  echo "FAIL eqcheck $name: $*"
  exit 1
}

# The synthesis stages guide the search, and nothing in them is taken as proved. Without
# them the search for the pod ran out of a 600 s budget with no answer.
[ -n "$stages" ] || fail "no stages folder given"
[ -d "$stages" ] || fail "missing $stages: synthesis must write its stages for this check"

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real folder of build/eqcheck/NAME with its inputs one folder below
mkdir -p build/eqcheck || fail "cannot make build/eqcheck"
work=$(realpath build)/eqcheck/$name
rm -rf "$work"
mkdir -p "$work/in"
inputs=$work/in

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") \
  || fail "cannot read the top of $design"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the files of $design"
[ ${#sources[@]} -gt 0 ] || fail "$design lists no files"

# slow-corner libraries of the technology set-up, by their real paths
[ -f build/tech/tech.mk ] || fail "no technology set-up in build/tech"
read -r -a libraries < <(sed -n 's/^export SLOW_LIB_FILES = //p' build/tech/tech.mk)
[ ${#libraries[@]} -gt 0 ] || fail "no slow libraries in build/tech/tech.mk"
library_arguments=()
library_list=
for library in "${libraries[@]}"; do
  library=$(realpath "$library") || fail "missing library $library"
  library_arguments+=(--lib "$library")
  library_list="$library_list${library_list:+, }'$library'"
done

start=$(date +%s)

# netlist, from the database when a layout is given
case $netlist in
  *.odb)
    [ -f "$netlist" ] || fail "missing database $netlist"
    env FLOW_DIR=flow TECH_DIR=build/tech WIRE_RC_FILE=tech/wire_rc.tcl MARGIN_FILE=tech/margins.tcl \
      PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}" \
      DESIGN="$top" LEVEL_DIR="$(dirname "$netlist")" THREADS="$threads" \
      BLOCK_LEFS= BLOCK_LIBS= \
      DATABASE="$netlist" NETLIST="$work/netlist.v" \
      laypnr -no_init -no_splash -exit -threads "$threads" tools/eqcheck_netlist.tcl \
      > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; fail "cannot write the netlist of $netlist"; }
    ;;
  *.v)
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    cp "$netlist" "$work/netlist.v"
    ;;
  *)
    fail "$netlist is neither a netlist (.v) nor a database (.odb)"
    ;;
esac

if [ -n "$alter" ]; then
  mv "$work/netlist.v" "$work/netlist.original.v"
  python3 "$alter" "$work/netlist.original.v" "$work/netlist.v" || fail "$alter could not alter the netlist"
fi

# scan outputs come off a copy of the netlist and off the reference
if [ ${#remove_ports[@]} -gt 0 ]; then
  python3 tools/eqcheck_remove_ports.py "$work/netlist.v" "$inputs/net.v" "$top" "${remove_ports[@]}" \
    || fail "cannot take ${remove_ports[*]} off the netlist"
else
  cp "$work/netlist.v" "$inputs/net.v"
fi

# reference from the RTL
reference_arguments=()
for port in "${remove_ports[@]}"; do
  reference_arguments+=(--remove-port "$port")
done
for box in "${blackboxes[@]}"; do
  reference_arguments+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${library_arguments[@]}" "${reference_arguments[@]}" \
  -o "$inputs/ref.v" --findings "$work/ref.findings" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "gatesyn ref failed"; }
grep -vE "^(wire|memory|module|file|box) " "$work/ref.findings" | head -20

cp -r "$stages" "$inputs/stages"

sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$library_list|" -e "s|@HINTS@|'in/stages'|" \
  -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" "$template" > "$work/job.yaml" \
  || fail "cannot write the job from $template"
if grep -q "@[A-Z]*@" "$work/job.yaml"; then
  fail "$template has a field that is not filled in"
fi

(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "Verdict|Found difference|diagnosis|refused|error|ERROR" "$work/eqcheck.out" | head -12
if [ $status -eq 0 ]; then
  echo "PASS eqcheck $name: $netlist equals the RTL of $top ($seconds s, $work/report.json)"
  exit 0
fi
case $status in
  1) verdict="not equivalent" ;;
  2) verdict="no answer" ;;
  3) verdict="the netlist was refused" ;;
  4) verdict="the job, a library or the reference was refused" ;;
  *) verdict="eqcheck could not run" ;;
esac
echo "FAIL eqcheck $name: $verdict, exit $status ($seconds s, $work/eqcheck.out)"
exit 1
