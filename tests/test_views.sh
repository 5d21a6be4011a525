#!/usr/bin/env bash
# The view check on a small block and top: views that agree with their
# layout pass, a LEF with a moved pin, a netlist with a dropped port and a
# block model written from stale parasitics fail.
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

# Block models, each in a session of its own, by the hand-off's script
model() {
  local name=$1 spef=$2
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
  cp $cases/cdu_partition.lef $cases/cdu_partition_physical.v $cases/cdu_partition_$corner.spef $handoff/cdu_partition/
  cp $work/$name/cdu_partition_$corner.lib $handoff/cdu_partition/
  cp $cases/cdu_top_physical.v $cases/cdu_top_$corner.spef $handoff/cdu_top/
}
model good $cases/cdu_partition_$corner.spef
model stale $cases/cdu_partition_stale_$corner.spef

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
exit $status
