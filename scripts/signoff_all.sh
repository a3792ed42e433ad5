#!/usr/bin/env bash
# Sign-off of every level of both steppings, rebuilt from the checkout; run by
# 'make signoff'. Each step writes its log into SIGNOFF_BUILD, and the run ends
# with one verdict line for each step and one for the whole.
#
#   the slice, built and routed; its sign-off runs while the tops are built
#   the top of each stepping, built and routed from the same slice views
#   sign-off of each top, side by side in the background, once the slice's
#   report is there, while these run:
#   each routed top proved equal to the RTL
#   the strip and kept-pin comparison of stepping B with stepping A
#   the hand-off views of each stepping (make handoff, with its SDC check),
#   and the table of pins moved between them, which must equal the committed one,
#   and their LEFs and pin orders, which must equal release 1.1's
#   the project's own checks on each stepping
#
# Environment: SIGNOFF_BUILD, SIGNOFF_JOBS (threads for each sign-off run),
# SIGNOFF_STEPPINGS, SIGNOFF_RELEASE (1 for sign-off's release bars), MAKE,
# SLICE_TOML, SLICE_SIGNOFF_OUT, TOP_SLICE_VIEWS.
set -u -o pipefail

build=${SIGNOFF_BUILD:?}
jobs=${SIGNOFF_JOBS:-4}
steppings=${SIGNOFF_STEPPINGS:-a b}
make_cmd=${MAKE:-make}
release=()
if [ "${SIGNOFF_RELEASE:-}" = 1 ]; then
    release=(--release)
fi
mkdir -p "$build"
verdicts=$build/verdicts.txt
: > "$verdicts"

# verdict NAME LOG STATUS: the sign-off verdict in the log, or done/FAIL by the
# exit status of a step that prints none
verdict() {
    local name=$1 log=$2 status=$3 found
    found=$(grep -h -o "^SIGNOFF [A-Z]*" "$log" 2>/dev/null | tail -n 1)
    if [ -n "$found" ]; then
        echo "$name: $found" | tee -a "$verdicts"
    elif [ "$status" -eq 0 ]; then
        echo "$name: done" | tee -a "$verdicts"
    else
        tail -5 "$log"
        echo "$name: FAIL, see $log" | tee -a "$verdicts"
    fi
}

# step NAME COMMAND...: runs in the foreground
step() {
    local name=$1 status=0
    shift
    echo "== $name ($(date -u +%H:%M:%S))"
    "$@" > "$build/$name.log" 2>&1 || status=$?
    verdict "$name" "$build/$name.log" $status
    return $status
}

name_of() {
    local name=mcc_top
    if [ "$1" = b ]; then name=mcc_top-b; fi
    echo "$name"
}
toml_of() {
    echo "signoff/$(name_of "$1").toml"
}

slice_ok=0
step slice-build $make_cmd --no-print-directory slice-place slice-gds slice-views || slice_ok=1

# the slice's sign-off, in the background while the tops are built
slice_pid=""
if [ $slice_ok -eq 0 ]; then
    echo "== mcc_slice, in the background ($(date -u +%H:%M:%S))"
    signoff run "$SLICE_TOML" "${release[@]}" --out "$SLICE_SIGNOFF_OUT" -j "$jobs" > "$build/mcc_slice.log" 2>&1 &
    slice_pid=$!
else
    echo "mcc_slice: FAIL, not run without the slice" | tee -a "$verdicts"
fi

declare -A built
for stepping in $steppings; do
    if [ $slice_ok -eq 0 ]; then
        if step "top-$stepping-build" $make_cmd --no-print-directory TOP_STEPPING=$stepping top-place top-gds top-final; then
            built[$stepping]=1
        fi
    else
        echo "top-$stepping-build: FAIL, not run without the slice" | tee -a "$verdicts"
    fi
done

if [ -n "$slice_pid" ]; then
    status=0
    wait "$slice_pid" || status=$?
    verdict mcc_slice "$build/mcc_slice.log" $status
fi

