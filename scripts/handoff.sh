#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${1:-build/handoff}
build=${WSF_BUILD:-build}
grade=${WSF_GRADE:-1100}
period_ps=$(tclsh scripts/grade.tcl "$grade" period_ps) || exit 2
threads=${NUM_THREADS:-2}
openroad_run="openroad -no_init -no_splash -exit -threads $threads"
export WSF_BANK_VIEWS=${WSF_BANK_VIEWS:-$build/wsf_bank/views}

# SIGNED-OFF DATABASES
# The ECO stage output of each level, as sign-off reads it. The bank's LEF
# and Liberty come from the views stage, which reads the same database.
bank_db=$build/wsf_bank/eco.odb
bank_views_db=$build/wsf_bank/eco.odb
bank_gds=$build/wsf_bank/final.gds
bank_def=$build/wsf_bank/eco.def
bank_spef=$build/wsf_bank/eco.spef
top_db=$build/wsf_top/eco.odb
top_gds=$build/wsf_top/final.gds
top_def=$build/wsf_top/eco.def
top_spef=$build/wsf_top/eco.spef

for file in $bank_db $bank_views_db $bank_gds $bank_def $bank_spef $top_db $top_gds $top_def $top_spef \
    $WSF_BANK_VIEWS/wsf_bank.lef $WSF_BANK_VIEWS/wsf_bank_slow.lib $WSF_BANK_VIEWS/wsf_bank_fast.lib; do
  [ -s "$file" ] || { echo "handoff: $file is missing or empty"; exit 2; }
done

rm -rf "$out"
mkdir -p "$out/wsf_bank" "$out/wsf_top" "$out/logs"
entries=$out/logs/entries.tsv
: > "$entries"

# entry FILE LEVEL KIND CORNER_OR_MODE SOURCE [NOTE]
entry() {
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "${1#$out/}" "$2" "$3" "$4" "$5" "${6:-}" >> "$entries"
}

elapsed() {
  printf '%d min %02d s' $(($1 / 60)) $(($1 % 60))
}

# NETLISTS AND TOP ABSTRACT
for level in wsf_bank wsf_top; do
  database=$([ $level = wsf_bank ] && echo $bank_db || echo $top_db)
  lef=$([ $level = wsf_top ] && echo "$out/wsf_top/wsf_top.lef" || echo "")
  start=$SECONDS
  WSF_HANDOFF_LEVEL=$level WSF_HANDOFF_DB=$database WSF_HANDOFF_OUT=$out/$level WSF_HANDOFF_LEF=$lef \
    $openroad_run scripts/handoff_netlist.tcl > "$out/logs/${level}_netlist.log" 2>&1 \
    || { tail -20 "$out/logs/${level}_netlist.log"; exit 1; }
  echo "$(grep "physical-only" "$out/logs/${level}_netlist.log"), $(elapsed $((SECONDS - start)))"
  entry "$out/$level/$level.v" $level netlist logical "$database" "no fill, tap or decap cells"
  entry "$out/$level/${level}_physical.v" $level netlist physical "$database" "with supplies, fill and taps, for LVS"
done
entry "$out/wsf_top/wsf_top.lef" wsf_top lef abstract "$top_db"

# SPARE CELLS
for level in wsf_bank wsf_top; do
  database=$([ $level = wsf_bank ] && echo $bank_db || echo $top_db)
  WSF_SPARE_LIST_DB=$database WSF_SPARE_LIST_OUT=$out/$level/${level}_spares.tsv \
    $openroad_run scripts/spare_list.tcl > "$out/logs/${level}_spares.log" 2>&1 \
    || { tail -20 "$out/logs/${level}_spares.log"; exit 1; }
  echo "$level: $(tail -1 "$out/logs/${level}_spares.log")"
  entry "$out/$level/${level}_spares.tsv" $level spares list "$database" "place, cluster and clock of every spare cell"
done

