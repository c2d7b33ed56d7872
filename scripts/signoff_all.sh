#!/usr/bin/env bash
# Both levels from their sources to GDS, sign-off of each, and the project's own checks.
# "grade" (the default) builds release 1.3 and holds its GDS to those of run
# make-signoff-7, then lays out release 1.3.1 and the 1.2 GHz grade at both
# levels, holds their GDS to those of runs fix-layout-3 and grade-layout-13 and
# signs off the configurations of both; "eco2" signs off release 1.3 (release
# 1.2's layouts, held to the GDS of run make-signoff-4, and ECO 2 on them in
# metal only); "lp" signs off release 1.2 (its release 1.1 layouts held to
# make-signoff-3's GDS); "eco1" signs off release 1.1 (ECO 1 on the released
# layouts); "base" signs off release 1.0's own.
set -u
# A figure that a report lacks fails its step, also inside a pipeline
set -o pipefail
cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}

release=${1:-grade}
build=${BUILD:-build}
make=${MAKE:-make}
case $release in
  grade)
    summary=$build/signoff_summary.txt
    layouts=$build/grade
    configs=(rxcfg_sc_131 rxcfg_131 rxcfg_sc_1200 rxcfg_1200)
    ;;
  eco2)
    summary=$build/signoff_1.3_summary.txt
    layouts=$build/eco2
    configs=(rxcfg_sc_eco2 rxcfg_eco2)
    ;;
  lp)
    summary=$build/signoff_1.2_summary.txt
    layouts=$build/lp
    configs=(rxcfg_sc_lp rxcfg_lp)
    ;;
  eco1)
    summary=$build/signoff_1.1_summary.txt
    layouts=$build/eco1
    configs=(rxcfg_sc_eco1 rxcfg_eco1)
    ;;
  base)
    summary=$build/signoff_base_summary.txt
    layouts=$build
    configs=(rxcfg_sc rxcfg)
    ;;
  *)
    echo "signoff_all: unknown release $release (grade, eco2, lp, eco1 or base)"
    exit 2
    ;;
esac

# Sign-off reads the layouts under build/, so the build folder must be that one
mkdir -p "$build"
if [ "$(realpath build 2>/dev/null)" != "$(realpath "$build")" ]; then
  echo "signoff_all: build/ is not $build, so sign-off would judge other layouts"
  exit 1
fi

final_sc=$layouts/rxcfg_sc/final/rxcfg_sc
final_top=$layouts/rxcfg/final/rxcfg
failed=0
: > "$summary"

record() {
  echo "$1" | tee -a "$summary"
  shift
  for line in "$@"; do
    echo "    $line" | tee -a "$summary"
  done
}

# step NAME FIGURES-FUNCTION COMMAND...
step() {
  local name=$1 figures=$2
  shift 2
  local log=$build/signoff_logs/$name.log
  local start=$SECONDS
  mkdir -p "$build/signoff_logs"
  echo "== $name: $*"
  if "$@" > "$log" 2>&1 && "$figures" "$log" > "$log.figures"; then
    mapfile -t lines < "$log.figures"
    record "PASS $name ($((SECONDS - start)) s)" "${lines[@]}"
  else
    failed=$((failed + 1))
    "$figures" "$log" > "$log.figures" 2>&1
    mapfile -t lines < "$log.figures"
    record "FAIL $name ($((SECONDS - start)) s), log $log" "${lines[@]}"
    tail -n 20 "$log" | sed 's/^/    /'
  fi
}

# Figures of each step; a non-zero exit fails the step
layout_figures() {
  for level in rxcfg_sc rxcfg; do
    grep -h -E 'slow setup WNS|fast hold WNS|^cells |share SL' "$build/$level/final/final.rpt" \
      | sed "s/^/$level: /" || return 1
  done
}

eco_figures() {
  for level in rxcfg_sc rxcfg; do
    grep -h -E 'slow setup WNS|fast hold WNS|^cells |cells added|cells removed|hold buffers' \
      "$build/eco1/$level/patch/patch.rpt" | sed "s/^/$level: /" || return 1
  done
}

equivalence_figures() {
  grep -h -E 'equivalent|EQUIVALENT|proved|exit' "$1" | tail -n 4
}

signoff_figures() {
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$1" | tail -n 1)
  echo "${verdict:-no verdict line}"
  case $verdict in
    "SIGNOFF PASS"*) return 0 ;;
    *) return 1 ;;
  esac
}

