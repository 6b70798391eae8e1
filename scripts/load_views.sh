#!/usr/bin/env bash
# Load each hand-off view once

set -uo pipefail
folder=${1:?usage: load_views.sh FOLDER}
: "${KIT_PLATFORM:?}" "${LAYOUT_RUN:?}"
folder=$(cd "$folder" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Run one tool session, which must end with its LOADED line and print no warning
# Warnings while the views load mean a name that matched nothing or a record that was
# skipped. The kit's own warnings come before the line VIEWS, where a session prints one.
session() {
  local label=$1
  shift
  "$@" > "$work/$label.log" 2>&1
  local status=$?
  if grep -q '^VIEWS$' "$work/$label.log"; then
    sed -n '/^VIEWS$/,$p' "$work/$label.log" > "$work/$label.views.log"
  else
    cp "$work/$label.log" "$work/$label.views.log"
  fi
  if [ "$status" -eq 0 ] && grep -q "^LOADED $label" "$work/$label.log" \
     && ! grep -qiE '^(\[)?(warning|error)' "$work/$label.views.log"; then
    grep "^LOADED $label" "$work/$label.log" | sed 's/^LOADED /load_views: ok: /'
  else
    echo "load_views: FAILED: $label"
    grep -iE '^(\[)?(warning|error)' "$work/$label.views.log" | head -n 10 | sed 's/^/    /'
    tail -n 5 "$work/$label.log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

cells() {
  local corner=$1
  for library in "$KIT_PLATFORM"/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_"${corner}"_nldm_2*.lib*; do
    echo "read_liberty $library"
  done
  echo "read_liberty $KIT_PLATFORM/lib/NLDM/fakeram_256x64.lib"
  echo "read_liberty $KIT_PLATFORM/lib/NLDM/fakeregfile_128x64.lib"
}

# Timing models in the timer, each with one pin for every signal port
ports=$(( $(wc -l < "$folder/pin_order.csv") - 2 ))
for corner in SS TT FF; do
  cat > "$work/lib_$corner.tcl" <<EOF
read_liberty $folder/voqm_$corner.lib
set ports 0
foreach pin [get_lib_pins voqm_$corner/voqm/*] {
  if {![\$pin is_bus]} { incr ports }
}
if {\$ports != $ports} { error "voqm_$corner: \$ports pins, $ports expected" }
puts "LOADED lib_$corner: cell voqm with \$ports pins"
EOF
  session "lib_$corner" sta -no_init -no_splash -threads 1 -exit "$work/lib_$corner.tcl"
done

# Netlist, constraints and parasitics in the timer, one corner and mode a session
for run in SS:func TT:func FF:func SS:shift; do
  corner=${run%:*}
  mode=${run#*:}
  {
    cells "$corner"
    cat <<EOF
puts VIEWS
read_verilog $folder/voqm.v
link_design voqm
read_sdc $folder/voqm_$mode.sdc
read_spef $folder/voqm_$corner.spef

# Check that every net with a load has parasitics
# Outputs that nothing reads, such as a full adder's unused carry, have none, and the
# outputs of spare cells have no net at all.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unloaded 0
set open 0
foreach line [split \$report \n] {
  if {![regexp {^ (\S+)\$} \$line -> name]} continue
  set driver [expr {[string first / \$name] >= 0 ? [get_pins \$name] : [get_ports \$name]}]
  set net [get_nets -quiet -of_objects \$driver]
  if {\$net eq "" || \$net eq "NULL"} {
    incr open
    continue
  }
  if {[llength [get_pins -quiet -of_objects \$net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects \$net -filter "direction == output"]]} {
    error "net [get_full_name \$net] has loads and no parasitics"
  }
  incr unloaded
}
set clocks [llength [all_clocks]]
if {\$clocks != 2} { error "\$clocks clocks, 2 expected" }
puts "LOADED timer_${corner}_$mode: [llength [get_cells *]] cells, \$clocks clocks, \$unloaded unloaded nets without parasitics, \$open open outputs,\
 worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
 worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
EOF
  } > "$work/timer_${corner}_$mode.tcl"
  session "timer_${corner}_$mode" sta -no_init -no_splash -threads 1 -exit "$work/timer_${corner}_$mode.tcl"
done

# Abstract and routed design in OpenROAD
cat > "$work/lef.tcl" <<EOF
read_lef $KIT_PLATFORM/lef/asap7_tech_1x_201209.lef
read_lef $folder/voqm.lef
set master [[ord::get_db] findMaster voqm]
if {\$master eq "NULL"} { error "no macro voqm" }
puts "LOADED lef: macro voqm [expr {[\$master getWidth] / 1000.0}] x [expr {[\$master getHeight] / 1000.0}] um,\
 [llength [\$master getMTerms]] pins, [llength [\$master getObstructions]] obstructions"
EOF
session lef openroad -no_init -no_splash -threads 1 -exit "$work/lef.tcl"

cat > "$work/def.tcl" <<EOF
read_lef $KIT_PLATFORM/lef/asap7_tech_1x_201209.lef
read_lef $KIT_PLATFORM/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $KIT_PLATFORM/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $KIT_PLATFORM/lef/fakeram_256x64.lef
read_lef $KIT_PLATFORM/lef/fakeregfile_128x64.lef
read_def $folder/voqm.def
set block [ord::get_db_block]
puts "LOADED def: [llength [\$block getInsts]] instances, [llength [\$block getNets]] nets,\
 [llength [\$block getBTerms]] ports, [llength [\$block getObstructions]] obstructions"
EOF
session def openroad -no_init -no_splash -threads 1 -exit "$work/def.tcl"

# Database in the place-and-route tool
cat > "$work/odb.tcl" <<EOF
read_db $folder/voqm.odb
set block [ord::get_db_block]
puts "LOADED odb: [llength [\$block getInsts]] instances, [llength [\$block getNets]] nets,\
 [llength [\$block getBTerms]] ports"
EOF
session odb $LAYOUT_RUN "$work/odb.tcl"

# Layout in KLayout
cat > "$work/gds.py" <<EOF
import klayout.db as db
layout = db.Layout()
layout.read("$folder/voqm.gds")
top = layout.top_cells()
if len(top) != 1 or top[0].name != "voqm":
    raise SystemExit(f"top cells {[cell.name for cell in top]}, voqm expected")
box = top[0].dbbox()
print(f"LOADED gds: top cell voqm, {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um")
EOF
session gds klayout -b -r "$work/gds.py"

if [ "$failures" -ne 0 ]; then
  echo "load_views: $failures views did not load"
  exit 1
fi
echo "load_views: every view loaded"
