#!/usr/bin/env bash
# Netlist BIST and reset runs
set -u
cd "$(dirname "$0")/.."

# Settings
DESIGN=${DESIGN:-routed}
BUILD_DIR=${BUILD_DIR:-build/bist}
NETLIST_SIM=${NETLIST_SIM:-tools/bist_sim.sh}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
FAULT_BANK=${FAULT_BANK:-5}
FAULT_MACRO=${FAULT_MACRO:-data}
WALL_LIMIT_S=${WALL_LIMIT_S:-1800}
EXTRA_PLUSARGS=${NETLIST_PLUSARGS:-}
RUNS=${*:-bist bist-fault reset}
WORK=$BUILD_DIR/$DESIGN

# Collect the sources of the chosen design
mkdir -p "$WORK/logs"
list=$WORK/files.f
case $DESIGN in
  rtl)
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json > "$list" || exit 1
    echo tb/models/asap7_cells.sv >> "$list"
    python3 tb/netlist/lockup_hops.py --out "$WORK/netlist_lockup_hops.sv" || exit 1
    ;;
  placed | routed)
    if [ "$DESIGN" = placed ]; then top=build/vcache/3_place.v; else top=build/vcache/6_final.v; fi
    bank=build/vcache_bank/6_final.v
    for netlist in "$top" "$bank"; do
      if [ ! -f "$netlist" ]; then
        echo "netlist: missing $netlist"
        exit 1
      fi
    done
    python3 tb/netlist/cell_models.py --platform "$PLATFORM_DIR" --netlist "$top" "$bank" \
      --out "$WORK/asap7_cells.v" || exit 1
    python3 tb/netlist/lockup_hops.py --netlist "$top" --bank-netlist "$bank" \
      --out "$WORK/netlist_lockup_hops.sv" || exit 1
    printf '%s\n' "$WORK/asap7_cells.v" "$bank" "$top" > "$list"
    ;;
  *)
    echo "netlist: unknown design $DESIGN (rtl, placed or routed)"
    exit 1
    ;;
esac
printf '%s\n' "$WORK/netlist_lockup_hops.sv" tb/vcache_tb_faults.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv \
  tb/netlist/netlist_tb.sv >> "$list"

# Refuse to start on a missing source or simulator hook
while read -r source; do
  if [ ! -f "$source" ]; then
    echo "netlist: missing source $source"
    exit 1
  fi
done < "$list"
if [ ! -x "$NETLIST_SIM" ]; then
  echo "netlist: simulator hook $NETLIST_SIM not found"
  exit 1
fi
simulator_lines=$("$NETLIST_SIM" --known-lines) || exit 1
echo "netlist: $DESIGN design, $(wc -l < "$list") sources in $list"
for source in $(grep -v "^tb/" "$list"); do
  echo "netlist:   $source $(sha256sum "$source" | cut -c1-12)"
done

# Give each run its plusargs and what it must show
# Runs named bad-* feed the bench a wrong expectation or skip the reset, and pass only when the
# bench fails them for the named reason.
fault="+fault_bank=$FAULT_BANK +fault_macro=$FAULT_MACRO"
fault_bit=$((2 * FAULT_BANK))
[ "$FAULT_MACRO" = data ] && fault_bit=$((fault_bit + 1))
plusargs_of() {
  case $1 in
    bist) echo "+run=bist" ;;
    bist-test-mode) echo "+run=bist +test_mode" ;;
    bist-fault) echo "+run=bist $fault" ;;
    bist-refused) echo "+run=bist_refused" ;;
    reset) echo "+run=reset" ;;
    bad-expect) echo "+run=bist $fault +expect_fail=0000" ;;
    bad-reset) echo "+run=reset +skip_reset" ;;
    bad-reset-values) echo "+run=reset +reset_values=0000000000" ;;
    bad-refused) echo "+run=bist_refused +test_mode" ;;
    *) return 1 ;;
  esac
}
reason_of() {
  case $1 in
    bad-expect) echo "ERROR cycle [0-9]+: fail bit $fault_bit \(.*\) is 1, expected 0" ;;
    bad-reset) echo "ERROR cycle [0-9]+: [a-z_]+ is [xz]" ;;
    bad-reset-values) echo "ERROR cycle [0-9]+: ahb_hreadyout is 1 in reset, expected 0" ;;
    bad-refused) echo "ERROR cycle [0-9]+: STATUS [0-9a-fA-FxXzZ]+ after a start with the cache enabled" ;;
  esac
}

passed=0
failed=0
for run in $RUNS; do
  if ! plusargs=$(plusargs_of "$run"); then
    echo "FAIL $run: unknown run"
    failed=$((failed + 1))
    continue
  fi
  log=$WORK/logs/$run.log
  command="$NETLIST_SIM netlist_tb $list $plusargs $EXTRA_PLUSARGS"
  echo "run: $run: $command"
  echo "$command" > "$WORK/logs/$run.cmd"

  # Run with a wall-clock limit
  start=$(date +%s.%N)
  SIM_CACHE=${SIM_CACHE:-$BUILD_DIR/cache} timeout "$WALL_LIMIT_S" $command > "$log" 2>&1
  status=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")

  # Read the log, where every line must come from the bench or be one of the simulator's known forms
  verdict=$(grep -v '^\s*$' "$log" | tail -1)
  errors=$(grep -c 'ERROR\|[Ee]rror:\|[Ff]atal' "$log")
  warnings=$(grep -c -i 'warning' "$log")
  unparsed=$(grep -v -E "^\[[0-9]+\] [a-z_]+: |^FIGURE |^NETLIST (PASS|FAIL)$|^ERROR|^\s*$|$simulator_lines" "$log" | head -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //; s/ /=/' | tr '\n' ' ')
  reason=$(reason_of "$run")

  if [ -z "$reason" ]; then
    problem=""
    if [ $status -eq 124 ]; then problem="time-out after $WALL_LIMIT_S s"
    elif [ -n "$unparsed" ]; then problem="unparsed line: $unparsed"
    elif [ $status -ne 0 ]; then problem="simulator exit $status: $(grep -m1 'ERROR\|[Ee]rror' "$log")"
    elif [ "$verdict" != "NETLIST PASS" ] || [ "$errors" -ne 0 ]; then problem="$(grep -m1 'ERROR' "$log")"
    fi
  else
    problem=""
    if [ $status -eq 124 ]; then problem="time-out after $WALL_LIMIT_S s"
    elif [ -n "$unparsed" ]; then problem="unparsed line: $unparsed"
    elif [ $status -eq 0 ] || [ "$verdict" = "NETLIST PASS" ]; then problem="bad input not caught"
    elif ! grep -q -E "$reason" "$log"; then problem="failed, but not for the expected reason: $(grep -m1 'ERROR' "$log")"
    fi
    [ -z "$problem" ] && figures="caught: $(grep -m1 -E "$reason" "$log" | sed 's/^ERROR cycle [0-9]*: //') $figures"
  fi

  if [ -z "$problem" ]; then
    printf 'PASS %-17s %7s s  %s\n' "$run" "$seconds" "$figures"
    passed=$((passed + 1))
  else
    printf 'FAIL %-17s %7s s  %s\n' "$run" "$seconds" "$problem"
    failed=$((failed + 1))
  fi
  [ "$warnings" -ne 0 ] && echo "     $warnings warnings in $log"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
