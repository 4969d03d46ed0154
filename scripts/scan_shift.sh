#!/bin/bash
# Usage: scripts/scan_shift.sh LEVEL [EDIT]
# Shifts through every chain of build/LEVEL/placed.odb. EDIT is an OpenROAD script that
# changes the database before its netlist is written. Builds under build/scan/LEVEL.
# Exit status 0: every chain shifts, 1: a chain is broken, 2: no run.
set -euo pipefail
trap 'exit 2' ERR
cd "$(dirname "$0")/.."

level=$1
edit=${2:-}
odb=${ODB:-build/$level/placed.odb}
chains=${CHAINS:-build/$level/scan_chains.txt}
blocks=${BLOCKS:-build}
work=build/scan/$level
if [ -n "$edit" ]; then
  work=build/scan/$level-$(basename "$edit" .tcl)
fi
mkdir -p $work build/scan/cells

# CELL MODELS
# Combinational cells and flops come from the slow-corner Liberty of every threshold voltage.
# A second run at the same time writes its own copy and renames it into place.
cells=build/scan/cells/asap7_cells.v
if [ ! -s $cells ]; then
  for library in $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_*; do
    echo "read_liberty -ignore_miss_func $library"
  done > build/scan/cells/cells.$$.ys
  echo "write_verilog -noattr $cells.$$" >> build/scan/cells/cells.$$.ys
  yosys -q -s build/scan/cells/cells.$$.ys > build/scan/cells/yosys.$$.log 2>&1
  mv $cells.$$ $cells
  rm build/scan/cells/cells.$$.ys build/scan/cells/yosys.$$.log
fi

# NETLISTS
netlist() {
  ODB=$1 NETLIST=$2 openroad -no_init -no_splash -threads 1 -exit scripts/scan_netlist.tcl \
    > $2.log 2>&1 || { cat $2.log; echo "SCAN FAIL: no netlist from $1"; exit 2; }
}

if [ -n "$edit" ]; then
  export EDIT=$(realpath "$edit")
fi
CHAINS=$chains LENGTHS=$work/lengths.hex BLOCKS=$blocks netlist $odb $work/$level.v
unset EDIT
grep '^scan_in' $work/$level.v.log > $work/chains.txt
sources="$work/$level.v"
pending=$(cat $work/$level.v.partitions)
done_list=
while [ -n "$pending" ]; do
  set -- $pending
  partition=$1
  shift
  pending="$*"
  case " $done_list " in *" $partition "*) continue ;; esac
  done_list="$done_list $partition"
  if [ -f views/$partition.sv ]; then
    sources="$sources views/$partition.sv"
    continue
  elif [ -f $blocks/$partition/eco/final.odb ]; then
    netlist $blocks/$partition/eco/final.odb $work/$partition.v
  elif [ -f $blocks/$partition/placed.odb ]; then
    netlist $blocks/$partition/placed.odb $work/$partition.v
  else
    echo "SCAN FAIL: no model or database of $partition"
    exit 2
  fi
  sources="$sources $work/$partition.v"
  pending="$pending $(cat $work/$partition.v.partitions)"
done

# SIMULATION
chain_count=$(wc -l < $work/lengths.hex)
top_level=
if grep -q 'input rst_n;' $work/$level.v; then
  top_level=-DTOP_LEVEL
fi
iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb -Pscan_shift_tb.CHAINS=$chain_count \
  -DDESIGN=$level $top_level $cells tests/scan/clock_gate.v $sources tests/scan/scan_shift_tb.sv \
  > $work/compile.log 2>&1 || { cat $work/compile.log; echo "SCAN FAIL: Icarus could not compile $level"; exit 2; }
vvp -n $work/scan_shift.vvp +lengths=$work/lengths.hex | tee $work/scan_shift.log
grep -q '^SCAN \(PASS\|FAIL\)' $work/scan_shift.log
if ! grep -q '^SCAN PASS' $work/scan_shift.log; then
  exit 1
fi
