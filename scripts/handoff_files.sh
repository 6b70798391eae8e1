#!/usr/bin/env bash
# Hand-off file list

set -euo pipefail
folder=${1:?usage: handoff_files.sh FOLDER}

# Name and content of every view
views=(
  "voqm.gds|layout with the standard cells merged, after the ECO"
  "voqm.odb|routed database after the ECO, for the place-and-route tool"
  "voqm.def|routed design after the ECO, with the notch obstructions"
  "voqm.lef|abstract: outline, pins, M9 supply straps and obstructions by layer"
  "voqm.v|netlist after the ECO, without fill, decap and tap cells"
  "voqm_SS.lib|timing model at SS (0.63 V, 100 C), functional mode"
  "voqm_TT.lib|timing model at TT (0.70 V, 25 C), functional mode"
  "voqm_FF.lib|timing model at FF (0.77 V, 0 C), functional mode"
  "voqm_SS.spef|parasitics extracted from the ECO layout, SS"
  "voqm_TT.spef|parasitics extracted from the ECO layout, TT"
  "voqm_FF.spef|parasitics extracted from the ECO layout, FF"
  "voqm_func.sdc|constraints of functional mode, scan_en at 0"
  "voqm_shift.sdc|constraints of scan shift, scan_en at 1"
  "pin_order.csv|every signal port with its interface, edge, layer and place"
  "memory_map.csv|the 25 macros with their address bits, word layout and place"
)

# Check that the folder holds exactly these files
expected=$(for entry in "${views[@]}"; do echo "${entry%%|*}"; done | sort)
present=$(cd "$folder" && ls -1 | grep -v '^files.csv$' | sort)
if [ "$expected" != "$present" ]; then
  echo "handoff_files: FAIL: the folder does not hold the expected views"
  diff <(echo "$expected") <(echo "$present") | sed 's/^/    /'
  exit 1
fi

# Write the list with sizes and checksums
{
  echo "name,bytes,sha256,content"
  for entry in "${views[@]}"; do
    name=${entry%%|*}
    if [ ! -s "$folder/$name" ]; then
      echo "handoff_files: FAIL: $name is empty" >&2
      exit 1
    fi
    echo "$name,$(stat -c %s "$folder/$name"),$(sha256sum "$folder/$name" | cut -d' ' -f1),\"${entry#*|}\""
  done
} > "$folder/files.csv"
echo "handoff_files: ${#views[@]} views listed in $folder/files.csv"