scan_figures() {
  echo "$(grep -c -E '^chain +[0-9]+: .*delivered after exactly' "$1") chains delivered their pattern"
  grep -h -E 'scan_shift: (PASS|FAIL)' "$1"
}

netsim_figures() {
  grep -h -E '^[a-z_]+: exit|: (PASS|FAIL)' "$1"
  test "$(grep -c -E '^[a-z_]+_tb: PASS|: PASS' "$1")" -ge 4
}

flat_figures() {
  local rows
  rows=$(grep -h ' setup .* hold ' "$layouts/flat/summary.txt") || return 1
  echo "$rows"
  ! grep -v -q 'setup .*(0 failing).*hold .*(0 failing)' <<< "$rows"
}

handoff_figures() {
  grep -h -E '^handoff check:|^clamp check:' "$1"
  grep -q '^clamp check: PASS' "$1"
}

# Release 1.2's layouts, which release 1.3 builds on too
lp_figures() {
  for level in rxcfg_sc rxcfg; do
    grep -h -E 'slow setup WNS|fast hold WNS|^cells |share SL' "$build/lp/$level/final/final.rpt" \
      | sed "s/^/$level: /" || return 1
    grep -h -E '^Result: (recovery|spare|clock gates)' "$build/lp/$level/eco/eco.log" "$build/lp/$level/scan/scan.log" \
      | sed "s/^/$level: /" || return 1
  done
}

# The grade's layouts, and the ECO 2 layouts that it follows
grade_figures() {
  for level in rxcfg_sc rxcfg; do
    grep -h -E 'slow setup WNS|fast hold WNS|^cells |share SL|router violations' "$layouts/$level/final/final.rpt" \
      | sed "s/^/$level: /" || return 1
  done
}

eco2_figures() {
  for level in rxcfg_sc rxcfg; do
    grep -h -E 'slow setup WNS|fast hold WNS|router violations' "$build/eco2/$level/final/final.rpt" \
      | sed "s/^/$level: /" || return 1
    grep -h -E '^nets rerouted' "$build/eco2/$level/splice/splice.txt" | sed "s/^/$level: /" || return 1
  done
}

identity_figures() {
  cat "$1"
  ! grep -q -v ': OK$' "$1"
}

check_figures() {
  grep -h -E 'PASS|FAIL|: (pass|fail)' "$1" | tail -n 6
}

fix_tests_figures() {
  grep -h -E '^fix-tests(-before)?: the ' "$1"
  test "$(grep -c -E '^fix-tests(-before)?: the ' "$1")" -eq 2
}

targets_figures() {
  grep -E '^(pass|MISS)|check_targets:' "$1"
  grep -q 'check_targets: PASS' "$1"
}

step layout layout_figures "$make" lib synth final-sc views-sc final-top gds-top
if [ "$release" != base ] && [ "$failed" -eq 0 ]; then
  step eco_layout eco_figures "$make" eco-src eco-vectors eco-synth eco-cones eco-sc eco-views-sc eco-top eco-gds
fi
if { [ "$release" = lp ] || [ "$release" = eco2 ] || [ "$release" = grade ]; } && [ "$failed" -eq 0 ]; then
  step release_1.1_gds identity_figures sha256sum -c runs/make_signoff_3.gds.sha256
  step lp_layout lp_figures "$make" lp
fi
if { [ "$release" = eco2 ] || [ "$release" = grade ]; } && [ "$failed" -eq 0 ]; then
  step release_1.2_gds identity_figures sha256sum -c runs/make_signoff_4.gds.sha256
  step eco2_layout eco2_figures "$make" eco2-src eco2-vectors eco2-synth eco2
fi
if [ "$release" = grade ] && [ "$failed" -eq 0 ]; then
  step release_1.3_gds identity_figures sha256sum -c runs/make_signoff_7.gds.sha256
  layouts=$build/fix
  step fix_layout grade_figures "$make" fix-src fix-synth fix
  layouts=$build/grade
  step grade_layout grade_figures "$make" grade-src grade-synth grade
  if [ "$failed" -eq 0 ]; then
    step fix_gds identity_figures sha256sum -c runs/fix_layout_3.gds.sha256
    step grade_gds identity_figures sha256sum -c runs/grade_layout_13.gds.sha256
  fi
fi
if [ "$failed" -gt 0 ]; then
  record "make signoff: FAIL, no layout, so nothing else was run"
  exit 1
fi

