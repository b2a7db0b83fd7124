#!/bin/sh
# =============================================================================
# run.sh : self-test of the sign-off checks on the flow test design
# =============================================================================
set -u

out=${1:?usage: run.sh OUTPUT_DIR}
lock="$out/shell_placement.txt"
case_dir=tests/cases/flow
device="--85k --package CABGA381 --speed 8"
lpf=$case_dir/flow.lpf
mkdir -p "$out"
failed=0
summary=""
wrong=""

# A tool that is missing would make every check that needs it fail, so the
# run stops here and names it.
for tool in yosys nextpnr-ecp5 python3 rsvg-convert; do
    if ! command -v "$tool" > /dev/null; then
        echo "run.sh: required tool $tool is missing"
        exit 1
    fi
done

# expect OUTCOME MESSAGE LOG COMMAND... runs the command and checks that it
# passes, or that it fails and says MESSAGE. A crash never counts as the
# expected failure, because its output lacks the message.
expect() {
    outcome=$1 message=$2 log=$3
    shift 3
    if "$@" > "$log" 2>&1; then status=0; else status=$?; fi
    if [ "$outcome" = pass ] && [ "$status" -eq 0 ]; then
        result=ok
    elif [ "$outcome" = fail ] && [ "$status" -ne 0 ] && grep -q -- "$message" "$log"; then
        result=ok
    else
        result=WRONG
        failed=1
        wrong="$wrong $log"
    fi
    summary="$summary$(printf '%-6s %-5s %-44s %s' "$result" "$outcome" "$(basename "$log")" "$message")
"
}

synth() {
    env "$@" yosys -q -c $case_dir/synth_case.tcl > /dev/null 2>&1 || {
        echo "run.sh: synthesis failed: $*"
        exit 1
    }
}

pnr() {
    run=$1
    shift
    mkdir -p "$out/$run"
    nextpnr-ecp5 $device --placer static --sdf "$out/$run/design.sdf" \
        --write "$out/$run/routed.json" --report "$out/$run/report.json" \
        --placed-svg "$out/$run/placement.svg" --log "$out/$run/nextpnr.log" "$@"
}

# locked_pnr ACTION RUN ARGS... places and routes with the shell lock script
locked_pnr() (
    export SHELL_LOCK_ACTION=$1 SHELL_LOCK_FILE="$lock" SHELL_LOCK_ROUTING=1 \
        SHELL_NETLIST="$out/shell.json" SHELL_REFERENCE="flow case seed 1"
    shift
    pnr "$@"
)

# background NAME COMMAND... starts COMMAND beside the other runs, with its
# output in NAME.run.log and its exit status in NAME.status. finished NAME,
# given to expect after the runs have ended, prints that output and returns
# that status, and fails when the run left no status.
background() {
    name=$1
    shift
    rm -f "$out/$name.status"
    ( "$@" > "$out/$name.run.log" 2>&1; echo $? > "$out/$name.status" ) &
}

finished() {
    cat "$out/$1.run.log"
    if [ ! -f "$out/$1.status" ]; then
        echo "run.sh: $1 left no exit status"
        return 1
    fi
    return "$(cat "$out/$1.status")"
}

# =============================================================================
# Netlists
# =============================================================================

# The shell netlists first, as the top levels read them, then the other
# netlists side by side
synth STAGE=shell EXTRA=0 OUT="$out/shell.json"
synth STAGE=shell EXTRA=1 OUT="$out/shell_extra.json"
jobs=""
for fault in 0 1 2 3 4; do
    (
        synth STAGE=core VARIANT=0 FAULT=$fault OUT="$out/core0_$fault.json"
        synth STAGE=top CORE_JSON="$out/core0_$fault.json" SHELL_JSON="$out/shell.json" OUT="$out/top0_$fault.json"
    ) &
    jobs="$jobs $!"
done
(
    synth STAGE=core VARIANT=1 FAULT=0 OUT="$out/core1.json"
    synth STAGE=top CORE_JSON="$out/core1.json" SHELL_JSON="$out/shell.json" OUT="$out/top1.json"
    synth STAGE=top CORE_JSON="$out/core1.json" SHELL_JSON="$out/shell_extra.json" OUT="$out/top1_extra.json"
) &
jobs="$jobs $!"
(
    synth STAGE=core VARIANT=1 FAULT=5 OUT="$out/core1_pair.json"
    synth STAGE=top CORE_JSON="$out/core1_pair.json" SHELL_JSON="$out/shell.json" OUT="$out/top1_pair.json"
) &
jobs="$jobs $!"
synth STAGE=reset MENDED=0 OUT="$out/reset_joint.json" &
jobs="$jobs $!"
synth STAGE=reset MENDED=1 OUT="$out/reset_mended.json" &
jobs="$jobs $!"
for job in $jobs; do
    wait "$job" || exit 1
