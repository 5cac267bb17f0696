#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/signoff_all.sh [-o DIR] [--threads N] [-j CORES] [--check-threads N]"
    echo "                              [--lane DIR] [--top DIR] [--eco NAME --base-top DIR --stages-top DIR]"
    echo "                              [--checks-only] [--dry-run]"
}

out=build/release
threads=8
cores=8
check_threads=4
lane=build/neq_lane
top=build/neq_top
eco=""
base_top=""
stages_top=""
checks_only=0
dry_run=0
while [[ $# -gt 0 ]]; do
    case $1 in
        -o) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        -j) cores=$2; shift 2 ;;
        --check-threads) check_threads=$2; shift 2 ;;
        --lane) lane=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --eco) eco=$2; shift 2 ;;
        --base-top) base_top=$2; shift 2 ;;
        --stages-top) stages_top=$2; shift 2 ;;
        --checks-only) checks_only=1; shift ;;
        --dry-run) dry_run=1; shift ;;
        *) usage; exit 2 ;;
    esac
done

# Each stage is its own make call with the thread count on its command line. One call for the whole
# build would pick the lane's view stage when the Makefile is read, before final.odb exists, so the
# views are asked for from the final database explicitly.
unset MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL
make_command=(${MAKE:-make} --no-print-directory -j1 THREADS=$threads LANE_VIEW_STAGE=final)
kit=build/kit/kit.tcl
logs=$out/logs
summary=$out/summary.txt
failures=0
count=0

run() {
    if ((dry_run)); then
        echo "  $*"
    else
        "$@"
    fi
}

report() {
    local line
    line=$(printf '%-18s %-4s %6s s  %-72s  %s' "$1" "$2" "$3" "${4:0:72}" "$5")
    echo "$line"
    echo "$line" >> "$summary"
    count=$((count + 1))
    [[ $2 == PASS ]] || failures=$((failures + 1))
}

section() {
    if ((dry_run)); then
        echo "# $1"
    else
        printf '\n%s\n' "$1" | tee -a "$summary"
    fi
}

# stage NAME TARGET OUTPUT
stopped=""
stage() {
    local name=$1 target=$2 output=$3
    local log=$logs/$name.log
    if ((dry_run)); then
        echo "# $name: make $target"
        "${make_command[@]}" -n "$target" | grep -vxF -f "$printed" | tee -a "$printed"
        return
    fi
    if [[ -n $stopped ]]; then
        report "$name" FAIL 0 "not run, $stopped failed" -
        return
    fi
    local before after start=$SECONDS
    before=$(stat -c %Y "$output" 2> /dev/null)
    if "${make_command[@]}" "$target" > "$log" 2>&1 < /dev/null; then
        after=$(stat -c %Y "$output" 2> /dev/null)
        if [[ -z $after ]]; then
            stopped=$name
            report "$name" FAIL $((SECONDS - start)) "make passed but wrote no $output" "$log"
        elif [[ $before == "$after" ]]; then
            report "$name" PASS $((SECONDS - start)) "up to date, not rebuilt" "$log"
        else
            report "$name" PASS $((SECONDS - start)) "rebuilt" "$log"
        fi
    else
        stopped=$name
        report "$name" FAIL $((SECONDS - start)) "$(grep -v '^\s*$' "$log" | tail -1)" "$log"
    fi
}