# TOP LIBERTY
# From a copy of the functional SDC without set_driving_cell, each corner in
# a session of its own.
# The copy reads the speed grade's numbers from grades.tcl beside it.
model_sdc=$out/logs/wsf_top_func_model.sdc
cp constraints/grades.tcl "$out/logs/"
sed '/^[[:space:]]*set_driving_cell/d' constraints/wsf_top_func.sdc > "$model_sdc"
dropped=$(( $(wc -l < constraints/wsf_top_func.sdc) - $(wc -l < "$model_sdc") ))
if [ $dropped -ne 1 ]; then
  echo "handoff: expected one set_driving_cell line in constraints/wsf_top_func.sdc, found $dropped"
  exit 2
fi

for corner in slow fast; do
  start=$SECONDS
  WSF_CORNER=$corner WSF_HANDOFF_DB=$top_db WSF_HANDOFF_SPEF=$top_spef WSF_HANDOFF_SDC=$model_sdc \
    WSF_HANDOFF_LIBERTY=$out/wsf_top/wsf_top_$corner.lib \
    $openroad_run scripts/handoff_liberty.tcl > "$out/logs/wsf_top_$corner.log" 2>&1 \
    || { tail -20 "$out/logs/wsf_top_$corner.log"; exit 1; }
  echo "wsf_top: Liberty $corner, $(elapsed $((SECONDS - start)))"
  entry "$out/wsf_top/wsf_top_$corner.lib" wsf_top liberty $corner "$top_db + $top_spef" "func mode"
done

# BANK VIEWS
cp "$WSF_BANK_VIEWS/wsf_bank.lef" "$out/wsf_bank/"
entry "$out/wsf_bank/wsf_bank.lef" wsf_bank lef abstract "$bank_views_db"
for corner in slow fast; do
  cp "$WSF_BANK_VIEWS/wsf_bank_$corner.lib" "$out/wsf_bank/"
  entry "$out/wsf_bank/wsf_bank_$corner.lib" wsf_bank liberty $corner "$bank_views_db + $bank_spef" "func mode"
done

# LAYOUT AND PARASITICS
# The kit has one set of extraction rules, so one SPEF serves the slow and
# the fast corner and is listed for both.
cp "$bank_gds" "$out/wsf_bank/wsf_bank.gds"
cp "$top_gds" "$out/wsf_top/wsf_top.gds"
entry "$out/wsf_bank/wsf_bank.gds" wsf_bank gds layout "$bank_def" "streamed from the DEF of eco.odb, arrays as empty cells"
entry "$out/wsf_top/wsf_top.gds" wsf_top gds layout "$top_def" "streamed from the DEF of eco.odb, banks merged, memories as empty cells"
cp "$bank_spef" "$out/wsf_bank/wsf_bank.spef"
cp "$top_spef" "$out/wsf_top/wsf_top.spef"
for corner in slow fast; do
  entry "$out/wsf_bank/wsf_bank.spef" wsf_bank spef $corner "$bank_db" "one extraction for both corners"
  entry "$out/wsf_top/wsf_top.spef" wsf_top spef $corner "$top_db" "one extraction for both corners"
done

# CONSTRAINTS
# Each SDC names the speed grade of the hand-off on its first line and reads
# the grade's numbers from grades.tcl beside it.
for level in wsf_bank wsf_top; do
  cp constraints/grades.tcl "$out/$level/"
  entry "$out/$level/grades.tcl" $level sdc grades "constraints/grades.tcl" "numbers of every speed grade"
  for mode in func shift; do
    { echo "set WSF_GRADE $grade"; cat constraints/${level}_$mode.sdc; } > "$out/$level/${level}_$mode.sdc"
    entry "$out/$level/${level}_$mode.sdc" $level sdc $mode "constraints/${level}_$mode.sdc" "grade $grade"
  done
done

# MANIFEST AND CHECK
python3 scripts/handoff_manifest.py --entries "$entries" --grade "$grade" --period-ps "$period_ps" \
  --out "$out/MANIFEST.tsv"
kit_lefs=${WSF_KIT_LEFS:-$(ls ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)}
python3 scripts/check_handoff.py "$out/MANIFEST.tsv" --lef $kit_lefs
