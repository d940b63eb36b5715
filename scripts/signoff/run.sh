#!/bin/bash
# Usage: scripts/signoff/run.sh [--test] scan-sim|xcheck|flat-timing|targets|hold-report|ir-levels|power-breakdown
set -u
cd "$(dirname "$0")/../.."
root=$PWD

test_mode=0
if [ "${1:-}" = "--test" ]; then
  test_mode=1
  shift
fi
step=$1

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${OWN_SIGNOFF_OUT:-build/own-signoff}
port_odb=${PORT_ODB:-build/port/final.odb}
top_odb=${TOP_ODB:-build/top/final.odb}
export SIGNOFF_PORT_NETLIST=${PORT_NETLIST:-build/signoff/txe_port/layout/final.v}
export SIGNOFF_TOP_NETLIST=${TOP_NETLIST:-build/signoff/txe_top/layout/final.v}
export SIGNOFF_PORT_SPEF=${PORT_SPEF:-build/signoff/txe_port/parasitics/CORNER.spef}
export SIGNOFF_TOP_SPEF=${TOP_SPEF:-build/signoff/txe_top/parasitics/CORNER.spef}
port_report=${PORT_REPORT:-build/signoff/txe_port/report.json}
top_report=${TOP_REPORT:-build/signoff/txe_top/report.json}
signoff_build=${SIGNOFF_BUILD:-build/signoff}
threads=3
mkdir -p "$out"

openroad_run() {
  openroad -no_init -no_splash -exit "$@"
}

sta_run() {
  sta -no_init -no_splash -exit "$@"
}

# A spoiled run must fail with a FAIL line of its own check, never by a script error alone
expect_failure() {
  local name=$1 pattern=$2 log=$3
  if grep -q "$pattern" "$log"; then
    echo "test $name: caught, $(grep -m1 "$pattern" "$log")"
    return 0
  fi
  echo "test $name: not caught"
  tail -5 "$log"
  return 1
}

# Cell models for the gate-level shift simulation, from the kit's TT Liberty
cell_models() {
  local dir=$out/scan/cells
  mkdir -p $dir
  [ -s $dir/cells.v ] && return 0
  local reads=""
  for lib in $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2*.lib*; do
    local name=$(basename $lib .gz)
    if [[ $lib == *.gz ]]; then zcat $lib > $dir/$name; else cp $lib $dir/$name; fi
    reads="$reads read_liberty -ignore_miss_func $dir/$name;"
  done
  yosys -q -p "$reads write_verilog -noattr $dir/cells.v" > $dir/yosys.log 2>&1
}