# the tops' sign-off runs side by side, in the background while the steps
# below run
declare -A pids
for stepping in $steppings; do
    name=$(name_of "$stepping")
    if [ -z "${built[$stepping]:-}" ]; then
        echo "$name: FAIL, not run without the top" | tee -a "$verdicts"
        continue
    fi
    echo "== $name, in the background ($(date -u +%H:%M:%S))"
    signoff run "$(toml_of "$stepping")" "${release[@]}" -D stepping="$stepping" -D slice_views="$TOP_SLICE_VIEWS" \
        --out "build/signoff/$name" -j "$jobs" > "$build/$name.log" 2>&1 &
    pids[$stepping]=$!
done
# each routed top against the RTL, the slices compared at their pins
for stepping in $steppings; do
    if [ -n "${built[$stepping]:-}" ]; then
        step "equiv-$stepping" $make_cmd --no-print-directory TOP_STEPPING=$stepping top-equiv || true
    else
        echo "equiv-$stepping: FAIL, not run without the top" | tee -a "$verdicts"
    fi
done

if [ -n "${built[a]:-}" ] && [ -n "${built[b]:-}" ]; then
    # shellcheck disable=SC2086
    step compare_steppings $make_cmd --no-print-directory compare-steppings || true
elif [[ " $steppings " == *" b "* ]]; then
    echo "compare_steppings: FAIL, not run without both tops" | tee -a "$verdicts"
fi

# the hand-off views of each stepping, read back in fresh sessions
for stepping in $steppings; do
    if [ -n "${built[$stepping]:-}" ]; then
        step "handoff-$stepping" $make_cmd --no-print-directory TOP_STEPPING=$stepping handoff || true
    else
        echo "handoff-$stepping: FAIL, not run without the top" | tee -a "$verdicts"
    fi
done
if [ -f "build/handoff/a/mcc_top_pins.csv" ] && [ -f "build/handoff/b/mcc_top_pins.csv" ]; then
    step pin_moves bash -c "$make_cmd --no-print-directory pin-moves && git diff --exit-code doc/pin_moves.rst" || true
elif [[ " $steppings " == *" b "* ]]; then
    echo "pin_moves: FAIL, not run without both pin orders" | tee -a "$verdicts"
fi
# the hand-off LEFs and pin orders against release 1.1's (runs/release-1.1-views.md5)
if [ "$steppings" = "a b" ]; then
    step views_1.1 $make_cmd --no-print-directory views-1.1 || true
fi

# the project's own checks on each stepping
for stepping in $steppings; do
    if [ -z "${built[$stepping]:-}" ]; then
        echo "checks-$stepping: FAIL, not run without the top" | tee -a "$verdicts"
        continue
    fi
    echo "== checks-$stepping ($(date -u +%H:%M:%S))"
    status=0
    $make_cmd --no-print-directory TOP_STEPPING=$stepping checks > "$build/checks-$stepping.log" 2>&1 || status=$?
    cat "$build/checks-$stepping.log"
    summary=$(grep -h "passed, .* failed, .* open" "$build/checks-$stepping.log" | tail -n 1)
    if [ $status -ne 0 ] || [ -z "$summary" ]; then
        echo "checks-$stepping: FAIL, ${summary:-no summary}" | tee -a "$verdicts"
    elif grep -q "^OPEN" "$build/checks-$stepping.log"; then
        echo "checks-$stepping: OPEN, $summary" | tee -a "$verdicts"
    else
        echo "checks-$stepping: PASS, $summary" | tee -a "$verdicts"
    fi
done

# the tops' sign-off verdicts
for stepping in $steppings; do
    [ -n "${pids[$stepping]:-}" ] || continue
    status=0
    wait "${pids[$stepping]}" || status=$?
    verdict "$(name_of "$stepping")" "$build/$(name_of "$stepping").log" $status
done

echo "== verdicts ($(date -u +%H:%M:%S))${release:+, with the release bars}"
cat "$verdicts"
failed=$(grep -c -v -e ": SIGNOFF PASS$" -e ": SIGNOFF OPEN$" -e ": done$" -e ": PASS" -e ": OPEN" "$verdicts")
open=$(grep -c -e ": SIGNOFF OPEN$" -e ": OPEN" "$verdicts")
if [ "$failed" -gt 0 ]; then
    echo "make signoff: FAIL, $failed steps failed and $open open"
    exit 1
elif [ "$open" -gt 0 ]; then
    echo "make signoff: NOT SIGNED OFF, $open steps open on signoff/pending"
else
    echo "make signoff: SIGNED OFF, every level SIGNOFF PASS and every check passed"
fi
