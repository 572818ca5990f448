#!/usr/bin/env bash
# continuous-integration steps: each step runs, its log is kept, and the summary counts them
#
# The steps run in two lanes side by side, each in order: A0 and B0, which build only from rtl/
# and tb/ into build/ivr, and C0, the grade, the derivative and the directed tests, which share the
# patched copy of C0 and the cell models of the checks. No target is built by both lanes. Each lane
# takes half of the threads.
set -uo pipefail
cd "$(dirname "$0")/.."

total_threads=${THREADS:-8}
threads=$(( total_threads / 2 > 0 ? total_threads / 2 : 1 ))
log_dir=build/ci
mkdir -p "$log_dir"

# step NAME COMMAND...: runs the command with its log in build/ci/NAME.log, and counts it in the
# lane's tally file
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: $name ..."
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "passed $name" >>"$tally"
        echo "ci: $name passed ($((SECONDS - started)) s)"
    else
        echo "failed $name" >>"$tally"
        echo "ci: $name FAILED ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

lane_a0() {
    # specification, testbench, coverage and mutants
    step signoff_function signoff run signoff/ivr.toml -j "$threads" --out build/signoff/ci-function \
        --only lock,design,bench,coverage,mutants

    # the design review's covers on the RTL, and the SRAM models
    step covers make BENCH_THREADS="$threads" bench_covers
    step sram_models make BENCH_THREADS="$threads" bench_sram

    # flow through global placement, with its own checks
    step flow make THREADS="$threads" place flow_checks

    # last netlist of that flow against the RTL
    step equivalence make THREADS="$threads" equiv_place

    # constraints and taps on the placed design
    step signoff_early signoff run signoff/ivr.toml -j "$threads" --early build/ivr/place/ivr.def

    # floorplan and scan targets on the detailed placement
    step floorplan_check make floorplan_check

    # B0 constraints and limits on the same detailed placement, whose chains are stitched
    step signoff_early_b0 signoff run signoff/ivr_b0.toml -j "$threads" --early build/ivr/detail_place/ivr.def
}

lane_levels() {
    # C0 stepping: patched copies of the RTL and bench, its design description and the bench on them
    step c0_design make c0_design
    step signoff_c0_function signoff run signoff/ivr_c0.toml -j "$threads" --out build/signoff/ci-c0-function \
        --only lock,design,bench

    # C0's layout comes only from its ECO on the routed B0, which CI does not build, so its constraints are
    # judged on the synthesized netlist of the patched copy
    step synth_c0 make THREADS="$threads" c0_synth
    step signoff_early_c0 signoff run signoff/ivr_c0.toml -j "$threads" --early build/ivr_c0/synth/ivr.v

    # the 1.25 GHz grade: its design description, function, flow through global placement, floorplan
    # check, equivalence and early sign-off
    step grade_design make grade_design
    step signoff_1g25_function signoff run signoff/ivr_1g25.toml -j "$threads" --out build/signoff/ci-1g25-function \
        --only lock,design,bench
    step flow_1g25 make THREADS="$threads" place_1g25 flow_checks_1g25
    step floorplan_check_1g25 make THREADS="$threads" floorplan_check_1g25
    step equivalence_1g25 make THREADS="$threads" equiv_place_1g25
    step signoff_early_1g25 signoff run signoff/ivr_1g25.toml -j "$threads" --early build/ivr_1g25/place/ivr.def
    step directed_1g25 make SIM_THREADS="$threads" commit_window commit_window_fails walk_hit walk_hit_fails

    # the square derivative: its design description and function, and its floorplan with the floorplan
    # check, which must also reject the derivative laid out with A0's pin sides, the early sign-off run on
    # its detailed placement, and the proof that its copy of the bank module equals the released one
    step sq_design make sq_design
    step signoff_sq_function signoff run signoff/ivr_sq.toml -j "$threads" --out build/signoff/ci-sq-function \
        --only lock,design,bench
    step floorplan_sq make THREADS="$threads" floorplan_check_sq floorplan_check_sq_fails
    step signoff_early_sq signoff run signoff/ivr_sq.toml -j "$threads" --early build/ivr_sq/detail_place/ivr.def
    step formal_sq make formal_resid_banks formal_resid_banks_selftest

    # directed tests of line reads at large strides, of stale lines under an invalid report and of two
    # and three candidates within the spread, at every level, with the copies that put the first two
    # faults back (the second in A0's and in the grade's sequencer)
    step directed make SIM_THREADS="$threads" stride_reads_all stride_reads_fails stale_report_all stale_report_fails \
        stale_report_fails_1g25 spread_two_all

    # the longest hold of m_axi_rready under an offered beat at every level, with the copy whose strip
    # engines keep their banks while they wait
    step rready_hold make SIM_THREADS="$threads" rready_hold_all rready_hold_fails

    # the project's own checks on bad inputs
    step checks_selftest make checks-selftest clock_slew_fails
}

started=$SECONDS
# each line of a lane's output carries the lane's name
for lane in a0 levels; do
    : >"$log_dir/lane_$lane.tally"
    ( tally="$log_dir/lane_$lane.tally"; "lane_$lane" ) 2>&1 | sed -u "s/^/$lane | /" &
done
wait
echo

passed=$(cat "$log_dir"/lane_*.tally | grep -c '^passed ')
failed=$(cat "$log_dir"/lane_*.tally | grep -c '^failed ')
failed_steps=$(sed -n 's/^failed //p' "$log_dir"/lane_*.tally | tr '\n' ' ')
expected=$(grep -c '^    step ' "$0")

if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: $failed_steps"
fi
echo "ci: $passed passed, $failed failed, $((SECONDS - started)) s"
# a lane that stopped early leaves steps uncounted, which fails as well
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "ci: FAIL, $((passed + failed)) steps counted of $expected"
    exit 1
fi
[ "$failed" -eq 0 ]