# One whole sign-off run at a time, the partition first, since the top's
# levels check reads the partition's run. RECORD=1 renews the configurations'
# rows of runs/signoff.csv, after a change that moves their figures.
record_option=()
if [ "${RECORD:-0}" = 1 ]; then
  record_option=(--record)
fi
for config in "${configs[@]}"; do
  step "signoff_$config" signoff_figures signoff run "signoff/$config.toml" "${record_option[@]}"
done

# The project's checks on one build's final netlists and layouts
# build_checks PREFIX LAYOUTS: PREFIX names its make rules (fix-, grade-, ...)
build_checks() {
  local prefix=$1 name=${1%-}
  layouts=$2
  final_sc=$layouts/rxcfg_sc/final/rxcfg_sc
  final_top=$layouts/rxcfg/final/rxcfg
  local tag=${3:-}
  case $release in
    eco1)
      step eco_equivalence equivalence_figures "$make" eco-equiv
      ;;
    eco2)
      step eco2_equivalence equivalence_figures "$make" eco2-equiv-final
      step gating_check check_figures "$make" eco2-gating-check
      ;;
    grade)
      step "${tag}equivalence" equivalence_figures "$make" "${prefix}equiv-final"
      step "${tag}layout_check" check_figures "$make" "${prefix}layout-check"
      step "${tag}supply_check" check_figures "$make" "${prefix}supply-check"
      step "${tag}gating_check" check_figures "$make" "${prefix}gating-check"
      ;;
    lp)
      step lp_equivalence equivalence_figures "$make" lp-equiv-final
      step layout_check check_figures "$make" lp-layout-check
      step supply_check check_figures "$make" supply-check
      step gating_check check_figures "$make" gating-check
      ;;
  esac
  step "${tag}scan_sim" scan_figures "$make" scan-sim SCAN_NETLIST_TOP="$final_top.v" SCAN_NETLIST_SC="$final_sc.v" \
    SCAN_SIM_DIR="$layouts/rxcfg/scan_sim"
  local netsim_vectors=()
  if [ "$release" = eco2 ] || [ "$release" = grade ]; then
    netsim_vectors=(NETSIM_VECTORS="$build/eco2/vectors/workload")
  fi
  step "${tag}netsim" netsim_figures "$make" netsim NETLIST_TOP="$final_top.v" NETLIST_SC="$final_sc.v" \
    NETSIM_DIR="$layouts/netsim" "${netsim_vectors[@]}"
  local flat_constraints=()
  if [ "$release" = grade ]; then
    flat_constraints=(SDC_DIR="constraints/$name")
  fi
  step "${tag}flat_timing" flat_figures "$make" flat-timing FLAT_DIR="$layouts/flat" "${flat_constraints[@]}" \
    FLAT_NETLIST_TOP="$final_top.v" FLAT_NETLIST_SC="$final_sc.v" \
    FLAT_DEF_TOP="$final_top.def" FLAT_DEF_SC="$final_sc.def" \
    FLAT_SPEF_TOP_slow="$final_top.spef" FLAT_SPEF_TOP_fast="$final_top.spef" \
    FLAT_SPEF_SC_slow="$final_sc.spef" FLAT_SPEF_SC_fast="$final_sc.spef" FLAT_CLOCK_TREE_BUILT=1
  step "${tag}targets" targets_figures "$PYTHON" scripts/check_targets.py "$layouts"
  case $release in
    eco1) step handoff handoff_figures "$make" eco-handoff-check eco-clamp-check ;;
    eco2) step handoff handoff_figures "$make" eco2-handoff-check eco2-clamp-check ;;
    grade) step "${tag}handoff" handoff_figures "$make" "${prefix}handoff-check" "${prefix}clamp-check" ;;
    lp) step handoff handoff_figures "$make" lp-handoff-check lp-clamp-check ;;
  esac
}

if [ "$release" = grade ]; then
  build_checks fix- "$build/fix" fix_
  build_checks grade- "$build/grade" grade_
  # Benches of the ports across resets, on release 1.3.1 and the grade, and
  # the unfixed sources that each new test must fail on
  step refusal_window check_figures "$make" grade-bridge-window grade-bridge-window-release
  step reset_skew check_figures "$make" grade-reset-skew grade-reset-skew-bad
  step fix_tests fix_tests_figures "$make" fix-tests fix-tests-before
else
  build_checks "" "$layouts"
fi

if [ "$failed" -eq 0 ]; then
  record "make signoff: PASS, every step passed"
else
  record "make signoff: FAIL, $failed step(s) failed"
fi
echo "summary in $summary"
[ "$failed" -eq 0 ]