# check NAME VERDICT FIGURE COMMAND...
# VERDICT matches the check's verdict lines, and the check passes only when the command exits with 0,
# at least one verdict line is found, each of them says PASS and none FAIL, and FIGURE (a sed script
# that prints) finds a figure.
check() {
    local name=$1 verdict=$2 figure=$3
    shift 3
    if ((dry_run)); then
        echo "# $name"
        if declare -F "$1" > /dev/null; then "$@"; else run "$@"; fi
        return
    fi
    local log=$logs/$name.log status=0 start=$SECONDS
    "$@" > "$log" 2>&1 < /dev/null || status=$?
    local seconds=$((SECONDS - start)) lines text result=FAIL
    if [[ ! -s $log ]]; then
        report "$name" FAIL $seconds "no log, exit status $status" "$log"
        return
    fi
    lines=$(grep -E "$verdict" "$log")
    text=$(sed -nE "$figure" "$log" | head -4 | awk 'NR > 1 { printf "; " } { printf "%s", $0 }')
    if ((status > 128)); then
        text="crashed, signal $((status - 128))"
    elif [[ -z $lines ]]; then
        text="no verdict line, exit status $status; $(grep -v '^\s*$' "$log" | tail -1)"
    elif grep -qw FAIL <<< "$lines" || grep -vqw PASS <<< "$lines"; then
        text=${text:-$(grep -w -m1 FAIL <<< "$lines" || grep -v '^\s*$' "$log" | tail -1)}
    elif ((status != 0)); then
        text="exit status $status; $text"
    elif [[ -z $text ]]; then
        text="no figure in the log"
    else
        result=PASS
    fi
    report "$name" $result $seconds "$text" "$log"
}

# The placement summary is written into the run's folder, beside links to each level's stage
# summaries and views, so that the check only reads the level's own folder. An ECO's top has the
# stages up to routing of the release that it and its base patch, and its own final.
mirror() {
    local folder=$out/levels
    rm -rf "$folder"
    mkdir -p "$folder/neq_lane" "$folder/neq_top"
    for file in place.odb {cts,grt,route,final}_summary.rpt neq_lane_{SS,TT,FF}.lib; do
        ln -s "$(realpath -m "$lane/$file")" "$folder/neq_lane/$file"
    done
    for file in place.odb {cts,grt,route}_summary.rpt; do
        ln -s "$(realpath -m "${stages_top:-$top}/$file")" "$folder/neq_top/$file"
    done
    ln -s "$(realpath -m "$top/final_summary.rpt")" "$folder/neq_top/final_summary.rpt"
}

margins() {
    local folder=$out/levels/$1
    run env LEVEL=$1 LEVEL_DIR=$folder KIT=$kit openroad -threads $check_threads -exit -no_init scripts/place_summary.tcl \
        && run python3 scripts/stage_margins.py --out "$folder/stage_margins.rst" "$folder"
}

correlation() {
    run env LEVEL=$1 LEVEL_DIR=$2 KIT=$kit GRT_DB=$2/grt.odb ROUTE_DB=$2/route.odb REPORT=$out/rc/$1.correlation.rpt \
        openroad -threads $((check_threads > 1 ? check_threads - 1 : 1)) -exit -no_init scripts/rc_correlation.tcl
}

flat() {
    run env CORNER=$1 MODE=$2 KIT=$kit TOP_NETLIST=$top/final.v TOP_SPEF=$top/final.spef \
        LANE_NETLIST=$lane/final.v LANE_SPEF=$lane/final.spef REPORT=$out/flat/flat_timing_$1_$2.rpt \
        sta -no_init -no_splash -threads $check_threads -exit scripts/$3.tcl
}

floorplan() {
    run env LEVEL=$1 KIT=$kit DATABASE=$2/place.odb openroad -threads $check_threads -exit -no_init scripts/check_floorplan.tcl
}

# header
if ((dry_run)); then
    printed=$(mktemp)
    trap 'rm -f "$printed"' EXIT
else
    mkdir -p "$out"
    rm -rf "$logs"
    mkdir -p "$logs" "$out/rc" "$out/flat"
    commit=$(git rev-parse --short HEAD 2> /dev/null || echo unknown)
    [[ -z $(git status --porcelain --untracked-files=no 2> /dev/null) ]] || commit+=" with local changes"
    {
        echo "sign-off run of commit $commit, $(date -u '+%Y-%m-%d %H:%M UTC')"
        echo "lane $lane, top $top; build on $threads threads, sign-off on $cores cores, checks on $check_threads threads"
        ((checks_only)) && echo "checks only: the build and the sign-off runs were skipped"
    } | tee "$summary"
fi

