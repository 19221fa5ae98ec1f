#!/bin/bash
# Scan shift simulation of a database: DATABASE=x.odb [CASE=x.tcl] [CHAIN_REPORT=x.txt] [WORK=dir] scripts/scan_shift.sh

name=scan_shift
fail() {
  echo "OWN CHECK FAIL $name: $1"
  exit 1
}

[ -f "${DATABASE:-}" ] || fail "no database '${DATABASE:-}'"
[ -z "${CHAIN_REPORT:-}" ] || [ -f "$CHAIN_REPORT" ] || fail "no chain report '$CHAIN_REPORT'"
[ -z "${CASE:-}" ] || [ -f "$CASE" ] || fail "no case '$CASE'"
for tool in openroad python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
work=${WORK:-build/own/$name}
rm -rf "$work"
mkdir -p "$work"
export WORK=$work

# netlist of the shift cone, and the chains as the database holds them
timeout 600 openroad -exit -no_init -threads 4 -log "$work/netlist.log" scripts/scan_netlist.tcl > /dev/null 2>&1
status=$?
[ $status -eq 124 ] && fail "netlist step timed out"
grep -v '^\[' "$work/netlist.log" | grep -E '^(chain|shift|[0-9]+ scan|SHIFT)'
[ $status -eq 0 ] && [ -s "$work/shift.v" ] || fail "netlist step failed ($work/netlist.log)"
python3 scripts/port_wrapper.py "$work/shift.v" "$work/shift_ports.v" || fail "no ports in $work/shift.v"

# cell models
scripts/cell_models.sh "$work/cells.v" > "$work/models.log" 2>&1 || fail "$(cat "$work/models.log")"

# compile and shift
timeout 600 iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb -I "$work" \
  scripts/scan_shift_tb.sv "$work/shift_ports.v" "$work/shift.v" "$work/cells.v" > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compilation timed out"
[ $status -eq 0 ] || fail "compilation failed ($work/compile.log)"
timeout 900 vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
grep -E '^(chain|SHIFT)' "$work/shift.log"
[ $status -eq 0 ] || fail "simulation failed ($work/shift.log)"

walk=$(head -1 "$work/walk.txt")
grep -q '^SHIFT PASS$' "$work/shift.log" || fail "$(grep -m1 '^SHIFT' "$work/shift.log" || echo 'no result in the simulation log')"
[ -z "$walk" ] || fail "$walk"
echo "OWN CHECK PASS $name"
