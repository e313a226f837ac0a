#!/usr/bin/env bash
# held_repair.sh STAGE KIND START
# The layout tool, the stage folder and the settings of the flow come from
# the environment that make gives every stage.
set -u
stage=$1
kind=$2
start=$3
dir=$PNR_DIR

# cells
REPAIR_KIND=$kind REPAIR_START=$start REPAIR_STAGE=$stage REPAIR_ESTIMATES=$dir/${start}_estimates.tsv \
  $PNR flow/repair.tcl > $dir/${stage}_repair.log 2>&1 || { tail -n 40 $dir/${stage}_repair.log; exit 1; }
rm -f $dir/${stage}_routed_*.txt

# wiring
# Each pass routes the listed nets with every other wire held, then merges
# that wiring into the database. A merge that finds rule violations exits
# with 2 and writes the nets and cells to route again in the next pass. The
# last pass gets no retry file, so its merge mends in place instead.
base=${stage}_edit
changed=$dir/${stage}_changed.txt
cells=$dir/${stage}_changed_cells.txt
# The number of passes is a setting. Passes after the fifth give the router
# a wider area round each violation, a micrometre more each time.
last_pass=$(printf 'source flow/settings.tcl\nputs $held_route_passes\n' | tclsh) || exit 1
for pass in $(seq 1 $last_pass); do
  margin=$(( pass > 5 ? pass - 4 : 1 ))
  routed=$dir/${stage}_routed_$pass.txt
  HELD_DB=$dir/$base.odb HELD_CHANGED=$changed HELD_CELLS=$cells HELD_ROUTED=$routed HELD_DEF=$dir/${stage}_route.def \
    $PNR flow/held_route.tcl > $dir/${stage}_route_$pass.log 2>&1 || { tail -n 40 $dir/${stage}_route_$pass.log; exit 1; }
  python3 flow/held_wires.py $dir/${stage}_route.def $routed $dir/${stage}_wires.tcl || exit 1

  retry=""
  if [ $pass -lt $last_pass ]; then
    retry=$dir/${stage}_retry_$pass
  fi
  status=0
  HELD_STAGE=$stage HELD_BASE=$base HELD_CHANGED=$routed HELD_WIRES=$dir/${stage}_wires.tcl HELD_RETRY=$retry HELD_AREA_MARGIN=$margin HELD_OPEN_HOOK=${OPEN_NETS_HOOK:-} \
    HELD_WIRING_HOOK=$ECO_WIRING_HOOK $PNR flow/held_merge.tcl > $dir/$stage.log 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if [ $status -ne 2 ]; then
    tail -n 40 $dir/$stage.log
    exit 1
  fi
  grep -h "rule violations" $dir/$stage.log

  base=${stage}_retry_$pass
  changed=$dir/$base.txt
  cells=$dir/${base}_cells.txt
done
echo "held repair: $stage still has rule violations after $last_pass passes"
exit 1