# An ECO release rebuilds its base, checks it against its recorded hashes, and patches the base's
# top; the lane is the base's.
if [[ -n $eco ]] && ((!checks_only)); then
    section build
    stage kit              setup              build/kit/kit.tcl
    stage base             base               build/base/verified
    lane_stopped=$stopped
    stage eco_synth        $eco-synth         build/$eco/neq_top/synth.v
    stage eco_patch        build/$eco/neq_top/${eco}_patch.odb build/$eco/neq_top/${eco}_patch.odb
    stage eco_route        build/$eco/neq_top/${eco}_route.odb build/$eco/neq_top/${eco}_route.odb
    stage eco_repair       build/$eco/neq_top/${eco}_repair.odb build/$eco/neq_top/${eco}_repair.odb
    stage eco_fix          build/$eco/neq_top/${eco}_fix.odb build/$eco/neq_top/${eco}_fix.odb
    stage eco_finish       build/$eco/neq_top/final.odb build/$eco/neq_top/final.odb
    stage eco_gds          $eco               build/$eco/neq_top/final.gds
fi

# build
if [[ -z $eco ]] && ((!checks_only)); then
    section build
    stage kit              setup              build/kit/kit.tcl
    stage lane_synth       neq_lane-synth     build/neq_lane/synth.v
    stage lane_floorplan   neq_lane-floorplan build/neq_lane/floorplan.odb
    stage lane_place       neq_lane-place     build/neq_lane/place.odb
    stage lane_cts         neq_lane-cts       build/neq_lane/cts.odb
    stage lane_grt         neq_lane-grt       build/neq_lane/grt.odb
    stage lane_route       neq_lane-route     build/neq_lane/route.odb
    stage lane_eco         neq_lane-eco       build/neq_lane/eco.odb
    stage lane_fix         neq_lane-fix       build/neq_lane/fix.odb
    stage lane_finish      neq_lane-finish    build/neq_lane/final.odb
    stage lane_views       neq_lane-views     build/neq_lane/neq_lane_FF.lib
    stage lane_gds         neq_lane-gds       build/neq_lane/final.gds
    lane_stopped=$stopped
    stage top_synth        neq_top-synth      build/neq_top/synth.v
    stage top_floorplan    neq_top-floorplan  build/neq_top/floorplan.odb
    stage top_place        neq_top-place      build/neq_top/place.odb
    stage top_cts          neq_top-cts        build/neq_top/cts.odb
    stage top_grt          neq_top-grt        build/neq_top/grt.odb
    stage top_route        neq_top-route      build/neq_top/route.odb
    stage top_eco          neq_top-eco        build/neq_top/eco.odb
    stage top_fix          neq_top-fix        build/neq_top/fix.odb
    stage top_finish       neq_top-finish     build/neq_top/final.odb
    stage top_gds          neq_top-gds        build/neq_top/final.gds
fi

if ((!checks_only)); then
    # The top's levels check looks for the lane's run under build/signoff, so both runs go there
    # by default, the lane first. The lane's GDS must not be streamed again between the two runs.
    section sign-off
    signoff_figure='s/^SIGNOFF ([A-Z]+)[^:]*: (.*)/\1: \2/p'
    for level in neq_lane neq_top; do
        if [[ $level == neq_lane && -n $lane_stopped ]] || [[ $level == neq_top && -n $stopped ]]; then
            report "signoff_$level" FAIL 0 "not run, the build stopped at ${lane_stopped:-$stopped}" -
            continue
        fi
        check "signoff_$level" '^SIGNOFF [A-Z]+' "$signoff_figure" \
            signoff run signoff/$level.toml --record -j $cores --out build/signoff/$level
    done
fi

