#!/usr/bin/env bash
# The view check on a small block and top: views that agree with their
# layout pass, a LEF with a moved pin, a netlist with a dropped port, a
# block model written from stale parasitics and one with a long wire behind
# a pin fail, and that last one passes once moved to the top's arrivals.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/views
work=build/checks/tests/views
cells=${CELL_DIR:-build/flow/cells}
platform=$FLOW_HOME/platforms/ihp-sg13g2
timer=${VIEWS_TIMER:-$(make --no-print-directory -s views-timer)}
corner=typ_1p20V_25C
status=0

rm -rf $work
mkdir -p $work
for file in $cells/sg13g2_stdcell.lef $cells/sg13g2_stdcell_$corner.lib; do
  if [ ! -f $file ]; then
    echo "test_views: $file is missing (make cells)"
    exit 1
  fi
done

# The small block's database, from its DEF
cat > $work/database.tcl <<END
read_lef $platform/lef/sg13g2_tech.lef
read_lef $cells/sg13g2_stdcell.lef
read_def $cases/cdu_partition.def
write_db $work/cdu_partition.odb
END
$timer $work/database.tcl > $work/database.log 2>&1
if [ ! -f $work/cdu_partition.odb ]; then
  echo "test_views: the small block's database was not written, see $work/database.log"
  exit 1
fi

# Block models, each in a session of its own, by the hand-off's script,
# with the parasitics that flat timing reads (by default the good ones)
model() {
  local name=$1 spef=$2 flat_spef=${3:-$cases/cdu_partition_$corner.spef}
  mkdir -p $work/$name
  env LEVEL=cdu_partition INPUT=$work/cdu_partition.odb SPEF=$spef VIEW=$work/$name/cdu_partition_$corner.lib \
    FLOW_SDC=$cases/cdu_partition.sdc CELL_DIR=$cells PLATFORM_DIR=$platform MACRO_LIBS_TYP= VIEW_CORNER=$corner \
    $timer flow/handoff_views.tcl > $work/$name/model.log 2>&1
  if [ ! -f $work/$name/cdu_partition_$corner.lib ]; then
    echo "test_views: the $name model was not written, see $work/$name/model.log"
    exit 1
  fi

  # Hand-off folder of the small design, laid out as make handoff lays it out
  local handoff=$work/$name/handoff
  mkdir -p $handoff/cdu_partition $handoff/cdu_top
  cp $cases/cdu_partition.lef $cases/cdu_partition_physical.v $handoff/cdu_partition/
  cp $flat_spef $handoff/cdu_partition/cdu_partition_$corner.spef
  cp $work/$name/cdu_partition_$corner.lib $handoff/cdu_partition/
  cp $cases/cdu_top_physical.v $cases/cdu_top_$corner.spef $handoff/cdu_top/
}
long=$cases/cdu_partition_long_$corner.spef
model good $cases/cdu_partition_$corner.spef
model stale $cases/cdu_partition_stale_$corner.spef
model long $long $long

# The model with a long wire behind d[0] moved to the small top's arrivals
# at its pins, as make handoff moves the partition's
moved=$work/moved
mkdir -p $moved/handoff
cp -r $work/long/handoff/cdu_partition $work/long/handoff/cdu_top $moved/handoff/
parent() {
  local analysis=$1 lef=$2 lib=$3
  env CONTEXT_ANALYSIS=$analysis CONTEXT_INSTANCES=u_part0 CONTEXT_OUT=$moved/$analysis.tsv \
    CONTEXT_SDC=$cases/cdu_top.sdc CONTEXT_PARENT=cdu_top CONTEXT_PARENT_DEF=$cases/cdu_top.def \
    CONTEXT_PARENT_NETLIST=$cases/cdu_top_physical.v CONTEXT_PARENT_SPEF=$cases/cdu_top_$corner.spef \
    CONTEXT_BLOCK_NETLIST=$cases/cdu_partition_physical.v CONTEXT_BLOCK_SPEF=$long \
    CONTEXT_LEFS="$platform/lef/sg13g2_tech.lef $cells/sg13g2_stdcell.lef $lef" \
    CONTEXT_LIBS="$cells/sg13g2_stdcell_$corner.lib $lib" $timer flow/handoff_context.tcl > $moved/$analysis.log 2>&1
}
parent parent $cases/cdu_partition.lef $work/long/cdu_partition_$corner.lib
env CONTEXT_ANALYSIS=own CONTEXT_INSTANCES=u_part0 CONTEXT_OUT=$moved/own.tsv CONTEXT_PINS=$moved/parent.tsv \
  LEVEL=cdu_partition INPUT=$work/cdu_partition.odb SPEF=$long FLOW_SDC=$cases/cdu_partition.sdc \
  CELL_DIR=$cells PLATFORM_DIR=$platform MACRO_LIBS_TYP= VIEW_CORNER=$corner \
  $timer flow/handoff_context.tcl > $moved/own.log 2>&1
parent flat "" ""
head -n -1 $moved/flat.tsv > $moved/flat_short.tsv
move() {
  scripts/model_context.py --liberty $work/long/cdu_partition_$corner.lib \
    --out $moved/handoff/cdu_partition/cdu_partition_$corner.lib --report $moved/context.rpt \
    --parent $moved/parent.tsv --flat $1 --own $moved/own.tsv --derates 0.95 1.05
}

expect() {
  local want=$1 name=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  local code=$?
  echo "$output" > $work/$name.log
  local verdict=$(echo "$output" | tail -1)
  if { [ $want = pass ] && [ $code -eq 0 ]; } || { [ $want = fail ] && [ $code -ne 0 ]; }; then
    echo "test_views: $name gives '$verdict', as it must"
  else
    echo "test_views: $name gives '$verdict' but must $want"
    status=1
  fi
  echo "$output" | grep -E "is missing|is not in|the DEF's (at|is)|the RTL's is|ns on the views" | head -3 | sed 's/^/    /'
}

ports() {
  local lef=$1 netlist=$2
  scripts/check_views.py ports --level cdu_partition --rtl $cases/cdu_partition.sv --def $cases/cdu_partition.def \
    --cell-lef $cells/sg13g2_stdcell.lef --netlist $netlist --physical-netlist $cases/cdu_partition_physical.v \
    --lef $lef --liberty $corner=$work/good/handoff/cdu_partition/cdu_partition_$corner.lib
}

timing() {
  local model=$1
  scripts/check_views.py timing --top cdu_top --block cdu_partition --instances u_part0 \
    --handoff $work/$model/handoff --top-layout $cases/cdu_top.def --timer "$timer" \
    --lef $platform/lef/sg13g2_tech.lef $cells/sg13g2_stdcell.lef --block-lef \
    --corner $corner=$cells/sg13g2_stdcell_$corner.lib --block-lib $corner= \
    --mode func=$cases/cdu_top.sdc --block-sdc $cases/cdu_partition.sdc --report-dir $work/$model/timing
}

expect pass ports_good ports $cases/cdu_partition.lef $cases/cdu_partition.v
expect fail moved_pin ports $cases/moved_pin.lef $cases/cdu_partition.v
expect fail dropped_port ports $cases/cdu_partition.lef $cases/dropped_port.v
expect pass timing_good timing good
expect fail timing_stale_model timing stale
expect fail timing_long_wire timing long
expect fail context_short move $moved/flat_short.tsv
expect pass context_moved move $moved/flat.tsv
expect pass timing_moved timing moved
exit $status
