#!/bin/bash
# Four-state reset simulation of a netlist: [NETLIST=x.v] [CASE=x.args] [WORK=dir] scripts/reset_x.sh

name=reset_x
fail() {
  echo "OWN CHECK FAIL $name: $1"
  exit 1
}

netlist=${NETLIST:-build/mdet/synth.v}
[ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -z "${CASE:-}" ] || [ -f "$CASE" ] || fail "no case '$CASE'"
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
work=${WORK:-build/own/$name}
rm -rf "$work"
mkdir -p "$work"

# wrapper and models
python3 scripts/port_wrapper.py "$netlist" "$work/ports.v" || fail "no ports in $netlist"
scripts/cell_models.sh "$work/cells.v" > "$work/models.log" 2>&1 || fail "$(cat "$work/models.log")"

# compile and run
timeout 600 iverilog -g2012 -o "$work/reset.vvp" -s reset_x_tb \
  scripts/reset_x_tb.sv "$work/ports.v" "$netlist" "$work/cells.v" rtl/macro_models/*.v > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compilation timed out"
[ $status -eq 0 ] || fail "compilation failed ($work/compile.log)"
timeout 900 vvp -n "$work/reset.vvp" $([ -n "${CASE:-}" ] && cat "$CASE") > "$work/reset.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
grep -vE '^(VCD|.*\$finish called)' "$work/reset.log" | head -20
[ $status -eq 0 ] || fail "simulation failed ($work/reset.log)"
grep -q '^RESET X PASS$' "$work/reset.log" || fail "$(grep -m1 -E 'unknown in' "$work/reset.log" || grep -m1 'RESET X' "$work/reset.log" || echo 'no result in the simulation log')"
echo "OWN CHECK PASS $name"
