#!/bin/sh
# ============================================================================
# run.sh : check the record ring models and their planted faults
# ============================================================================
# usage: run.sh [output directory] [all | models | mutants]
# THREADS sets the verifier threads (default: one per core)
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
mode=${2:-all}
limit=300
threads=${THREADS:+--threads $THREADS}

case $mode in
  all|models|mutants) ;;
  *) echo "usage: run.sh [output directory] [all | models | mutants]" >&2; exit 2 ;;
esac

for tool in rumur gcc timeout sed awk; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out/mutants" || { echo "FAIL: cannot create $out" >&2; exit 1; }

failures=0

# ============================================================================
# Build and run one model file
# ============================================================================

# check <source> <name> leaves $out/<name>.log, the exit code in rc and the
# run time in seconds
check() {
  rc=1
  seconds=-
  # shellcheck disable=SC2086
  if ! rumur --deadlock-detection off $threads --output "$out/$2.c" "$1" </dev/null >"$out/$2.gen" 2>&1; then
    cat "$out/$2.gen" >&2
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$out/$2" "$out/$2.c" -lpthread </dev/null 2>"$out/$2.cc"; then
    cat "$out/$2.cc" >&2
    return
  fi
  start=$(date +%s)
  timeout "$limit" "$out/$2" </dev/null >"$out/$2.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
}

# ============================================================================
# Models
# ============================================================================

if [ "$mode" != mutants ]; then
  printf '%-18s %-9s %12s %14s %8s\n' model result states rules seconds
  for model in record_path stager_pipeline; do
    check "$here/$model.m" "$model"
    log=$out/$model.log
    summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" 2>/dev/null | tail -n 1)
    states=$(echo "$summary" | awk '{print $1}')
    rules=$(echo "$summary" | awk '{print $3}')
    result=pass
    if [ "$rc" -eq 124 ]; then
      result=timeout
    elif [ "$rc" -ne 0 ]; then
      result=fail
    elif ! grep -q 'No error found' "$log" || [ -z "$summary" ]; then
      result=unparsed
    elif grep -q 'not hit' "$log"; then
      result=uncovered
    fi
    printf '%-18s %-9s %12s %14s %8s\n' "$model" "$result" "${states:--}" "${rules:--}" "$seconds"
    [ "$result" = pass ] || failures=$((failures + 1))
  done
fi

# ============================================================================
# Planted faults
# ============================================================================

# Each row holds the fault, the model, a sed script and the text that the
# failing run must print, or several texts separated by " ~ " when the
# fault breaks more than one property and the verifier threads may meet
# either first. The last row is a change that the one-burst controller
# masks, so its run must pass.
reported() {
  rest=$2
  while :; do
    case $rest in
      *' ~ '*) one=${rest%% ~ *}; rest=${rest#* ~ } ;;
      *) one=$rest; rest= ;;
    esac
    grep -qF "$one" "$1" && return 0
    [ -n "$rest" ] || return 1
  done
}

if [ "$mode" != models ]; then
  printf '\n%-26s %-16s %-8s %s\n' fault model result "caught by"
  while IFS='|' read -r name model script expect; do
    copy=$out/mutants/$name.m
    sed -e "$script" "$here/$model.m" >"$copy"
    if cmp -s "$copy" "$here/$model.m"; then
      printf '%-26s %-16s %-8s %s\n' "$name" "$model" stale "fault line not found"
      failures=$((failures + 1))
      continue
    fi
    check "$copy" "mutants/$name"
    log=$out/mutants/$name.log
    result=fail
    if [ "$expect" = "No error found" ]; then
      if [ "$rc" -eq 0 ] && grep -q 'No error found' "$log"; then result=masked; fi
    elif [ "$rc" -ne 0 ] && [ "$rc" -ne 124 ] && reported "$log" "$expect"; then
      result=caught
    fi
    printf '%-26s %-16s %-8s %s\n' "$name" "$model" "$result" "$expect"
    [ "$result" = fail ] && failures=$((failures + 1))
  done <<'EOF'
