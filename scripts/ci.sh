#!/bin/bash
# Runs every CI step, prints one line a step and the totals; exits 1 if any step failed.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
log=build/ci
rm -rf "$log"
mkdir -p "$log"
passed=0
failed=0

step () {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %5d s\n' "$name" $(( $(date +%s) - start ))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-22s %5d s  (%s)\n' "$name" $(( $(date +%s) - start )) "$log/$name.log"
    tail -15 "$log/$name.log" | sed 's/^/      /'
  fi
}


# function: lock, design descriptions, bench, coverage and mutants
step lock signoff lock
step top-function signoff run signoff/pme_top.toml --only lock,design,bench,coverage,mutants --out "$log/top-function"
step pod-function signoff run signoff/pme_pod.toml --only lock,design,bench,coverage,mutants --out "$log/pod-function"

# synthesis and placement of both levels
step synth make -f flow/synth.mk tech synth-pod synth-top cells PME_THREADS=$threads
step pod-layout make -f flow/layout.mk pod-layout THREADS=$threads
step top-layout make -f flow/layout.mk top-layout THREADS=$threads

# the ECO top's description and bench on its patched copy; the ECO's makefile reads the
# technology set-up, so this follows synthesis
step top-eco-function sh -c "make -f flow/eco.mk eco-source && signoff run signoff/pme_top_eco.toml --only lock,design,bench --out $log/top-eco-function"

# the 1.0 GHz speed grade: both levels' descriptions and the top's bench at 1.000 ns on the
# patched copy
step grade-function sh -c "make -f flow/speed_grade.mk grade-source && signoff run signoff/pme_pod_1ghz.toml --only lock,design --out $log/grade-pod-function && signoff run signoff/pme_top_1ghz.toml --only lock,design,bench --out $log/grade-top-function"

# the 128-counter derivative: both levels' descriptions on its patched copy. Its top's bench
# runs in make signoff, within the top's sign-off run.
step t128-function sh -c "make -f flow/t128.mk t128-source && signoff run signoff/pme_pod_t128.toml --only lock,design --out $log/t128-pod-function && signoff run signoff/pme_top_t128.toml --only lock,design --out $log/t128-top-function"

# gates on the placed levels, each also seen to fail on a bad input
step check-placed make -f flow/layout.mk check-placed check-placed-test THREADS=$threads
step check-floorplan make -f flow/layout.mk check-floorplan check-floorplan-test THREADS=$threads

# constraints and taps before routing, on all seven levels side by side: the placed DEFs of
# release 1.2's partition and top, and the other five levels' synthesized netlists. The top and
# the ECO top hold release 1.2's partition, so they read the placed partition's views; the
# speed grade's and the derivative's tops keep their partitions as black boxes, which an early
# run allows.
step pod-views make -f flow/layout.mk pod-placed-views THREADS=$threads
step levels-synth sh -c "make -f flow/eco.mk eco-synth PME_THREADS=$threads && make -f flow/speed_grade.mk grade-synth PME_THREADS=$threads && make -f flow/t128.mk t128-synth PME_THREADS=$threads"
step levels-early scripts/early_levels.sh "$log" \
  pme_pod=build/pme_pod/9_detail_place.def \
  pme_top=build/pme_top/9_detail_place.def,pod_views=build/pme_pod/placed_views \
  pme_top_eco=build/pme_top_eco/synth/1_synth.v,pod_views=build/pme_pod/placed_views \
  pme_pod_1ghz=build/1ghz/pme_pod/synth/1_synth.v \
  pme_top_1ghz=build/1ghz/pme_top/synth/1_synth.v \
  pme_pod_t128=build/t128/pme_pod/synth/1_synth.v \
  pme_top_t128=build/t128/pme_top/synth/1_synth.v

# the placed partition's netlist against the RTL
step equivalence-pod make -f tools/equivalence.mk equivalence-pod EQUIVALENCE_THREADS=$threads

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