# Trace, build and shift one level. $1 design, $2 database, $3 folder, $4 bench, $5 netlists beyond the level's own
shift_level() {
  local design=$1 odb=$2 dir=$3 bench=$4 extra=$5
  mkdir -p $dir
  SIGNOFF_DESIGN=$design SIGNOFF_ODB=$odb SIGNOFF_OUT=$dir SIGNOFF_PARTITION_CHAINS=$out/scan/port/chains.txt \
    openroad_run scripts/signoff/chains.tcl > $dir/chains.log 2>&1
  local status=$?
  grep -E "^(chain|FAIL|test mode|[0-9]+ scan)" $dir/chains.log
  [ $status -eq 0 ] || return 1
  verilator --binary --timing -j $threads --top-module $bench -Wno-fatal -Wno-lint -Wno-style -Mdir $dir/obj \
    tests/scan/scan_check.sv tests/scan/$bench.sv $dir/netlist.v $extra $out/scan/cells/cells.v tests/models/*.sv > $dir/build.log 2>&1 \
    || { tail -20 $dir/build.log; return 1; }
  $dir/obj/V$bench +chains=${TABLE:-$dir/chains.txt} +seed=${SEED:-1} > $dir/sim.log 2>&1
  status=$?
  grep -E "^(chain|scan_sim)" $dir/sim.log
  return $status
}

case $step in
  scan-sim)
    cell_models || { echo "FAIL scan_sim: no cell models"; exit 1; }
    if [ $test_mode -eq 1 ]; then
      SIGNOFF_SPOIL=chain TABLE=$out/scan/port/chains.txt \
        shift_level txe_port $port_odb $out/scan/port_spoiled scan_port_tb "" > $out/scan/spoiled.log 2>&1
      expect_failure chain "scan_sim: FAIL" $out/scan/spoiled.log || exit 1
      SIGNOFF_SPOIL=gate TABLE=$out/scan/port/chains.txt \
        shift_level txe_port $port_odb $out/scan/port_gate scan_port_tb "" > $out/scan/gate.log 2>&1
      expect_failure gate "scan_sim: FAIL" $out/scan/gate.log
      exit $?
    fi
    shift_level txe_port $port_odb $out/scan/port scan_port_tb "" || exit 1
    shift_level txe_top $top_odb $out/scan/top scan_top_tb "$out/scan/port/netlist.v rtl/macros/*.sv" || exit 1
    ;;

  xcheck)
    common="rtl/common/txe_pkg.sv rtl/common/txe_sync.sv rtl/common/txe_reset_sync.sv rtl/common/txe_clk_gate.sv tests/models/*.sv"
    plusargs=""
    [ $test_mode -eq 1 ] && plusargs=+spoil
    status=0
    for level in port top; do
      dir=$out/xcheck/$level
      mkdir -p $dir
      if [ $level = port ]; then files="$common rtl/port/*.sv"; else files="$common rtl/port/*.sv rtl/top/*.sv rtl/macros/*.sv"; fi
      if ! iverilog -g2012 -o $dir/sim.vvp -s xcheck_${level}_tb $files tests/xcheck/xcheck_monitor.sv tests/xcheck/xcheck_${level}_tb.sv \
          > $dir/compile.log 2>&1; then
        echo "FAIL xcheck: Icarus cannot read the txe_$level RTL"
        grep -E "error:|sorry: Assignment" $dir/compile.log | sed 's/ in `.*//' | sort -u | head -20
        status=1
        continue
      fi
      vvp -n $dir/sim.vvp $plusargs > $dir/sim.log 2>&1
      result=$?
      grep -E "^(cycle|xcheck)" $dir/sim.log
      if [ $test_mode -eq 1 ]; then
        expect_failure "x_on_$level" "xcheck: FAIL" $dir/sim.log || status=1
      elif [ $result -ne 0 ] || ! grep -q "^xcheck: pass" $dir/sim.log; then
        status=1
      fi
    done
    exit $status
    ;;

  flat-timing)
    mkdir -p $out/flat
    if [ $test_mode -eq 1 ]; then
      SIGNOFF_SPOIL=hold SIGNOFF_MODE=func SIGNOFF_CORNER=FF sta_run scripts/signoff/flat_timing.tcl > $out/flat/spoiled.log 2>&1
      expect_failure hold "FAIL flat_timing:" $out/flat/spoiled.log
      exit $?
    fi
    for mode in func shift; do for corner in SS TT FF; do echo "$mode $corner"; done; done |
      xargs -P $threads -L 1 sh -c 'SIGNOFF_MODE=$0 SIGNOFF_CORNER=$1 sta -no_init -no_splash -exit scripts/signoff/flat_timing.tcl \
        > '$out'/flat/$0_$1.log 2>&1'
    status=$?
    grep -h -E "^(figure|FAIL|note|parasitics|flat_timing)" $out/flat/{func,shift}_{SS,TT,FF}.log
    [ $status -eq 0 ] || exit 1
    ;;

  targets)
    mkdir -p $out/targets
    status=0
    run_target() {
      local name=$1 log=$out/targets/$1${SIGNOFF_SPOIL:+_spoiled}.log
      shift
      "$@" > $log 2>&1
      local result=$?
      if [ -n "${SIGNOFF_SPOIL:-}" ]; then
        [ $result -ne 0 ] && grep -q "$EXPECT" $log && echo "test $name: caught, $(grep -m1 "$EXPECT" $log)" && return 0
        echo "test $name: not caught"
        tail -3 $log
        return 1
      fi
      echo "== $name"
      grep -E "^(figure|FAIL|note|channel)" $log
      [ $result -eq 0 ]
    }
    for pair in "txe_port $port_odb" "txe_top $top_odb"; do
      set -- $pair
      design=$1
      odb=$2
      spoils="utilization slvt"
      [ $design = txe_top ] && spoils="$spoils channel"
      for script in utilization slvt; do
        if [ $test_mode -eq 1 ]; then
          for spoil in $spoils; do
            case $script:$spoil in
              utilization:utilization) EXPECT="^FAIL utilization:" ;;
              utilization:channel) EXPECT="^FAIL channels:" ;;
              slvt:slvt) EXPECT="^FAIL slvt:" ;;
              *) continue ;;
            esac
            EXPECT=$EXPECT SIGNOFF_SPOIL=$spoil SIGNOFF_DESIGN=$design SIGNOFF_ODB=$odb run_target ${script}_${design}_$spoil \
              openroad_run scripts/signoff/$script.tcl || status=1
          done
        else
          SIGNOFF_DESIGN=$design SIGNOFF_ODB=$odb run_target ${script}_$design openroad_run scripts/signoff/$script.tcl || status=1
        fi
      done
    done

    # A lowered limit must fail on a measured figure, and one slow leaf buffer or clock gate must show as skew
    if [ $test_mode -eq 1 ]; then
      EXPECT="^FAIL clock_tree: core_clk_.*_ps" SIGNOFF_SPOIL=limits SIGNOFF_MODE=func \
        run_target clock_tree_func_limits sta_run scripts/signoff/clock_tree.tcl || status=1
      EXPECT="^FAIL clock_tree: core_clk_partition_skew_func_ps" SIGNOFF_SPOIL=slow_leaf SIGNOFF_MODE=func \
        run_target clock_tree_func_slow_leaf sta_run scripts/signoff/clock_tree.tcl || status=1
      EXPECT="^FAIL clock_tree: core_clk_partition_skew_func_ps" SIGNOFF_SPOIL=slow_gate SIGNOFF_MODE=func \
        run_target clock_tree_func_slow_gate sta_run scripts/signoff/clock_tree.tcl || status=1
      exit $status
    fi
    for mode in func shift; do
      SIGNOFF_MODE=$mode run_target clock_tree_$mode sta_run scripts/signoff/clock_tree.tcl || status=1
    done

    # Clock-path slew is measured only where an SDC limits it
    if grep -l -E "set_max_transition.*-clock_path" flow/sdc/*.sdc; then
      echo "FAIL clock_slew: an SDC sets set_max_transition -clock_path, and no script measures the clock-tree slew yet"
      status=1
    else
      echo "== clock_slew: no SDC sets set_max_transition -clock_path, so there is no limit to measure"
    fi
    exit $status
    ;;

  hold-report)
    mkdir -p $out/targets
    # One report per level: hold-buffer share from the database, then TT hold of each mode from the netlist and SPEF
    hold_report() {
      local design=$1 odb=$2 report=$3
      local logs=${report%.txt}
      local netlists=$SIGNOFF_PORT_NETLIST
      [ $design = txe_top ] && netlists="$SIGNOFF_TOP_NETLIST $netlists"
      {
        echo "Hold report of $design"
        echo "database $odb"
        echo "netlists $netlists"
        echo
        echo "== hold buffers"
        SIGNOFF_DESIGN=$design SIGNOFF_ODB=$odb openroad_run scripts/signoff/hold_buffers.tcl > $logs.buffers.log 2>&1
        grep -E "^(test mode|[0-9]+ hold buffers|figure|FAIL|hold_buffers:)" $logs.buffers.log
        for mode in func shift; do
          echo
          echo "== TT hold, $mode"
          SIGNOFF_DESIGN=$design SIGNOFF_MODE=$mode sta_run scripts/signoff/tt_hold.tcl > $logs.$mode.log 2>&1
          grep -E "^(test mode|note|parasitics|figure|path|FAIL|tt_hold:)" $logs.$mode.log
        done
      } > $report

      # Every section must end in its script's verdict, and the TT sections must list ten paths
      local result=0 section
      for section in "hold buffers:hold_buffers" "TT hold, func:tt_hold" "TT hold, shift:tt_hold"; do
        local title=${section%:*} script=${section#*:}
        local body=$(sed -n "/^== $title\$/,/^\$/p" $report)
        local paths=$(grep -c "^path" <<< "$body")
        if ! grep -q -E "^$script: (pass|[0-9]+ failures)" <<< "$body"; then
          echo "FAIL hold_report: section '$title' of $design is missing or incomplete" | tee -a $report
          result=1
        elif [ $script = tt_hold ] && [ $paths -ne 10 ]; then
          echo "FAIL hold_report: section '$title' of $design lists $paths paths, not 10" | tee -a $report
          result=1
        fi
      done
      grep -q "^FAIL" $report && result=1
      return $result
    }

    status=0
    if [ $test_mode -eq 1 ]; then
      # Hold buffers and hold uncertainty both raised, then an empty netlist on which the timing sessions stop
      SIGNOFF_SPOIL=hold hold_report txe_port $port_odb $out/targets/hold_report_spoiled.txt > /dev/null
      for pattern in "^FAIL hold_buffers:" "^FAIL tt_hold:"; do
        expect_failure hold_report "$pattern" $out/targets/hold_report_spoiled.txt || status=1
      done
      : > $out/targets/empty.v
      SIGNOFF_PORT_NETLIST=$out/targets/empty.v hold_report txe_port $port_odb $out/targets/hold_report_unread.txt > /dev/null
      expect_failure hold_report_section "^FAIL hold_report: section 'TT hold, func'" $out/targets/hold_report_unread.txt || status=1
      exit $status
    fi
    for pair in "txe_port $port_odb" "txe_top $top_odb"; do
      set -- $pair
      report=$out/targets/hold_report_$1.txt
      hold_report $1 $2 $report || status=1
      echo "== $report"
      grep -E "^(figure|FAIL|[0-9]+ hold buffers)" $report
    done
    exit $status
    ;;

  ir-levels)
    mkdir -p $out/targets
    if [ $test_mode -eq 1 ]; then
      # Copies of the top's report: one with both rails at 2% must pass, the same with VDD raised to 2.9% must fail
      status=0
      for case in "passing 2.0 2.0" "raised 2.9 2.0"; do
        set -- $case
        python3 - $top_report $out/targets/ir_top_$1.json $2 $3 <<'EOF'
import json, re, sys
report = json.load(open(sys.argv[1]))
check = report["checks"]["ir"]
for item in check["items"]:
    for rail, value in (("VDD", sys.argv[3]), ("VSS", sys.argv[4])):
        if item["name"] == "drop/" + rail:
            item["text"] = re.sub(r"^\s*[0-9.]+", value, item["text"])
check["figures"]["ir_drop_pct"]["value"] = max(float(sys.argv[3]), float(sys.argv[4]))
json.dump(report, open(sys.argv[2], "w"))
EOF
        [ $? -eq 0 ] || { echo "test ir_levels: cannot write the copy of $top_report"; exit 1; }
      done
      if python3 scripts/signoff/ir_levels.py $port_report $out/targets/ir_top_passing.json > $out/targets/ir_levels_passing.log 2>&1; then
        echo "test ir_levels: the copy at 2% passes"
      else
        echo "test ir_levels: the copy at 2% does not pass"
        cat $out/targets/ir_levels_passing.log
        status=1
      fi
      python3 scripts/signoff/ir_levels.py $port_report $out/targets/ir_top_raised.json > $out/targets/ir_levels_raised.log 2>&1
      expect_failure ir_levels "^FAIL ir_levels: VDD" $out/targets/ir_levels_raised.log || status=1
      exit $status
    fi
    python3 scripts/signoff/ir_levels.py $port_report $top_report | tee $out/targets/ir_levels.log
    exit ${PIPESTATUS[0]}
    ;;

  power-breakdown)
    mkdir -p $out/power
    if [ $test_mode -eq 1 ]; then
      # Copies of the partition's power table: one flop's row cut after its cell name, and the same row left out
      table=$signoff_build/txe_port/power/instances.tsv
      row=$(awk -F'\t' '$2 ~ /^SDF/ {print NR; exit}' $table 2>/dev/null)
      [ -n "$row" ] || { echo "test power_breakdown: no flop row in $table to spoil"; exit 1; }
      awk -v row=$row -F'\t' 'NR == row {print $1 "\t" $2; next} {print}' $table > $out/power/cut.tsv
      awk -v row=$row 'NR != row' $table > $out/power/missing.tsv
      status=0
      for case in "cut cannot parse" "missing has no power row"; do
        set -- $case
        python3 scripts/signoff/power_breakdown.py --signoff $signoff_build --power $out/power/$1.tsv txe_port \
          > $out/power/$1.log 2>&1
        expect_failure power_breakdown_$1 "^FAIL power_breakdown: txe_port: .*${*:2}" $out/power/$1.log || status=1
      done
      exit $status
    fi
    status=0
    for level in txe_port txe_top; do
      python3 scripts/signoff/power_breakdown.py --signoff $signoff_build $level > $out/power/$level.txt 2>&1 || status=1
      echo "== $out/power/$level.txt"
      grep -E "^(FAIL|figure|power_breakdown|note|total)" $out/power/$level.txt
    done
    exit $status
    ;;

  *)
    echo "unknown step $step"
    exit 2
    ;;
esac