done_at_ready|record_path|/rule "merger takes a keypoint record"/,/^  end;$/{/^    done_channel\[b\] := true;$/d}; s/^    builder_job\[b\] := job_channel\[b\];$/&\n    done_channel[b] := true;/|builder received a job while busy ~ invariant "every issued job is received, counted or in flight" failed
token_early|record_path|s/queue\[0\].token & outstanding = 0/queue[0].token \& outstanding <= 1/|invariant "every issued job is received, counted or in flight" failed
reserve_open|record_path|s/(r.kind = KEYPOINT & free > RESERVE)/(r.kind = KEYPOINT \& free >= 1)/|invariant "no keypoint record in the reserve" failed
read_during_write|record_path|s/^  !in_reset & burst = NO_BURST & readable > 0/  !in_reset \& readable > 0/|command while a burst is in flight
reset_forgets_ring|record_path|/if slot_state\[s\] = FULL then count_destroyed(memory\[s\]); end;/d|invariant "no record vanishes" failed
fifo_flushed_by_reset|record_path|s/^  if pending_valid then count_destroyed(pending); end;$/&\n  undefine input_fifo;\n  input_count := 0;/|invariant "no record vanishes" failed
start_number_reset|record_path|s/^  descriptor_reset := true;$/&\n  for c : camera_t do next_start[c] := 0; end;/|frames lost do not match the tokens destroyed
frames_not_carried|record_path|s/ + 1 + r.frames_lost;/ + 1;/|invariant "every destroyed record is counted" failed
passed_cleared_by_reset|record_path|s/^  descriptor_reset := true;$/&\n  for c : camera_t do passed_count[c] := 0; end;/|invariant "every issued job is received, counted or in flight" failed
patch_forgets_count|record_path|s/pending.dropped := dropped_count\[r.camera\];/pending.dropped := 0;/|invariant "every destroyed record is counted" failed
done_never_sent|record_path|/rule "merger takes a keypoint record"/,/^  end;$/{/^    done_channel\[b\] := true;$/d}|liveness property "every record is delivered or counted" violated
passed_mark_at_token|record_path|/^  written_passed\[c\]  := (written_passed\[c\] + closing.passed) % WRAP;$/d; s/^  closing_valid := true;$/  written_passed[c]  := (written_passed[c] + closing.passed) % WRAP;\n&/|passed and jobs destroyed miss the jobs of the frames lost
passed_mark_kept|record_path|/^  written_passed\[c\]  := (written_passed\[c\] + closing.passed) % WRAP;$/d|kept less passed is not the jobs destroyed ~ passed and jobs destroyed miss the jobs of the frames lost
balance_mark_at_token|record_path|/^  written_balance\[c\] := (written_balance\[c\] + closing.destroyed) % WRAP;$/d; s/^  closing_valid := true;$/  written_balance[c] := (written_balance[c] + closing.destroyed) % WRAP;\n&/|invariant "every issued job is received, counted or in flight" failed
jobs_not_carried|record_path|/^    carried_jobs\[r.camera\]     := (carried_jobs\[r.camera\] + r.destroyed) % WRAP;$/d|invariant "every issued job is received, counted or in flight" failed ~ passed and jobs destroyed miss the jobs of the frames lost
alloc_at_commit|stager_pipeline|/^      used := used + 1;$/d; s/^    readable := readable + 1;$/&\n    used := used + 1;/|invariant "ring pointers match the slots held" failed
read_without_room|stager_pipeline|s/OUTPUT_WORDS - start_output >= WORDS/OUTPUT_WORDS - start_output >= 1/|output FIFO overflow
write_before_record|stager_pipeline|s/start_input >= WORDS;/start_input >= 1;/|write burst ran out of data
count_cleared_by_keypoint|stager_pipeline|s/^      current_slot := alloc_ptr;$/      dropped_count[camera] := 0;\n&/|invariant "every record is delivered or counted once the pipeline is empty" failed
reader_waits_for_two|stager_pipeline|s/read_request  := readable > 0 &/read_request  := readable > 1 \&/|liveness property "pipeline empties with every record sent" violated
commit_at_start|stager_pipeline|/^    readable := readable + 1;$/d; s/^      last_grant_was_write := true;$/&\n      readable := readable + 1;/|No error found
EOF
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures check(s) did not pass" >&2
  exit 1
fi
echo PASS