done

# =============================================================================
# Place and route
# =============================================================================

rm -f "$lock"

# The runs without the lock start beside the reference run, and the locked
# runs start once the reference has written the lock. Their results are
# taken in a fixed order after every run has ended.
background late_clock pnr late_clock --json "$out/top0_1.json" --lpf $lpf --seed 1
background unsynchronized pnr unsynchronized --json "$out/top0_2.json" --lpf $lpf --seed 1
background logic pnr logic --json "$out/top0_3.json" --lpf $lpf --seed 1
background clock_as_data pnr clock_as_data --json "$out/top0_4.json" --lpf $lpf --seed 1
background far pnr far --json "$out/top0_0.json" --lpf $lpf --lpf $case_dir/fast_bridge.lpf \
    --seed 1 --pre-place $case_dir/far_crossing.py
background reset_joint pnr reset_joint --json "$out/reset_joint.json" --lpf $case_dir/reset_case.lpf --seed 1
background reset_mended pnr reset_mended --json "$out/reset_mended.json" --lpf $case_dir/reset_case.lpf --seed 1

expect pass "" "$out/reference.pnr.log" \
    locked_pnr save reference --json "$out/top0_0.json" --lpf $lpf --seed 1 --post-route flow/shell_lock.py
mkdir -p "$out/offline"
expect pass "" "$out/offline_lock.log" \
    python3 flow/shell_lock.py write --routing --reference "flow case seed 1" \
    "$out/reference/routed.json" "$out/shell.json" "$out/offline/shell_placement.txt"
expect pass "" "$out/offline_lock_same.log" cmp "$lock" "$out/offline/shell_placement.txt"
expect pass "" "$out/fresh.log" python3 flow/shell_lock.py fresh "$lock" "$out/shell.json"
expect pass "" "$out/timed_lock.log" \
    python3 flow/shell_lock.py write --timing "$out/reference/report.json" --shell-clocks bridge_clock \
    "$out/reference/routed.json" "$out/shell.json" "$out/offline/timed_placement.txt"
sed -E 's/"achieved": [0-9.e+-]+/"achieved": 1.0/g' "$out/reference/report.json" > "$out/offline/slow_report.json"
expect fail "misses shell clocks" "$out/slow_lock.log" \
    python3 flow/shell_lock.py write --timing "$out/offline/slow_report.json" --shell-clocks bridge_clock \
    "$out/reference/routed.json" "$out/shell.json" "$out/offline/slow_placement.txt"
expect fail "is stale" "$out/stale.log" python3 flow/shell_lock.py fresh "$lock" "$out/shell_extra.json"

background locked locked_pnr lock locked --json "$out/top1.json" --lpf $lpf --seed 2 \
    --pre-place flow/shell_lock.py --pre-route flow/shell_lock.py
background extra locked_pnr lock extra --json "$out/top1_extra.json" --lpf $lpf --seed 2 \
    --pre-place flow/shell_lock.py --pre-route flow/shell_lock.py
background pair locked_pnr lock pair --json "$out/top1_pair.json" --lpf $lpf --seed 2 \
    --pre-place flow/shell_lock.py --pre-route flow/shell_lock.py
# A shell flip-flop moved off its locked BEL, with a core flip-flop of another
# clock beside that BEL, as a placer legaliser can leave it: the lock puts the
# shell cell back and moves the core cell out of the slice
background moved locked_pnr lock moved --json "$out/top1.json" --lpf $lpf --seed 2 \
    --pre-place flow/shell_lock.py --pre-route $case_dir/move_shell_cell.py --pre-route flow/shell_lock.py
wait

expect pass "" "$out/locked.pnr.log" finished locked
expect fail "missing from the lock" "$out/extra.pnr.log" finished extra
expect fail "straddle the shell boundary" "$out/pair.pnr.log" finished pair
expect pass "" "$out/moved.pnr.log" finished moved
expect pass "" "$out/moved.restore.log" \
    grep -q "moved 1 core cells out of their slices" "$out/moved.pnr.log"
expect pass "" "$out/late_clock.pnr.log" finished late_clock
expect pass "" "$out/unsynchronized.pnr.log" finished unsynchronized
expect pass "" "$out/logic.pnr.log" finished logic
expect pass "" "$out/clock_as_data.pnr.log" finished clock_as_data
expect pass "" "$out/far.pnr.log" finished far
expect pass "" "$out/reset_joint.pnr.log" finished reset_joint
expect pass "" "$out/reset_mended.pnr.log" finished reset_mended

# =============================================================================
# Checks
# =============================================================================