# own checks
section checks
((dry_run)) || mirror
scan='s/^SCAN [A-Z]+ [a-z_]+: ([0-9]+ chains), ([0-9]+ flops) on chains.* ([0-9]+ chains failed)$/\1, \2, \3/p; s/^SCAN FAIL [a-z_]+: (.*)/\1/p'
xcheck='s/^XCHECK PASS: .*\((.*)\)$/\1/p; s/^XCHECK FAIL:? (.*)/\1/p'
slack='s/^(setup|hold) at .*: worst slack (-?[0-9.]+ ps), total .*, ([0-9]+) failing endpoints$/\1 \2, \3 failing/p'
clock='s/^(PASS|FAIL) flat clock [A-Z]+: ((insertion|skew) [0-9.]+ ps).*/\2/p'
rc='s/^worst error ([-+0-9.]+%).*/worst \1/p; s/^mean error .*, (mean absolute error [0-9.]+%).*/\1/p'
margin='s/^ *(place|cts|grt|route) .* (-?[0-9.]+|missing) +(PASS|FAIL)$/\1 \2 ps/p'
slvt='s/^ *(PASS|FAIL) slvt share ([0-9.]+%) of standard cells, cap ([0-9.]+%)$/SLVT \2, cap \3/p'
plan='s/^FAIL ([^:]+):.*/\1/p; s/^check_floorplan [a-z_]+: ([0-9]+) failed$/\1 items failed/p'
loop='s/^LMS LOOP PASS: ([0-9]+ cycles).*/\1, limit 8/p; s/^LMS LOOP FAIL: (.*)/\1/p'

check stage_hashes     '^(PASS|FAIL):' 's/^(PASS|FAIL): (.*)/\2/p' \
    python3 scripts/stage_hashes.py "$(dirname "$lane")" ${eco:+--eco $eco} --out "$out/stage_hashes.txt"
if [[ -n $eco ]]; then
    check gds_diff     '^(PASS|FAIL)' 's/^(PASS|FAIL): (.*)/\2/p' \
        "${PYTHON_EXE:-python3}" scripts/gds_diff.py "$base_top/final.gds" "$top/final.gds" --top neq_top \
        --expect-layers "${ECO_LAYERS:-}" --json "$out/gds_diff.json"
fi
check scan_lane        '^SCAN (PASS|FAIL) neq_lane:' "$scan" scripts/scan_shift.sh -o "$out/scan/neq_lane" neq_lane "$lane/final.v"
check scan_top         '^SCAN (PASS|FAIL) neq_top:' "$scan" scripts/scan_shift.sh -o "$out/scan/neq_top" neq_top "$top/final.v" "$lane/final.v"
check four_state       '^XCHECK (PASS|FAIL)' "$xcheck" scripts/four_state.sh -o "$out/xcheck"
check lms_loop         '^LMS LOOP (PASS|FAIL)' "$loop" scripts/lms_loop.sh -o "$out/lms_loop"
check flat_SS_func     '^(PASS|FAIL) flat timing SS func' "$slack" flat SS func flat_timing
check flat_FF_func     '^(PASS|FAIL) flat timing FF func' "$slack" flat FF func flat_timing
check flat_SS_shift    '^(PASS|FAIL) flat timing SS shift' "$slack" flat SS shift flat_timing
check flat_FF_shift    '^(PASS|FAIL) flat timing FF shift' "$slack" flat FF shift flat_timing
check flat_clock       '^(PASS|FAIL) flat clock SS' "$clock" flat SS func flat_clock
check rc_lane          '^(PASS|FAIL)(:|$)' "$rc" correlation neq_lane "$lane"
check rc_top           '^(PASS|FAIL)(:|$)' "$rc" correlation neq_top "${stages_top:-$top}"
check margins_lane     '^(PASS|FAIL) neq_lane stage margins' "$margin" margins neq_lane
check margins_top      '^(PASS|FAIL) neq_top stage margins' "$margin" margins neq_top
check slvt_lane        '^ *(PASS|FAIL) ' "$slvt" python3 scripts/slvt_share.py "$lane/final.v"
check slvt_top         '^ *(PASS|FAIL) ' "$slvt" python3 scripts/slvt_share.py "$top/final.v"
check floorplan_lane   '^(PASS|FAIL) ' "$plan" floorplan neq_lane "$lane"
check floorplan_top    '^(PASS|FAIL) ' "$plan" floorplan neq_top "${stages_top:-$top}"

((dry_run)) && exit 0
printf '\n%s\n' "$((count - failures)) of $count passed, $failures failed, in $SECONDS s" | tee -a "$summary"
echo "summary in $summary"
((failures == 0))
