#!/usr/bin/env bash
# Equivalence of a changed RTL unit against its reference RTL: the new RTL is
# synthesized by gatesyn (memories built from registers, so that a macro's
# behavioural model takes part), the reference is gatesyn's reference of the
# old RTL, and eqcheck proves them equal.
# Inputs: EQUIV_WORK EQUIV_TOP EQUIV_NEW (new RTL files) EQUIV_REF (reference
# RTL files) EQUIV_LIBS EQUIV_CLOCKS EQUIV_CONSTANTS EQUIV_RESETS
# EQUIV_MEMORY_BITS EQUIV_THREADS.
set -euo pipefail
tools=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
rm -rf "$work/in" "$work/stages" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
for lib in $EQUIV_LIBS; do
    libs+=(--lib "$lib")
done

cat > "$work/synth.tcl" <<TCL
foreach lib {$EQUIV_LIBS} { read_liberty \$lib }
set_thread_count $EQUIV_THREADS
set_memory_limit $EQUIV_MEMORY_BITS
read_rtl -top $EQUIV_TOP $(for file in $EQUIV_NEW; do printf '%s ' "$(realpath "$file")"; done)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
synthesize -stages $work/stages
write_netlist $work/in/net.v
TCL
(cd "$work" && TMPDIR=/tmp gatesyn synth.tcl > synth.log 2>&1) || { tail -20 "$work/synth.log"; exit 1; }

TMPDIR=/tmp gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" --ignore-assertions --threads "$EQUIV_THREADS" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_REF \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# An unknown value in the reference may then match either value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

cp -r "$work/stages" "$work/in/stages"
tclsh "$tools/equiv_job.tcl" "$work/job.yaml" "$EQUIV_TOP" "$EQUIV_CLOCKS" "$EQUIV_CONSTANTS" \
    "$EQUIV_RESETS" "$EQUIV_LIBS" "$golden_x" "$EQUIV_THREADS"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -3 run.log
if [ "$status" -eq 1 ]; then
    echo "equivalence: the designs differ"
fi
if [ "$status" -ne 0 ]; then
    echo "equivalence: eqcheck ended with $status (only 0 passes)"
else
    echo "equivalence: $EQUIV_TOP equal to its reference"
fi
exit "$status"