expect pass "" "$out/reference.hold.log" python3 flow/hold_check.py "$out/reference"
expect pass "" "$out/reference.crossing.log" python3 flow/crossing_check.py "$out/reference"
expect pass "" "$out/locked.hold.log" python3 flow/hold_check.py "$out/locked"
expect pass "" "$out/locked.crossing.log" python3 flow/crossing_check.py "$out/locked"
expect pass "" "$out/locked.shell.log" \
    python3 flow/shell_lock.py compare --require-routing "$out/reference/routed.json" "$out/locked/routed.json"
expect pass "" "$out/locked.check.log" python3 flow/shell_lock.py check "$lock" "$out/locked/routed.json"
expect pass "" "$out/moved.check.log" python3 flow/shell_lock.py check "$lock" "$out/moved/routed.json"
expect pass "" "$out/locked.io.log" \
    python3 flow/io_paths.py --budgets $case_dir/io_budgets.json "$out/locked"
expect pass "" "$out/locked.png.log" python3 flow/placement_png.py "$out/locked/routed.json" "$out/locked/placement.png"

expect fail "hold violations" "$out/late_clock.hold.log" python3 flow/hold_check.py "$out/late_clock"
expect fail "unsynchronized crossing" "$out/unsynchronized.crossing.log" \
    python3 flow/crossing_check.py "$out/unsynchronized"
expect fail "logic between source register and synchronizer" "$out/logic.crossing.log" \
    python3 flow/crossing_check.py "$out/logic"
expect fail "unsynchronized crossing" "$out/clock_as_data.crossing.log" \
    python3 flow/crossing_check.py "$out/clock_as_data"
expect fail "delay over bound" "$out/far.crossing.log" python3 flow/crossing_check.py "$out/far"
expect fail "reset crossings fail" "$out/reset_joint.crossing.log" python3 flow/crossing_check.py "$out/reset_joint"
expect pass "" "$out/reset_mended.crossing.log" python3 flow/crossing_check.py "$out/reset_mended"
expect fail "reset crossings fail" "$out/reset_joint.netlist.log" \
    python3 flow/crossing_check.py --netlist "$out/reset_joint.json"
expect pass "" "$out/reset_mended.netlist.log" python3 flow/crossing_check.py --netlist "$out/reset_mended.json"
expect fail "sit on other BELs" "$out/unlocked.shell.log" \
    python3 flow/shell_lock.py compare "$out/reference/routed.json" "$out/unsynchronized/routed.json"

# Two shell flip-flops swapped, one renamed and one retyped
mkdir -p "$out/doctored"
python3 $case_dir/doctor_routed.py "$out/locked/routed.json" "$out/doctored/routed.json" > /dev/null
for message in "sit on other BELs" "missing from the design" "missing from the lock" "changed type"; do
    expect fail "$message" "$out/doctored.check.log" \
        python3 flow/shell_lock.py check "$lock" "$out/doctored/routed.json"
done
sed 's/"limit": 8.0/"limit": 0.2/' $case_dir/io_budgets.json > "$out/io_budgets_tight.json"
expect fail "over the limit" "$out/tight.io.log" \
    python3 flow/io_paths.py --budgets "$out/io_budgets_tight.json" "$out/locked"

# Inputs that the checks cannot read must fail them
mkdir -p "$out/broken" "$out/empty"
cp "$out/reference/report.json" "$out/reference/routed.json" "$out/broken/"
sed '5a (INTERCONNECT a' "$out/reference/design.sdf" > "$out/broken/design.sdf"
expect fail "unparsed SDF line" "$out/broken.hold.log" python3 flow/hold_check.py "$out/broken"
expect fail "unparsed SDF line" "$out/broken.crossing.log" python3 flow/crossing_check.py "$out/broken"
expect fail "missing" "$out/empty.hold.log" python3 flow/hold_check.py "$out/empty"
expect fail "missing" "$out/empty.crossing.log" python3 flow/crossing_check.py "$out/empty"
expect fail "missing" "$out/empty.netlist.log" python3 flow/crossing_check.py --netlist "$out/empty/synth.json"
expect fail "missing" "$out/empty.io.log" python3 flow/io_paths.py "$out/empty"
expect fail "missing" "$out/empty.check.log" python3 flow/shell_lock.py check "$lock" "$out/empty/routed.json"
expect fail "missing" "$out/empty.png.log" python3 flow/placement_png.py "$out/empty/routed.json" "$out/empty/placement.png"

printf '%s' "$summary"
if [ "$failed" -ne 0 ]; then
    # The summary is long, so the end of each wrong log follows it.
    for log in $wrong; do
        echo "run.sh: WRONG $(basename "$log"), its last lines:"
        tail -n 5 "$log" | sed 's/^/    /'
    done
    echo "run.sh: some checks did not behave as expected"
    exit 1
fi
echo "run.sh: every check passed the clean runs and caught each planted fault"
