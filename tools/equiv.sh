#!/usr/bin/env bash
# Equivalence of a placed level against its RTL, by gatesyn's reference and eqcheck.
# Inputs: EQUIV_WORK EQUIV_TOP EQUIV_ODB EQUIV_STAGES EQUIV_RTL EQUIV_LIBS
# EQUIV_MACRO_LIBS EQUIV_CLOCKS EQUIV_CONSTANTS EQUIV_RESETS EQUIV_REMOVED
# EQUIV_PARAMETERS EQUIV_THREADS.
set -euo pipefail
tools=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
for lib in $EQUIV_LIBS $EQUIV_MACRO_LIBS; do
    libs+=(--lib "$lib")
done
removed=()
for port in $EQUIV_REMOVED; do
    removed+=(--remove-port "${port%\*}")
done
parameters=()
for parameter in $EQUIV_PARAMETERS; do
    parameters+=(-G "$parameter")
done

TMPDIR=/tmp gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${removed[@]}" "${parameters[@]}" \
    --ignore-assertions --threads "$EQUIV_THREADS" --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

EQUIV_NETLIST="$work/in/net.v" /usr/local/bin/laypnr -no_init -threads "$EQUIV_THREADS" \
    -exit "$tools/equiv_netlist.tcl" > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }

# An unknown value in the reference may then match either value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

cp -r "$EQUIV_STAGES" "$work/in/stages"
tclsh "$tools/equiv_job.tcl" "$work/job.yaml" "$EQUIV_TOP" "$EQUIV_CLOCKS" "$EQUIV_CONSTANTS" \
    "$EQUIV_RESETS" "$EQUIV_LIBS $EQUIV_MACRO_LIBS" "$golden_x" "$EQUIV_THREADS"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
if [ "$status" -eq 1 ]; then
    echo "equivalence: the designs differ"
fi
if [ "$status" -ne 0 ]; then
    echo "equivalence: eqcheck ended with $status (only 0 passes)"
fi
exit "$status"
